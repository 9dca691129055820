Mended RTL rebuilt, detailed route on pinned threads, and the closure rounds
============================================================================

The machine was replaced again, so the build folder of run 030 was gone. This run rebuilt the RTL with
the ring ordering mends from synthesis on commit 7484efd, on an empty build folder, and took it through
the detailed route and as far into the closure rounds as the session allowed. It also pins the thread
counts of the detailed route and of the base revision's closure stage and rounds, which had run on the
default of 8.

Synthesis to global route
-------------------------

``make build/flow/5_1_groute.odb FLOW_THREADS=8`` ran from 14:32 to 15:17 UTC (45 min). Every figure
repeats run 030's exactly, as the flow runs at a fixed thread count::

   place: worst slack 44.0 ps, tns 0.0 ps
   report: 3_place_850 at 1176.5 ps: worst slack 1.0 ps, tns 0.0 ps, hold 25.2 ps
   cts: worst slack 6.1 ps, tns 0.0 ps, hold -19.4 ps
   route_global: worst slack 24.9 ps, tns 0.0 ps, hold -28.3 ps

Hold buffers
------------

``scripts/hold_census.py`` on the global route's database::

   hold_census: 11071 cells named hold* in build/flow/5_1_groute.odb
   hold_census: register or logic  to logic ahead of a register    2828 chains   5705 buffers
   hold_census: register or logic  to register                     2086 chains   3056 buffers
   hold_census: input port         to register                      374 chains   1878 buffers
   hold_census: register or logic  to SRAM input                    236 chains    295 buffers
   hold_census: input port         to logic ahead of a register      61 chains    137 buffers
   hold_census: 5585 chains, 11071 buffers

Run 019 found that the detailed route spends most of its time where hold buffers crowd, and placed their
cause in the skew inside the gated group. The tree's hold repair starts from -87.7 ps on 5,341 endpoints
(``u_xbar_wr.entry_data[774]_reg/D`` the worst). One probe asked how much of the count the tree stage's
10 ps hold margin makes: the tree stage with ``HOLD_MARGIN_PS=5`` (a worktree of its own, 4 threads,
stopped after the tree) left 95,474 cells against 97,471, with the same worst hold after repair
(-19.4 ps on scan inputs). The margin therefore accounts for about 2,000 of the 11,071 buffers, and the
flow keeps 10 ps; the rest follows the skew, which this run did not change.

Detailed route
--------------

``DROUTE_THREADS`` (14) pins the detailed route's thread count, in its stamp too. The first attempt
(``make build/flow/5_route.odb``, 15:17 UTC) passed ``-threads 14`` to OpenROAD, but
``flow/common.tcl`` sets the count again from ``FLOW_THREADS``, so the router ran on the default 8: load
average 8, and pass 0 in 34.1 min (CPU 4:24:10) against 30.4 min on 12 threads in run 030. It was stopped
in pass 1. The stage commands now set ``FLOW_THREADS`` to the pinned count as well
(``FLOW_OPENROAD_AT`` in ``flow/flow.mk``), and the second attempt ran from 15:58 to 17:35 UTC with
nothing beside it. It ended clean::

   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 17:59:16, elapsed time = 01:36:47, memory = 30614.59 (MB), peak = 37455.29 (MB)
   [INFO ANT-0002] Found 0 net violations.
   [INFO DPL-0001] Placed 376101 filler instances.

.. list-table::
   :header-rows: 1

   * - Pass
     - Run 030, 12 threads: markers, minutes
     - Run 031, 14 threads: markers, minutes, CPU time
   * - 0
     - 28,830, 30.4
     - 28,830, 19.6, 4:02:03
   * - 1
     - 3,444, 48.1
     - 3,444, 34.2, 6:58:36
   * - 2
     - 2,327, 50.5
     - 2,327, 23.9, 4:25:57
   * - 3
     - 48, 30.0
     - 48, 12.7, 2:09:49
   * - 4 and after
     - stopped
     - 2, 2, 0 in three passes, 6.2
   * - Whole route
     - stopped after 2 h 41 min
     - 1 h 36 min 47 s, CPU 17:59:16

The passes leave the same markers as run 030's on 12 threads, and take 30 to 58% less time. Run 030
shared the machine with ``make ci`` and a power run, so part of the difference is that load. The whole
route took 1 h 37 min, against 3 h 11 min for run 029's branch and 4 h 18 min for run 019.

