Lane sleep: a tree that meets hold and comes within 5.4 ps of setup, and global routing lifted off M2 and M3
============================================================================================================

Run 028 judged lane sleep (branch ``idle-lanes``) after three trees, none of which met both setup and hold
after repair, and named three changes for the next tree. This run tried them, found a tree that meets hold
and misses setup by 5.4 ps after repair with the idle ratio at 11.67%, and routed it with no marker, at 12.95%
before the closure rounds. It also tried one change to the global route's layer adjustments on run 027's tree, since
detailed routing is the stage that keeps ``make signoff`` over its 4 h target. Nothing here changes main's
databases, views or sign-off state: the flow changes are on the branch (commits 21bfd00, f4e2909 and
ab62df6), and each tree ran in a clone of the branch with its own build folder, copied from run 028's
placement (``flow_stamp: 3_place.stamp unchanged``).

Lane taps and macro feeds
-------------------------

Run 028's third tree hung each lane gate straight on the builder's ``BUFx4`` delay chains, 80 to 150 um
away, and the new wires slowed the unit gates' branches behind those chains. Its macro buffers stood beside
the macros and ran their input wire to the tree, which loaded the ungated registers' nets. And it fed the
macros before the second balance pass, which moved the registers by 100 ps. The tree stage now:

- gives each lane gate a tap buffer of its own (``clktap_lane_*``, ``CTS_EARLY_TAP_BUF = BUFx8``), placed
  at the tapped net's pin nearest the gate, so that the tree carries one buffer input and the buffer drives
  the wire to the gate;
- places each macro's clock buffer at its feed's nearest pin, where it drives the wire to the macro;
- feeds the macros again after the second balance pass, from the registers' new arrivals.

Three trees ran from run 028's placement (``make build/flow/4_cts.odb FLOW_THREADS=6``, side by side).
The first two kept run 028's macro buffers beside the macros and were stopped in repair, once the second
balance pass had shown the tree's depth::

   tree 4a  cts: early gate u_rd_lane\[0\].u_gate.u_icg fed by clktap_lane_0 from delaynet_225_clk_core at 523.3 ps, 118.6 um away
   tree 4a  cts: clk_core, 648 balance buffers, group means 900.1 to 934.4 ps over 314 groups
   tree 4a  cts: clk_core, latest register group mean 1026.3 ps before balancing      (after the macros)
   tree 4c  cts: early gate u_rd_lane\[2\].u_gate.u_icg fed by clktap_lane_2 from delaynet_202_clk_core at 425.2 ps, 17.7 um away
   tree 4c  cts: clk_core, 543 balance buffers, group means 773.9 to 802.6 ps over 314 groups
   tree 4c  cts: clk_core, latest register group mean 807.2 ps before balancing       (after the macros)
   tree 4c  cts: clk_core, 158 balance buffers, group means 785.5 to 810.8 ps over 314 groups
   tree 4c  cts: again macro clock pins 691.8 to 742.2 ps, target 748.4 ps
   tree 4c  cts: before repair, worst slack -166.7 ps, hold -84.2 ps
   tree 4c  cts: worst slack -5.4 ps, tns -35.1 ps, hold 9.3 ps
   tree 4c  idle_power: idle over workload 11.67%, limit 15%

.. list-table::
   :header-rows: 1

   * - After the tree, placement parasitics
     - Run 028, tree 2
     - 4a: tap buffers, taps by 600 ps
     - 4b: taps by 500 ps
     - 4c: taps by 480 ps, macro buffers at their feed
   * - Lane taps (arrival at the tapped net)
     - root, 121 ps
     - 523 to 550 ps, 78 to 132 um away
     - 435 to 439 ps, 94 to 122 um away
     - 425 to 434 ps, 13 to 88 um away
   * - Group means after the first balance pass
     - 783.3 to 808.1 ps
     - 900.1 to 934.4 ps
     - 798.0 to 831.7 ps
     - 773.9 to 802.6 ps
   * - Latest group once the macros are fed
     - 869.2 ps (ungated)
     - 1,026.3 ps (ungated)
     - 907.2 ps (ungated)
     - 807.2 ps
   * - Before repair, setup and hold
     - -198.5 ps, -125.9 ps
     - -139.4 ps, -92.0 ps
     - -132.3 ps, -97.3 ps
     - -166.7 ps, -84.2 ps
   * - After repair, setup, TNS, hold
     - -49.2 ps, -1,281.2 ps, +9.2 ps
     - stopped
     - stopped
     - -5.4 ps, -35.1 ps, +9.3 ps
   * - Idle over workload
     - 11.47%
     - not measured
     - not measured
     - 11.67% (0.842 of 7.215 mW)

