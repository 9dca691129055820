Closure rounds again on run 034's route: every open net listed, and the clock slew round's groups
=================================================================================================

Run 034 laid the base revision out from the clock tree with the delay chain trim (commit 03536a8), but its
hold round left one data net without a wire, so its final database was no candidate for sign-off. This run
kept run 034's detailed route (``5_route.odb``) and its closure stage (``5_3_eco.odb``), whose inputs did
not change, and ran the closure rounds, the corner step, the final database, the 850 MHz revision, the
views, the own checks and the sign-off runs again. It took two passes: the first found a clock slew miss
that the clock slew round had made, and the second ran with that round mended.

Every figure below names its pass. Times are UTC on 2026-12-28 and 2026-12-29. The base rounds ran on 14
pinned threads, the corner step with 4 tile sessions of 2 threads, ``flow-final`` with ``-j4`` on 3
threads, the 850 MHz round on 8 threads with 2 corner sessions, and the views on 4 threads.

Pass 1: the rounds with every open net listed (commit 57fd38d)
--------------------------------------------------------------

``eco/eco.tcl`` of commit b2f94c8 lists every signal net without a wire for the round's route.
``scripts/wire_keep.py`` of commit 57fd38d also fails when a signal net with two pins or more has no wire
in the final database. Run on run 034's final database, that check failed as it must::

   wire_keep: FAIL 1 signal nets with two pins or more have no wire in .../run034-6_final.odb, _013259_ first

``make build/flow/6_final.odb FLOW_THREADS=8`` (22:22 to 23:10) ran the rounds from ``5_3_eco.odb``, 22:22
to 22:51. Their edits were those of run 034: 5 clock buffers, 12 clock buffer swaps, no setup swap and 37
hold buffers. The hold round now listed 75 nets for its route::

   eco: 5_6_hold: 1 nets without a wire and with their pins unchanged added to the list
   eco: 5_6_hold: 75 nets unrouted and listed in build/flow/5_6_hold_nets.txt

The corner step (22:51 to 23:10) patched 363 of 363 corner spacing markers. ``flow-final`` (23:10 to 23:14)
passed ``wire_keep`` with no open net::

   wire_keep: PASS every unlisted net keeps its routed wire, and every signal net has a wire
   report: 6_final_820 by corner: SS setup 9.6 ps, hold 2.3 ps; FF setup 242.2 ps, hold 0.8 ps
   report: 6_final_850 at 1176.5 ps: worst slack -16.3 ps, tns -91.3 ps, hold 0.8 ps

Scan shift and four-state passed, and ``make own-checks`` read an idle ratio of 20.03% (1.609 of 8.035 mW),
as on run 034's database. The 850 MHz round swapped 30 cells (0.03% of 94,626) and met 1176.5 ps with
+4.7 ps in the flow's routed report; its corner step found no marker. Both revisions' views were built, and
the base views were committed (commit 61d197a).

``signoff run signoff/tsu.toml -j 8 --record`` on commit 61d197a (23:25 to 23:56) gave SIGNOFF FAIL, 27
passed, with clocks failed and mutants open::

   FAIL  clocks       21 of 24 items passed, 1565 s
           fail slew/func/TT: 78.304 ps (at most 60), u_xbar_wr.entry_data[502]_reg/CLK; 4 of 15671 pins over

Setup (+8.842 ps) and hold (+0.766 ps) were met in every mode and corner, and routing, DRC, LVS, the drop
and the rest passed. The 850 MHz sign-off run was not started, since its clock tree is the base's.

The clock slew miss
-------------------