The routed database before the closure rounds (``make build/flow/5_route_820.summary
build/flow/5_route_850.summary``, sign-off's extraction, SS and FF)::

   report: 5_route_820 by corner: SS setup 28.2 ps, hold -19.3 ps; FF setup 305.5 ps, hold -36.2 ps
   report: 473598 cells, 24968.6 um2, SLVT 0.9%, 6 of 34056 endpoints under 43 ps
   report: 5_route_850 at 1176.5 ps: worst slack -1.5 ps, tns -1.5 ps, hold -36.2 ps

.. image:: 031-routed.png

Setup is 3.3 ps better than at global route, and the 850 MHz clock misses on one endpoint by 1.5 ps
before any closure round, against the 18 ps that run 030 expected from the global route.

Closure stage
-------------

The closure stage (``make build/flow/6_final.odb``, on 14 threads through ``CLOSE_THREADS``) started at
17:35 UTC. Its repair on sign-off's extraction took 6.5 min::

   eco: 789 added, 0 removed, 37 resized, 6 moved, 826 instances touched (0.81% of 102401)
   eco_route: round 1, 2380 nets to route in 1 groups and 1 windows, 753 held nets released over cells, 35 s
   eco_route: round 1 window 0, 2380 nets in 70.41% of the die, violations by pass 5044 655 346 34 18 18 18 18 18 18 18, peak 25508 MB, 719 s
   eco_route: round 2 window 0, 2384 nets in 70.43% of the die, violations by pass 5059 639 315 17 2 2 0, peak 25676 MB, 1322 s
   eco_route: 0 route violations, 0 antenna violations, 0 open nets, held digest before ceb48bf9c1e0ac2e after ceb48bf9c1e0ac2e
   Error: eco_repair.tcl, 266 eco_route: FAIL 3 routed shapes near the edge of the scratch window

The window keeps every shape within 1.5 um of the routed nets' guides and removes the rest, so a routed
shape near its edge may break a rule against a removed one, and the stage fails on it. A probe that copied
round 2's wires back into its prepared database (``/var/cache`` only, not committed) found all three
shapes on one net::

   stray: net net22773 M7 58.752 39.424 58.784 42.400; nearest guide (20.52, 39.33, 62.13, 39.9, 'M6'); 3 pins, 0 ports
   stray: net net22773 M6 58.752 42.368 62.092 42.400; nearest guide (61.56, 39.33, 62.13, 43.89, 'M5'); 3 pins, 0 ports
   stray: net net22773 via VIA67 at 58.768 42.384; nearest guide (20.52, 39.33, 62.13, 39.9, 'M6'); 3 pins, 0 ports

The router took the net's M6 run 2.5 um above its guide, through an M7 jog. ``ECO_ROUTE_MARGIN_UM``
(new, 2.5 um) now sets the margin, which contains that detour with its 0.5 um clearance, and the stage ran
again from 18:11 UTC.

The second attempt routed clean in two rounds (window 77.7% of the die, 13 and 11 min) and wrote
``5_3_eco.odb`` at 18:41 UTC, 30 min after its start::

   eco_route: round 1 window 0, 2380 nets in 77.66% of the die, violations by pass 5043 655 346 34 18 18 18 18 18 18 18, peak 26393 MB, 784 s
   eco_route: 2384 nets routed in 1 windows in 1495 s
   eco: after SS: worst slack -72.7 ps (21 endpoints), tns -765.4 ps, hold -1.5 ps (1 endpoints)
   eco: after FF: worst slack 220.8 ps (0 endpoints), tns 0.0 ps, hold -20.7 ps (3 endpoints)

Closure rounds
--------------

Each round times a fresh extraction of its start (``before``) and its edits (``edited``), at SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - Round
     - Ended (UTC)
     - Before, SS setup and worst hold
     - Edits
   * - ``5_4_clock``
     - 18:57
     - -73.0 ps (21 endpoints), hold -20.7 ps (FF)
     - 14 clock buffers for 104 register clock pins over 55 ps at TT
   * - ``5_4_skew``
     - 19:03
     - -73.6 ps
     - 18 clock buffer swaps, latest port register +40.2 ps against a 40 ps target
   * - ``5_5_setup``
     - 19:10
     - -77.2 ps (21 endpoints), tns -748.4 ps
     - 59 threshold-voltage swaps and 5 sizes, 2 endpoints left
   * - ``5_6_hold``
     -
     - -17.1 ps (2 endpoints), tns -19.2 ps, hold -20.7 ps (FF)
     - 123 hold buffers; edited hold +3.0 ps

The setup round left two endpoints with no cell to swap or size on their paths::

   eco: 5_5_setup: no cell left to swap or size on the path to u_xbar_rd.wr_row_end[2]_reg/D (-15.8 ps)
   eco: 5_5_setup: no cell left to swap or size on the path to u_xbar_rd.wr_row_end[3]_reg/D (-0.5 ps)

and the routed result read -17.1 ps at SS, so this base does not meet 820 MHz. The round's own timing of
its edits, before routing, also read -1667.1 ps at SS with a TNS of -29,699.7 ps on two endpoints, while
its endpoint report (``5_5_setup_edited.rpt``) gives -15.8 ps as the worst. Where the first figure comes
from was not found; the routed timing of the next round does not show it.

Why the write row flags miss
----------------------------

The read crossbar's write row flags (``u_xbar_rd.wr_row_end[*]``) compare the array's write addresses
with each ring's row end, a term that the ordering mends added. A path report at SS on sign-off's
extraction, on the detailed route's database and on ``5_4_skew.odb``, for ``wr_row_end[2]``:

.. list-table::
   :header-rows: 1

   * - Path from ``arr_wr_addr[34]``
     - Detailed route
     - After the closure stage and two rounds
   * - Hold buffers on the input
     - 1 (``hold15971``, from the tree stage)
     - 3 (``hold22862`` and ``hold22863`` added by the closure stage, ``hold15971`` sized up)
   * - Wire from ``port_buffer_132`` to ``wire2832``, slew at its end
     - 51.3 ps, 157.3 ps
     - 97.3 ps, 293.1 ps
   * - Data arrival
     - 1830.1 ps
     - 1941.6 ps
   * - Capture clock arrival (``clk_core_regs``)
     - 704 ps
     - 704 ps
   * - Slack
     - +39.2 ps
     - -76.4 ps

Three causes add up. The port budget counts from the late clock edge of a register near the mean
(``u_agen[2].u_stream.skid_addr[8]_reg``, 811.6 ps with the 5% OCV derate), and the capture registers, on
the ungated register tree (``clk_core_regs``), are timed at their early edge, 704 to 709 ps. A probe on
the detailed route's database with the derate set to 1.0 put their clock at 746.2 to 759.0 ps, against
709.2 to 809.4 ps derated for the reference register, so most of the gap is the OCV on the tree's
insertion delay, which every port path pays, and these are the longest port paths (12 cells after the
port buffer). The closure stage's ``repair_timing -hold`` then put two buffers on the port's
own input net, which every load of ``arr_wr_addr[34]`` shares, where a buffer in front of the endpoint
that misses hold would have left this path alone. And the port buffer's output net came out of the
windowed route 46 ps slower. The section below tries one fix for the second cause.

One fix tried at the closure stage
----------------------------------

The closure stage's ``repair_timing -hold`` was given the stage's 45 ps setup margin (commit 34c9100), and
the stage ran again from 19:20 UTC. It inserted the same 765 hold buffers, and its estimate after repair
read +45.4 ps at SS, against -72.7 ps once the first attempt had routed the same edits::

   eco: before SS: worst slack 23.3 ps (0 endpoints), tns 0.0 ps, hold -19.3 ps (256 endpoints)
   [INFO RSZ-0032] Inserted 765 hold buffers.
   eco: repaired SS: worst slack 45.4 ps (0 endpoints), tns 0.0 ps, hold 3.1 ps (0 endpoints)

The stage times the nets that its repair adds or changes without wires until it has routed them (the
resizer refuses to mix an estimate with read parasitics, EST-0104, as ``flow/eco_repair.tcl`` notes), so
no margin in the repair sees the cost that moved the write row flags. The run was stopped in its windowed
route, and the margin was taken back (commit 7b1c229). What the next run has to change is where the
stage's timing comes from for new and changed nets, or where hold buffers may go (for example, input port
nets held untouched during the hold repair, so that misses behind them get the buffer in front of their
endpoint), or the depth of these flags' logic after the port; none of these was tried.

