Ring read hold mend: a new layout of the present RTL
===================================================

The RTL of commit a319364 holds ring reads after a command only where the slot reuses halos (*TSU
implementation plan*, section Changes after freeze). The change reaches the overlap controller and the
register block's REUSE bits, so the base revision was laid out again from synthesis, on the flow of
commit 1dc65da, which run 032 used for its closure stage and rounds. The build folder of run 032 was kept
in ``/var/cache`` for comparison and is not part of this run.

Synthesis to global route
-------------------------

``make build/flow/5_1_groute.odb FLOW_THREADS=8`` ran from 03:30 to 04:25 UTC (55 min, beside the bench
builds and a functional sign-off run). The netlist has 83,603 cells (run 031: 83,408) and the same 15,671
flops::

   place: worst slack 47.5 ps, tns 0.0 ps
   report: 3_place_850 at 1176.5 ps: worst slack 6.4 ps, tns 0.0 ps, hold 24.8 ps
   cts: worst slack -16.3 ps, tns -109.5 ps, hold 7.9 ps
   route_global: worst slack 41.8 ps, tns 0.0 ps, hold -26.8 ps

against +44.0, +1.0, +6.1 and +24.9 ps in run 031. The global route has no overflow (43.3% of the
resources used, M4 the fullest at 55.8%).

Detailed route
--------------