Two causes showed. A lane's branch below its tap is about 380 ps deep (tap buffer, wire, lane gate, the
builder's tree below it and the lane queues' own gates), and the unit gates' branches set the tree at about
810 ps. A tap later than about 430 ps therefore makes the lanes the latest groups and delays the whole tree
to them: taps by 600 ps put every group at 900 to 934 ps. ``CTS_EARLY_TAP_PS`` is now 480 ps, which, with
the wire counted at 0.5 ps/um, takes taps near 425 ps. Second, macro buffers beside the macros left the
ungated registers' group 75 ps (4b) to 93 ps (4a) late, since their input wires loaded the nets above
that group. With the buffers at their feeds (4c), the latest group moved by 4.6 ps when the macros were fed,
and the second balance pass added 158 buffers of one step each, mostly ahead of the lane queues' gates.

Tree 4c's clock report at SS (``build/flow/4_cts_clock_SS.rpt``)::

   clock     group     sinks   min_ps  mean_ps   max_ps  skew_ps
   clk_core  gated     15440    747.2    800.3    828.4     81.3
   clk_core  macro        16    692.7    714.9    746.0     53.4
   clk_core  ungated      82    789.8    805.8    846.2     56.4

The ungated registers (the lanes' awake flags among them) now sit 5.5 ps after the gated mean, against 26 ps
in run 028's second tree, and the macros 85 ps before it. Hold after repair is +9.3 ps, setup -5.4 ps at
the tree's own figure and -17.4 ps in the stage report (``4_cts_820.summary``, 21 endpoints), against
-10.9 ps and 8 endpoints for main's design at the same stage (run 019). The worst paths are the same family
as run 028's, from ``arr_rd_valid[2]`` into read lane 2's ordering flags with two hold buffers on the
input, timed against an input delay that counts from a write lane register's late clock edge::

   487.8 1306.0 ^ input external delay
    26.6 1332.7 ^ arr_rd_valid[2] (in)
    33.6 1366.2 ^ hold15789/Y (BUFx2_ASAP7_75t_L)
    39.3 1405.5 ^ port_buffer_123/Y (BUFx2_ASAP7_75t_L)
    40.5 1446.0 ^ hold15790/Y (BUFx2_ASAP7_75t_L)
   ...
        1878.1   data arrival time
         -17.4   slack (VIOLATED)

The idle groups after the tree (``make idle-power SIGNOFF_DB=build/flow/4_cts.odb``)::

   idle_power: group                            cells  idle dyn uW  idle leak uW  workload uW
   idle_power: clock tree ahead of the gates      124        355.4           0.2        355.7
   idle_power: clock tree to the macros            10        192.1           0.0        192.1
   idle_power: logic                            66165          1.8         114.9       1588.7
   idle_power: ungated registers                  127         96.0           0.4         94.4
   idle_power: gated registers                  15487          0.0          45.2       1991.8
   idle_power: clock tree below the gates        3092          0.0          17.0       2667.7
   idle_power: hold buffers                      9564          0.0          12.8        236.8
   idle_power: clock gates                        314          5.7           0.1         89.1

Global route layer adjustments
------------------------------

Run 027's global route held back 0.5 of M2, 0.4 of M3 and 0.25 of every layer above, and used M2 and M3
to 58% and 61% of that while M6 and M7 stood at 22% and 10%. A run of ``flow/route_global.tcl`` on run
027's tree (``build/flow/4_cts.odb`` of main, into a folder of its own, 4 threads) held back 0.65 of M2,
0.55 of M3, 0.35 of M4 and 0.15 of M5 to M7, so that wiring moves up:

.. list-table::
   :header-rows: 1

   * - Global route demand (first route)
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - Wire length
   * - Run 027 (0.5, 0.4, 0.25 above)
     - 257,916
     - 441,465
     - 317,453
     - 281,366
     - 129,938
     - 60,413
     - 1,044,030 um
   * - 0.65, 0.55, 0.35, 0.15 above
     - 181,975
     - 353,316
     - 316,165
     - 354,090
     - 203,547
     - 82,346
     - 1,049,285 um

Neither overflowed. After repair the global route read +43.8 ps setup and -26.5 ps hold, against +44.6
ps and -17.7 ps in run 027 (hold is repaired on the routed database). The detailed route of that database
(``flow/route_detail.tcl``, 10 threads, two passes) against run 027's base route (run 019's log, 12 threads
on a loaded machine):