A probe (``report_net`` and each register clock pin's ``slew_max`` at TT, on each round's own extraction and
on sign-off's) traced the four pins to one leaf net, ``clknet_3_4__leaf__078784_``, whose BUFx12 stands at
(57, 128) um and whose far registers lie 40 to 50 um west of it:

.. list-table::
   :header-rows: 1

   * - Register clock pin, TT
     - Closure stage (``5_3_eco.odb``)
     - After the clock slew round (``5_4_clock.odb``)
     - Final database, sign-off's extraction
   * - ``u_xbar_wr.entry_data[480]_reg``, ``[490]``
     - 55.3, 55.2 ps
     - moved behind the round's new buffer
     - moved
   * - ``u_xbar_wr.entry_data[450]_reg``
     - 53.2 ps
     - 77.9 ps
     - 76.8 ps
   * - ``u_xbar_wr.entry_data[477]_reg``
     - 54.8 ps
     - 74.0 ps
     - 72.9 ps
   * - ``u_xbar_wr.entry_data[482]_reg``
     - 53.6 ps
     - 76.5 ps
     - 75.3 ps
   * - ``u_xbar_wr.entry_data[502]_reg``
     - 53.7 ps
     - 79.4 ps
     - 78.3 ps

The clock slew round (``eco/clock.tcl``) gives a buffer to each group of registers over its 55 ps target,
and it moved only the two registers at 55 ps or more. The four beside them, just under the target, stayed on
the far branch, and once the round's route had rerouted the net (with the new buffer's input at the same
far end) their edges came out about 24 ps slower. The round had no check after its route.

The mend (commit b308e14): a group now takes every register of the late net within the round's span
(``ECO_CLOCK_SPAN_UM``, 25 um) of its seed, late or not; the seeds are still the late registers, farthest
first. On the same database the round then moves 6 registers of ``clknet_3_4__leaf__078784_`` (2 of them
late) and 8 of ``clknet_3_7__leaf__078744_`` (7 late); its other three groups are unchanged.

Pass 2: the rounds with the mended clock slew round (commit b308e14)
--------------------------------------------------------------------

``make build/flow/6_final.odb FLOW_THREADS=8`` ran the rounds again from ``5_3_eco.odb`` (00:29 to 00:56),
the corner step (00:56 to 01:16) and the final database.

.. list-table::
   :header-rows: 1

   * - Round
     - Edit
     - Edited estimate, SS setup and worst hold
   * - ``5_4_clock``
     - 24 register clock pins over 55 ps at TT on 5 nets (worst 67.9 ps); 5 clock buffers driving 1, 8, 8, 6
       and 6 registers; 18 nets routed again
     - +9.8 ps, hold -8.9 ps (FF)
   * - ``5_4_skew``
     - 12 clock buffer swaps; mean clock arrival of the port registers 752.9 ps, latest
       ``u_xbar_wr.entry_data[1016]_reg`` +48.0 ps, earliest -22.7 ps, 16 beyond the 40 ps target
     - +9.3 ps, hold -8.8 ps (FF)
   * - ``5_5_setup``
     - no swap needed, SLVT share 0.93%
     - +9.8 ps, hold -8.8 ps (FF)
   * - ``5_6_hold``
     - 39 hold buffers (755 nets held); 79 nets listed for the route, 1 of them without a wire and with its
       pins unchanged; 126 nets routed again
     - +9.8 ps, hold +1.5 ps (SS), +3.1 ps (FF)

The skew round's latest port register now stands 48.0 ps after the mean (pass 1: 52.8 ps), since the
registers that the clock slew round moved no longer hang on a slow far branch.

The corner step patched 373 of 373 corner spacing markers on 249 nets. ``make -j4 flow-final
FLOW_THREADS=3`` (01:17 to 01:21) passed ``wire_keep`` (794 nets listed as routed again, none open) and
reported::

   report: 6_final_820 by corner: SS setup 9.8 ps, hold 1.8 ps; FF setup 242.5 ps, hold 0.9 ps
   report: 6_final_850 at 1176.5 ps: worst slack -16.1 ps, tns -88.2 ps, hold 0.9 ps

The final clock report puts the gated group of ``clk_core`` at 521.6 to 652.4 ps at SS (skew 130.8 ps,
mean 578.5 ps), as in run 034.

.. image:: 035-final.png

Own checks on the base (01:21 to 01:31): scan shift and four-state pass; SLVT 0.93%, the floorplan and pin
checks pass; the idle power ratio fails its 15% limit::

   idle_power: build/flow/6_final.odb, TT corner: workload 8.035 mW, idle 1.609 mW
   idle_power: idle over workload 20.03%, limit 15%
   idle_power: clock tree ahead of the gates      298       1027.1           0.6       1027.7