``make build/flow/5_route.odb`` (14 threads) ran from 04:25 to 06:32 UTC with nothing else of size beside it
and ended clean::

   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 22:57:45, elapsed time = 02:05:38, memory = 30479.42 (MB), peak = 37413.54 (MB)
   [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - Pass
     - Run 031: markers, minutes
     - Run 033: markers, minutes
   * - 0
     - 28,830, 19.6
     - 27,104, 24.5
   * - 1
     - 3,444, 34.2
     - 2,743, 39.6
   * - 2
     - 2,327, 23.9
     - 1,872, 31.8
   * - 3
     - 48, 12.7
     - 13, 17.7
   * - 4 and after
     - 2, 2, 0 in three passes, 6.2
     - 1, 1, 0 in three passes, 12.0

The route took 29 min longer than run 031's for fewer markers in every pass. Nothing else of size ran
beside either, and the cause was not looked into. The flow's routed reports on sign-off's extraction::

   report: 5_route_820 by corner: SS setup 23.5 ps, hold -25.3 ps; FF setup 277.5 ps, hold -15.2 ps
   report: 473522 cells, 24968.6 um2, SLVT 1.0%, 20 of 34090 endpoints under 43 ps
   report: 5_route_850 at 1176.5 ps: worst slack -19.5 ps, tns -132.9 ps, hold -25.3 ps

against +28.2 ps at SS and 820 MHz in run 031.

Closure stage
-------------

``make build/flow/6_final.odb`` (14 threads) from 06:32 UTC. The stage's repairs on sign-off's extraction
(688 nets held for hold repair, 322 hold buffers, 19 more by the hand mend) read::

   eco: before SS: worst slack 23.5 ps (0 endpoints), tns 0.0 ps, hold -25.3 ps (117 endpoints)
   eco: repaired SS: worst slack 38.1 ps (0 endpoints), tns 0.0 ps, hold 0.2 ps (0 endpoints)
   eco: repaired FF: worst slack 280.9 ps (0 endpoints), tns 0.0 ps, hold 0.9 ps (0 endpoints)
   eco: 370 added, 0 removed, 27 resized, 4 moved, 397 instances touched (0.39% of 102490)

The windowed route took 1,143 nets in 67.3% of the die, two rounds of the window (11 markers after round
1's 11 passes, 0 after round 2's 7; 33 min, peak 22.9 GB), with 78 nets under the setup floor on the clock
layers in its global route. The stage ended at 07:16 UTC, 44 min after its start::

   eco: after SS: worst slack -5.0 ps (1 endpoints), tns -5.0 ps, hold -0.8 ps (2 endpoints)
   eco: after TT: worst slack 168.9 ps (0 endpoints), tns 0.0 ps, hold -3.0 ps (2 endpoints)
   eco: after FF: worst slack 254.1 ps (0 endpoints), tns 0.0 ps, hold -7.9 ps (12 endpoints)
   eco: after: 0 slew, capacitance and fanout misses

The one endpoint under 0 is ``u_xbar_rd.span_hold[0]_reg/D`` (-5.01 ps); the next are the write row flags
``u_xbar_rd.wr_row_end[2]`` and ``[1]`` (+17.5 and +19.5 ps). The worst hold misses at FF are the read
lane queues' slot fields (``u_xbar_rd.entry_slot[7]``, -7.9 ps).

Closure rounds
--------------

.. list-table::
   :header-rows: 1

   * - Round
     - Before, SS setup and worst hold
     - Edits
     - Edited estimate, SS setup and worst hold
   * - ``5_4_clock``
     - -5.8 ps (1 endpoint), hold -7.6 ps (FF)
     - 4 clock buffers for 22 register clock pins over 55 ps at TT; 14 nets routed in 1 window, 4 min
     - -5.8 ps, hold -7.6 ps
   * - ``5_4_skew``
     - -5.8 ps, hold -10.3 ps (FF)
     - 16 clock buffer swaps; latest port register +49.1 ps against the 40 ps target, 31 beyond it
     - -5.8 ps, hold -7.6 ps
   * - ``5_5_setup``
     - -5.8 ps, hold -7.6 ps (FF, 15 endpoints)
     - 10 threshold-voltage swaps, SLVT share 1.09%
     - +8.0 ps, hold -7.6 ps
   * - ``5_6_hold``
     - +8.0 ps, hold -7.6 ps
     - 1,597 nets held, 41 hold buffers and 2 by the hand mend
     - +8.0 ps, hold +1.5 ps (SS)

The skew round's 40 ps is the flow's own target, inside sign-off's bar of 5% of the period (60.975 ps).

Corner step and final database
------------------------------

The corner step (``build/flow/logs/5_7_corner.log``, 08:03 to 08:36 UTC, four tile sessions, two passes)
found 442 corner spacing markers between two nets (run 032: 800) and left 4::

   corner_patch: wrote build/flow/5_7_corner.odb: 438 of 442 corner spacing markers between two nets cleared by 438 patches on 289 nets, 4 left unrepaired where neither net's patch cleared it without a new marker (2208 s)

``make -j4 flow-final FLOW_THREADS=3`` (08:40 to 08:47 UTC) wrote the GDS, the reports and the picture, and
``wire_keep`` passed (1,324 nets listed as routed again by the ECO steps). The flow's routed reports::

   report: 6_final_820 by corner: SS setup 8.5 ps, hold 1.5 ps; FF setup 251.7 ps, hold 3.1 ps
   report: 472855 cells, 24968.6 um2, SLVT 1.0%, 31 of 34090 endpoints under 43 ps
   report: 6_final_850 at 1176.5 ps: worst slack -24.9 ps, tns -229.4 ps, hold 1.5 ps

.. image:: 033-final.png

``make views`` built the base views into ``build/views/base`` (08:47 to 08:54 UTC). ``make scan-shift``
(15,667 flops on 17 chains, 974 and 973 on ``clk_core``, 90 on ``pclk``) and ``make fourstate`` passed on
the final database.

Base revision's sign-off
------------------------

The base views were committed (commit f125323), and ``signoff run signoff/tsu.toml -j 8 --record`` ran on
that commit from 11:11 to 11:57 UTC, beside the 850 MHz views::

   SIGNOFF OPEN tsu (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Run 033
     - Run 032
   * - Setup, every mode and corner
     - +8.332 ps (SS, ``arr_rd_addr[2]`` to ``u_xbar_rd.span_hold[0]_reg/D``)
     - +5.79 ps
   * - Hold, every mode and corner
     - +1.192 ps (SS, ``arr_wr_addr[35]`` to ``u_xbar_rd.wr_queue_addr[134]_reg/D``); FF +3.073 ps
     - +1.909 ps
   * - Port skew, ``clk_core``, SS
     - 49.574 ps against 60.975 ps (``u_xbar_wr.head_word[4]_reg``), 0 of 2,645 over
     - 40.69 ps
   * - Register clock slew, TT
     - 52.028 ps against 60 ps, 0 of 15,671 pins over
     - 53.966 ps
   * - Static drop, VSS and VDD
     - 2.196% and 1.509%
     - 2.2% and 1.51%
   * - Mutants
     - 25 of 30 against 26, the same five survivors
     - 25 of 30

Routing, DRC (68 of 340 windows, 0 markers in judged rules), LVS, equivalence, gate simulation, crossings,
power, the bench (``ring_grant_permille`` 1000) and the goals passed. ``make own-checks`` (08:54 to 09:02
UTC) passed the SLVT share (1.09%) and the floorplan and pin checks, and failed the idle power ratio::

   idle_power: build/flow/6_final.odb, TT corner: workload 8.584 mW, idle 2.054 mW
   idle_power: idle over workload 23.93%, limit 15%

against 21.89% on run 032's base. The clock tree ahead of the gates takes 1,461.8 uW of the idle figure
(run 032: about 1,209 uW).

The final database's clock report (``build/flow/6_final_clock_SS.rpt``) puts the gated group of
``clk_core`` at 638.7 to 804.5 ps (skew 165.8 ps, mean 729.7 ps) at SS, against 575.8 to 689.0 ps (113.2 ps,
mean 621.3 ps) on run 032's. The views' sessions give a mean ``clk_core`` arrival of 798.0 ps at SS (run
032: 705.9 ps). The cause of the later and wider tree was not looked into; it costs idle power, and port
skew still passes.

850 MHz revision
----------------

``make signoff-eco850-views CORNER_JOBS=2 VIEWS_THREADS=4`` ran its round from 08:40 UTC on a copy of the
final database, beside ``make flow-final``, the views and the own checks::

   round,timing,wns_ps,tns_ps,hold_ps,added,removed,resized,swapped,moved,touched,touched_pct
   base,routed,-24.9,-229.4,1.5,,,,,,,
   round1,routed,0.0,0.0,1.5,0,0,60,60,0,60,0.06

Round 1 swapped 60 cells to SLVT (0.06% of 98,003 instances), routed no net again, and left setup at
+5.2 ps at 1176.5 ps in the flow's routed report; the corner step found the base's 4 markers and patched
none. The round's edited estimate again reads about -1,790 ps before its routed report, as in run 032. The
session ended at 09:20 UTC, its reports at 09:31; the views, stopped with the session before, were built
from 11:11 to 11:28 UTC and committed (commit 034cb55). ``signoff run signoff/tsu_eco850.toml -j 12
--record --out build/signoff/tsu_eco850`` ran on that commit from 11:58 to 12:40 UTC::

   SIGNOFF OPEN tsu_eco850 (not signed off): 29 passed; open: mutants; not applicable: antenna, levels, faults, record

Setup +5.026 ps and hold +1.192 ps at 1176.5 ps in every mode and corner, port skew 49.574 ps against
58.825 ps, drop 2.244% (VSS) and 1.543% (VDD), and frozen (no change to logic, tree, pins, pin order or
outline) passed. ``make eco850-own-checks`` passed the SLVT share (1.15%), scan shift, pin order, four-state,
floorplan, and the macros and scan order against the base, and failed the idle ratio (23.85%, 2.122 of
8.897 mW).

Not done
--------

- Mutants stay open (25 of 30), and the idle power ratio is further from its limit than on run 032.
- The 4 corner markers left, the longer detailed route, the skew round's 31 port registers beyond its
  own 40 ps target and the later, wider ``clk_core`` tree were not examined.
- The source of the swap round's edited estimate of about -1,790 ps was not found.
- No release run (``signoff run --release``) was made on these databases.
- The test of the mend covers the committed workload at 6 slots with halo programs that set REUSE_X only;
  10 slots and REUSE_Y-only programs were not run in the bench.
