Delay chain trim: the cause of run 033's late clock tree, and a new layout from the tree
======================================================================================

Run 033's final clock tree came out later and wider than run 032's on nearly the same netlist (gated
group of ``clk_core`` 638.7 to 804.5 ps at SS, against 575.8 to 689.0 ps), and its idle power ratio rose
to 23.93% on the base revision, past the 23.00% that the project lists for the miss. This run found the
cause in the clock tree stage, mended it there (commit 03536a8), and laid the base revision out again from
the tree on run 033's placement, which the mend does not touch.

The cause
---------

The clock tree stage (``flow/cts.tcl``) builds the tree with the builder, shrinks the builder's delay
buffers (``delaybuf_*``) from BUFx12 to BUFx4, because the trunk ahead of the gates toggles in idle, and
then balances every register group to the latest group's mean with BUFx4 buffers in front of its balance
point (a unit or inferred clock gate, or a register tree's root). The latest group after the builder sets
the latency of the whole tree, and everything that the balance step adds in front of the gates draws power
in idle.

Run 033's log gives the latest group before balancing at 926.7 ps (four inferred gates ``_146607_`` to
``_146610_``, 18 registers each), against 815.9 ps in run 032. Their path from the port, read on run 033's
tree database (``4_1_tree.odb``, placement estimates, SS), passes 17 of the builder's delay buffers, several
of them with hops of 15 um or more between them (for instance from (41.2, 91.3) to (40.7, 108.8) um,
65 ps), and reaches the gates' clock pins at 838.6 ps; run 032's latest gate, also at the west edge, is
reached at 730.4 ps through 15.

The builder plans each chain with its largest buffer. A chain shrunk to BUFx4 is slower than planned, the
more so the more stages and wire it has, so the shrink turns the builder's balance into a spread whose
latest member is the longest chain, and that member differs from one synthesis to the next.

The probes
----------

``runs/034-cts-probe.tcl`` is the clock tree stage of commit 1dc65da up to the tree, with knobs, run by
``runs/034-cts-probe.sh`` on 3 threads (so its figures differ from the flow's runs on 8 threads by a few
ps). It ends with the power of the ungated ``clk_core`` tree (every cell from the port to the first gate,
register or macro) at SS on placement estimates with the clock's activity, which is a proxy for the idle
figure's "clock tree ahead of the gates" and not that figure. All ran between 16:05 and 16:32 UTC, up to
four side by side.

.. list-table::
   :header-rows: 1

   * - Placement, variant
     - Builder's delay buffers
     - Latest group before balancing
     - Balance buffers, group means after
     - Ungated tree: cells, power at SS
   * - Run 032, as the flow was
     - 215, shrunk to BUFx4
     - 815.9 ps
     - 655, 797.0 to 827.8 ps
     - 340, 1,082.0 uW
   * - Run 033, as the flow was
     - 227, shrunk to BUFx4
     - 924.1 ps
     - 781, 911.8 to 943.8 ps
     - 490, 1,330.7 uW
   * - Run 033, kept at BUFx12
     - 227
     - 767.1 ps
     - 471, 751.4 to 776.5 ps
     - 315, 1,330.9 uW
   * - Run 033, shrunk to BUFx8
     - 227
     - 802.1 ps
     - 530, 791.8 to 819.2 ps
     - 367, 1,264.7 uW
   * - Run 033, ``-no_insertion_delay``
     - none
     - 557.5 ps
     - 629, 283.4 to 572.3 ps (not balanced: 912 registers under 450 ps, most of them under leaf buffers
       of the root tree)
     - 278, 860.1 uW
   * - Run 033, shrunk, then trimmed
     - 227, 41 taken out
     - 775.6 ps
     - 674, 760.3 to 785.7 ps
     - 282, 974.3 uW
   * - Run 032, shrunk, then trimmed
     - 215, 37 taken out
     - 737.5 ps
     - 558, 725.7 to 751.9 ps
     - 285, 989.5 uW

``cts::set_delay_buffer_derate 0`` before the builder changed nothing (227 delay buffers, the same latest
group), and that probe was stopped. Keeping the builder's size brings the latency back to the plan but
draws the same power through larger buffers. Without insertion delay the builder adds no chains, but the
balance step then leaves registers on the root tree unbalanced, which would need a new balance step; it was
not pursued.

The mend
--------

Commit 03536a8: the clock tree stage measures the arrival at the pin that each delay chain drives before
the shrink (the builder's plan), and after it settles the chains top down, a chain once every chain above it
is settled: it takes out, from the chain's end, as many stages as the chain's mean stage delay goes into its
lateness against the plan, rounded to the nearest. The balance step then works as before. On run 033's
placement the trimmed tree's latest group is 8.5 ps after that of the tree kept at BUFx12, and the
ungated tree's proxy falls by 27% against the flow as it was (9% on run 032's placement).

Clock tree and global route
---------------------------