.. list-table::
   :header-rows: 1

   * - Detailed route on run 027's tree
     - Run 027's adjustments
     - 0.65, 0.55, 0.35, 0.15 above
   * - Pass 0: markers, CPU time, elapsed
     - 30,337, 10:04:16, 68.6 min (12 threads)
     - 26,509, 7:12:23, 46.2 min (10 threads)
   * - Pass 0 markers: M2 end-of-line keep-out, M2 short
     - 8,352, 1,863
     - 6,876, 1,129
   * - Pass 1, 30% done: markers, elapsed
     - 22,697, 28.7 min
     - 19,443, 19.9 min
   * - Pass 1, 100%: markers, CPU time, elapsed
     - 4,390, 15:37:50, 90.6 min
     - stopped at 30% to free memory for the route below

The first pass took 28% less CPU time and left 13% fewer markers, fewer on M2 above all, so the branch takes
these adjustments (``ROUTE_ADJUSTMENTS`` in ``flow/settings.mk``). Main keeps run 027's, since changing
them there would reroute the databases that its sign-off runs and release describe.

Tree 4c, global and detailed route
----------------------------------

The branch then ran from tree 4c on, in a clone at commit ab62df6 whose build folder took 4c's tree
(``flow_stamp: 4_cts.stamp unchanged``): ``make build/flow/5_1_groute.odb FLOW_THREADS=4`` and
``make build/flow/5_route.odb FLOW_THREADS=12``. The global route with both sets of adjustments, from the
same tree:

.. list-table::
   :header-rows: 1

   * - Tree 4c, global route and repair
     - Run 027's adjustments
     - 0.65, 0.55, 0.35, 0.15 above
   * - Demand on M2, M3, M6, M7
     - 256,098, 439,182, 127,118, 68,040
     - 181,670, 352,386, 197,234, 91,936
   * - Overflow
     - 0
     - 0
   * - Before repair, setup and hold
     - -36.2 ps, -34.4 ps
     - -36.3 ps, -24.1 ps
   * - After repair, setup and hold
     - +13.2 ps, -34.4 ps
     - +23.0 ps, -24.1 ps
   * - Idle over workload (placement parasitics)
     - 11.73% (0.847 of 7.227 mW)
     - not measured

Hold is repaired on the routed database by the closure rounds, as on main (run 027's base read -17.7 ps
here). Setup at this stage is 21.6 ps below run 027's base (+44.6 ps). That base signed off at +7.772 ps,
and its 850 MHz ECO needed 58 swaps and sizes (0.06% of 4%), so the lanes' tree leaves the ECO less margin;
how much is known only after the closure rounds.

The detailed route ran on 12 threads from 20:27 to 23:40 UTC, with CI running beside it twice (21:12 to
21:55 and 21:59 to 22:42), and ended with no marker, no antenna violation and the fill placed::

   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 30:03:19, elapsed time = 03:10:48, memory = 29047.69 (MB), peak = 35418.30 (MB)
   [INFO ANT-0002] Found 0 net violations.
   [INFO DPL-0001] Placed 385032 filler instances.