That is 20.03% against 23.93% (2.054 of 8.584 mW, the tree ahead of the gates 1,461.8 uW in 502 cells) on
run 033's final database, before the delay chain trim.

The 850 MHz round (``make signoff-eco850-views CORNER_JOBS=2 VIEWS_THREADS=4``, 01:17 to 01:52) started at
-16.1 ps (11 endpoints) at 1176.5 ps, swapped 30 cells (0.03% of 94,628 touched) with no net routed again,
and met 1176.5 ps with +5.2 ps at SS (hold +0.9 ps at FF) in its routed report; its corner step found no
marker.

The views of both revisions were committed as commit 128d1ad. The views' own timing sessions (no port driver
or load) read, in ``func`` mode:

.. list-table::
   :header-rows: 1

   * - Revision, corner
     - Setup WNS
     - Hold WNS
     - Mean ``clk_core`` arrival
   * - Base, SS / TT / FF
     - 37.2 / 192.6 / 259.7 ps
     - -21.5 / -8.7 / -7.0 ps
     - 649.6 / 478.2 / 378.8 ps
   * - 850 MHz, SS / TT / FF
     - 7.2 / 176.2 / 237.8 ps
     - -21.5 / -8.7 / -7.0 ps
     - same tree

Sign-off of pass 2
------------------

``signoff run signoff/tsu.toml -j 8 --record`` on commit 128d1ad (02:24 to 02:55) gave SIGNOFF OPEN, 28
passed, with mutants open (25 of 30, as listed)::

   PASS  clocks       24 of 24 items passed, 1830 s
   OPEN  mutants      1 of 2 items passed, 1438 s
   SIGNOFF OPEN tsu (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

Its report gives setup +9.967 ps and hold +0.907 ps over every mode and corner; port skew of ``clk_core``
48.548 ps at SS against 60.975 ps (``u_xbar_wr.entry_data[1016]_reg``, mean arrival 706.2 ps), 43.162 ps at
TT and 38.792 ps at FF; register clock slew 54.981 ps at TT (``u_xbar_wr.entry_data[438]_reg``, 0 of 15,671
pins over 60 ps); static drop 2.195% on VSS and 1.509% on VDD; 0 of 94,620 signal nets open, 0 router
markers, 0 deck markers in the judged rules; lines 99.2% and branches 99.4% covered. ``make ci`` passed with
an empty HOME on a clean clone of commit 128d1ad beside it (30 min 34 s).

``signoff run signoff/tsu_eco850.toml -j 12 --record`` on commit 128d1ad (03:00 to 03:34) gave SIGNOFF
OPEN, 29 passed, with mutants open::

   PASS  frozen       5 of 5 items passed, 451 s
   SIGNOFF OPEN tsu_eco850 (not signed off): 29 passed; open: mutants; not applicable: antenna, levels, faults, record

Setup +5.398 ps at 1176.5 ps (``arr_rd_addr[24]`` to ``u_xbar_rd.span_hold[2]_reg/D``, SS) and hold +0.907 ps
(FF, ``cache_wdata[185]_reg/QN`` to ``u_cache[2].u_ram.u_macro/wd_in[57]``, the path of run 034's open net);
frozen found 30 cells resized and none added, removed or moved, and no net rerouted; port skew 48.548 ps
against 58.825 ps; clock slew 54.981 ps; drop 2.243% on VSS and 1.542% on VDD. ``make eco850-own-checks``
(02:25 to 02:39) passed everything but the idle ratio, including the new ``eco850-wire-keep``::

   wire_keep: PASS every unlisted net keeps its routed wire, and every signal net has a wire
   idle_power: idle over workload 19.94%, limit 15%

(workload 8.327 mW, idle 1.660 mW, the tree ahead of the gates 1,064.0 uW; SLVT 0.96%.)

Not done
--------

- No release run (``signoff run --release``) was made on these databases.
- The whole ``make signoff`` was not run end to end; its time is estimated from the stages of runs 033 to 035.
- The flow has no check of register clock slew after the clock slew round's route; only sign-off's clocks
  check reads it, and pass 1 shows that the round's route can make a pin under the round's target slower.