``make build/flow/5_1_groute.odb build/flow/4_cts_820.summary FLOW_THREADS=8`` ran from 16:29 to 16:55
UTC on run 033's placement (the synthesis, floorplan and placement stages were not redone, since their
inputs are unchanged), beside the probes and a CI run::

   cts: 231 delay buffers of the tree builder set to BUFx4_ASAP7_75t_L, in 99 chains
   cts: 44 delay buffers taken out in 7 rounds
   cts: clk_core, latest register group mean 774.0 ps before balancing
   cts: clk_core, 622 balance buffers, group means 755.5 to 782.0 ps over 306 groups
   cts: register arrival 194.3 to 810.8 ps, tenth percentile 757.6 ps, macro clock target 717.6 ps
   cts: worst slack 4.3 ps, tns 0.0 ps, hold 9.2 ps
   report: 4_cts_820 at 1219.5 ps: worst slack 1.3 ps, tns 0.0 ps, hold 11.1 ps
   route_global: worst slack 44.4 ps, tns 0.0 ps, hold -12.2 ps

against a latest group of 926.7 ps, -16.3 ps after the stage's repair and +41.8 ps after global route in
run 033. The global route has no overflow (42.76% of the resources used, M3 the fullest at 64.64%).
``runs/034-trunk-probe.tcl`` on the two tree databases after repair (``4_cts.odb``)::

   run 034: trunk 279 cells 967.8 uW at SS; register clock arrival 195.7 to 815.4, mean 767.1 ps
   run 033: trunk 482 cells 1317.4 uW at SS; register clock arrival 195.7 to 970.6, mean 924.1 ps

Detailed route
--------------

``make build/flow/5_route.odb`` (14 threads) ran from 17:00 to 19:01 UTC, with nothing else of size beside
it after the CI run's end at about 17:05, and ended clean::

   [INFO DRT-0267] cpu time = 21:35:06, elapsed time = 01:59:25, memory = 29808.50 (MB), peak = 36954.45 (MB)

The passes left 26,414, 2,949, 1,874, 41, 14, 4, 4 and 0 markers (run 033: 27,104, 2,743, 1,872, 13, 1, 1
and 0, in 2 h 5 min 38 s). The flow's routed reports on sign-off's extraction::

   report: 5_route_820 by corner: SS setup 21.2 ps, hold -20.8 ps; FF setup 284.0 ps, hold -12.9 ps
   report: 478597 cells, 24968.6 um2, SLVT 0.8%, 15 of 34090 endpoints under 43 ps
   report: 5_route_850 at 1176.5 ps: worst slack -21.8 ps, tns -111.8 ps, hold -20.8 ps

against SS +23.5 ps, hold -25.3 ps and -19.5 ps at 850 MHz in run 033.

The project's idle power check on the detailed route (``make idle-power SIGNOFF_DB=build/flow/5_route.odb``,
19:01 to 19:12 UTC, beside the closure stage) reads::

   idle_power: build/flow/5_route.odb, TT corner: workload 8.027 mW, idle 1.606 mW
   idle_power: idle over workload 20.01%, limit 15%

with 1,026.6 uW of the idle figure in the clock tree ahead of the gates (298 cells), against 1,461.8 uW (502
cells) on run 033's final database, whose ratio is 23.93%. The check fails at its 15% limit, as before.

Closure stage
-------------

``make build/flow/6_final.odb FLOW_THREADS=8`` (closure on 14 threads) from 19:01 UTC. The closure stage
(19:01 to 19:44 UTC; 386 nets held for hold repair; 268 nets routed again, the route in 2,076 s) read::

   eco: before SS: worst slack 21.2 ps (0 endpoints), tns 0.0 ps, hold -21.6 ps (49 endpoints)
   eco: repaired SS: worst slack 26.2 ps (0 endpoints), tns 0.0 ps, hold 1.7 ps (0 endpoints)
   eco: 126 added, 0 removed, 50 resized, 2 moved, 176 instances touched (0.18% of 99362)
   eco: after SS: worst slack 9.2 ps (0 endpoints), tns 0.0 ps, hold -1.5 ps (2 endpoints)
   eco: after TT: worst slack 167.4 ps (0 endpoints), tns 0.0 ps, hold 2.8 ps (0 endpoints)
   eco: after FF: worst slack 242.9 ps (0 endpoints), tns 0.0 ps, hold -9.5 ps (4 endpoints)

against SS -5.0 ps and 370 added in run 033's closure stage.

Closure rounds
--------------

The rounds ran from 19:44 to 20:30 UTC:

.. list-table::
   :header-rows: 1

   * - Round
     - Before, SS setup and worst hold
     - Edits
     - Edited estimate, SS setup and worst hold
   * - ``5_4_clock``
     - +9.8 ps, hold -8.9 ps (FF)
     - 5 clock buffers for 24 register clock pins over 55 ps at TT (worst 67.9 ps); 10 nets routed again
     - +9.8 ps, hold -8.9 ps
   * - ``5_4_skew``
     - +9.3 ps, hold -20.7 ps (SS, 1 endpoint)
     - 12 clock buffer swaps; mean clock arrival 752.9 ps, latest port register +52.8 ps
       (``u_xbar_wr.entry_data[480]_reg``), earliest -22.4 ps, 23 beyond the 40 ps target
     - +9.3 ps, hold -9.1 ps (FF)
   * - ``5_5_setup``
     - +9.8 ps, hold -9.2 ps (FF)
     - no swap needed, SLVT share 0.93%
     - +9.8 ps, hold -9.2 ps
   * - ``5_6_hold``
     - +9.8 ps, hold -9.2 ps
     - 770 nets held, 37 hold buffers, none by hand; 74 of the 75 nets without a wire listed for the route
     - +9.8 ps, hold +1.9 ps (SS), +3.1 ps (FF)

The skew round's latest port register stands 52.8 ps after the mean, against +49.1 ps in run 033; sign-off's
bar is 5% of the period (60.975 ps at 820 MHz, 58.825 ps at 850 MHz).

Corner step and final database
------------------------------

The corner step (20:30 to 20:58 UTC, 1,682 s) found 363 corner spacing markers between two nets and
cleared them all::

   corner_patch: wrote build/flow/5_7_corner.odb: 363 of 363 corner spacing markers between two nets cleared by 363 patches on 246 nets, 0 left unrepaired

``make -j4 flow-final FLOW_THREADS=3`` (20:58 to 21:05 UTC) wrote the GDS, the reports and the picture, and
``wire_keep`` passed (786 nets listed as routed again by the ECO steps). The flow's routed reports::

   report: 6_final_820 by corner: SS setup 9.6 ps, hold 1.3 ps; FF setup 242.2 ps, hold -16.0 ps
   report: 478318 cells, 24968.6 um2, SLVT 0.9%, 14 of 34090 endpoints under 43 ps
   report: 6_final_850 at 1176.5 ps: worst slack -16.3 ps, tns -91.3 ps, hold -16.0 ps

The final clock report (``build/flow/6_final_clock_SS.rpt``) puts the gated group of ``clk_core`` at 521.6
to 652.4 ps at SS (skew 130.8 ps, mean 578.5 ps), against 638.7 to 804.5 ps (165.8 ps, mean 729.7 ps) on run
033's final database.

.. image:: 034-final.png

An open net
-----------

The FF hold miss is one endpoint, ``u_cache[2].u_ram.u_macro/wd_in[57]`` (-16.0 ps), whose data net
``_013259_`` (from ``cache_wdata[185]_reg/QN`` to ``_118204_`` and the hold buffer ``hold19678``) has no
wire in the final database. The hold round's edit (``5_6_hold_edit.odb``) left 75 signal nets without a
wire and listed 74 of them for its route; ``_013259_`` was the one left out, and it stayed open through the
corner step. The round lists a net when its pins or its cells' connections changed (``eco/eco.tcl``), so a
net whose wire went with an edit that left its pins as they were is not listed. The round's route checks
for opens only on the nets that it routes, and ``wire_keep`` passes over a net without a wire; the 850 MHz
round's route, which had no net to route, checks every signal net, and stopped on it::

   eco_route: FAIL no net is listed to route, but 1 signal nets have no wire, _013259_ first

So the base's final database of this run is not a candidate for sign-off, and the 850 MHz round did not
run. Commit b2f94c8 makes each round list every signal net without a wire after its edit for its route; the
added loop, run alone on ``5_6_hold_edit.odb``, lists 75 nets, the round's 74 and ``_013259_``. No round
has run with it, and the rounds' route still does not fail on an open net that is not listed.

Own checks on the final database
--------------------------------

``make scan-shift`` and ``make fourstate`` passed on the final database (21:05 to 21:11 UTC). ``make
own-checks`` (from 21:05 UTC) passed the SLVT share (0.93%) and the floorplan and pin checks., and failed the idle power ratio at its
15% limit (21:18 UTC)::

   idle_power: build/flow/6_final.odb, TT corner: workload 8.035 mW, idle 1.609 mW
   idle_power: idle over workload 20.03%, limit 15%

The clock tree ahead of the gates takes 1,027.1 uW of the idle figure (298 cells), against 1,461.8 uW (502
cells) on run 033's final database, whose ratio is 23.93% (2.054 of 8.584 mW). The open net above feeds one
macro data pin and is not on the clock tree.

Not done
--------

- The hold round was not run again, so the base revision has no final database without an open net.
- The 850 MHz round stopped on the open net; it has no database, views or own checks in this run.
- No sign-off run was made on this run's databases, and the base views were built into ``build/views/base``
  but not committed: the committed views, the README's sign-off figures and the integration notes remain
  those of run 033.