A second probe, not committed, ran the stage's script up to its hold mend with every input port's net
held untouched during ``repair_timing -hold`` (a copy of ``flow/eco_repair.tcl`` in a scratch folder, 4
threads). It inserted 776 hold buffers, none of them on a port's own net (435 hold buffers are fed straight
from a port, as on the detailed route's database, against 444 after the closure stage), but the repaired
estimate fell to +9.0 ps at SS, with ``u_xbar_rd.wr_row_end[2]`` the worst endpoint at +9.05 ps, against
+45.4 ps without the hold. The buffers moved to the nets behind the port buffer, which the flags share, so
holding the port nets alone is not the fix either.

Not done
--------

- The hold round ``5_6_hold`` of the first attempt was stopped in its route, and the corner step, the
  final database, the 850 MHz ECO, the views and both sign-off runs have not run on this RTL. The base
  misses setup at 820 MHz by 17.1 ps after the setup round.
- The committed views, release 1.1 and ``runs/signoff.csv`` stay run 027's.
- The 32 slew, capacitance and fanout misses that the rounds count against limits with a 10% margin
  after the skew round (18 before it) were not examined.
- Where the setup round's edited figure of -1667.1 ps came from was not found.
- The hold buffer census, 11,071 buffers, is larger than run 019's 10,543, and its cause, the skew inside
  the gated group, was not worked on.

Idle power of the routed database
---------------------------------

``make idle-power SIGNOFF_DB=build/flow/5_route.odb OWN_JOBS=12`` (19:29 to 19:37 UTC, extracted
parasitics, TT) on the detailed route's database, before the closure rounds::

   idle_power: clock tree ahead of the gates      356       1179.8           0.7       1180.5
   idle_power: build/flow/5_route.odb, TT corner: workload 8.176 mW, idle 1.772 mW
   idle_power: idle over workload 21.67%, limit 15%

It stays a listed miss (run 030's global route estimate: 20.32%).