.. list-table::
   :header-rows: 1

   * - Pass
     - Run 027's base (run 019): markers, elapsed
     - Branch, tree 4c: markers, elapsed, CPU time
   * - 0
     - 30,337, 68.5 min
     - 26,645, 38.4 min, 6:57:21
   * - 1
     - 4,390, 90.6 min
     - 2,765, 68.6 min, 11:38:03
   * - 2
     - 3,203, 56.2 min
     - 1,948, 43.8 min, 7:09:46
   * - 3
     - 130, 34.5 min
     - 31, 25.0 min, 3:42:19
   * - 4
     - 4, 7.8 min
     - 5, 11.7 min, 0:14:49
   * - 5 and after
     - 0, 0.1 min
     - 2, 2, 0 in three passes, 3.1 min
   * - Whole route
     - 4 h 17 min 54 s, CPU 41:34:53
     - 3 h 10 min 48 s, CPU 30:03:19
   * - Wire on M2, M3, M6, M7
     - 137,756, 265,456, 74,071, 34,402 um
     - 101,536, 212,435, 110,984, 51,953 um
   * - Vias
     - 1,130,915
     - 1,069,757

Both ran on 12 threads with other work beside them, so the elapsed times compare only roughly; the CPU
time fell by 28%, as in the first pass on run 027's tree, and every pass up to the third left fewer markers.
The design differs too (94,883 cells after the tree against 96,096), so the share of the gain that the
adjustments alone give is the first-pass figure on run 027's tree above. The 4 h target is for the whole
``make signoff``, which also holds synthesis to global route (80 minutes in run 028), the closure rounds,
the 850 MHz ECO and two sign-off runs, so it is still not met.

The routed database before the closure rounds (``build/flow/5_route.odb``), with parasitics extracted
as the flow's report does (``flow/report.tcl`` at 820 MHz, run by hand with ``FLOW_REPORT_STAGE=routed``),
against the same report on run 027's base in run 019::

   report: 5_route_820 by corner: SS setup 34.9 ps, hold -12.7 ps; FF setup 287.5 ps, hold -2.8 ps
   report: 5_route_820 at 1219.5 ps: worst slack 34.9 ps, tns 0.0 ps, hold -12.7 ps
   report: 479950 cells, 24968.6 um2, SLVT 1.0%, 4 of 34004 endpoints under 43 ps
   (run 019: SS setup 26.5 ps, hold -17.1 ps; FF setup 294.3 ps, hold -7.9 ps; 73 of 33867 endpoints under 43 ps)

Setup at SS came out 11.9 ps better than at global route, and 8.4 ps better than run 027's base at the same
stage; 4 endpoints are under the 43 ps that the 850 MHz ECO has to find, against 73. Hold is left to the
closure rounds, as on main.

The idle ratio on the routed database, with the routed wires extracted (``make idle-power
SIGNOFF_DB=build/flow/5_route.odb``)::

   idle_power: group                            cells  idle dyn uW  idle leak uW  workload uW
   idle_power: clock tree ahead of the gates      124        506.9           0.2        507.2
   idle_power: clock tree to the macros            10        229.7           0.0        229.7
   idle_power: logic                            66200          2.1         120.5       1659.2
   idle_power: ungated registers                  127        100.2           0.4         98.0
   idle_power: gated registers                  15487          0.0          45.5       2004.1
   idle_power: clock tree below the gates        3092          0.0          17.0       3206.3
   idle_power: hold buffers                      9564          0.0          13.5        246.0
   idle_power: clock gates                        314          5.7           0.1         94.0
   idle_power: build/flow/5_route.odb, TT corner: workload 8.043 mW, idle 1.042 mW
   idle_power: idle over workload 12.95%, limit 15%
   idle_power: PASS

That is 12.95% against 23.00% on main's final base database, 1.28 points above the figure after the tree
(run 027's design rose 1.56 points from the tree to its final database). The closure rounds add hold and clock
buffers (run 027's base went from 96,149 routed nets to 96,338), so the figure on the final database is
still to be measured.

.. image:: 029-routed.png

What remains for the branch
---------------------------

The routed database stands in the build folder of a clone of the branch, not in main's. Still to run on
it, in order: the closure rounds (``5_3_eco`` to ``5_7_corner``) and the final stage, the views, the 850
MHz ECO, both sign-off runs with ``--record`` and the own checks on both revisions. Then the branch can be
merged, with new views, integration notes and a release. Detailed routing alone took 3 h 11 min here, so
this needs a session of its own.
