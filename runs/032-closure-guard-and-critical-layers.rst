Closure stage: hold buffers off critical nets, and critical nets routed high
=========================================================================

The build folder of run 031 survived, so this run started from its detailed route (``5_route.odb``, commit
4438c2a's flow, 0 markers, +28.2 ps at SS and 820 MHz on sign-off's extraction) and changed only the closure
stage and rounds. Run 031's closure stage had taken the read crossbar's write row flags
(``u_xbar_rd.wr_row_end[*]``) from +39.2 ps to -76.4 ps at SS. Two causes were found and mended here, one
after the other.

Hold buffers on the flags' nets
-------------------------------

The closure stage and rounds time the nets that their repairs add or change without wires until they have
routed them (EST-0104), so ``repair_timing -hold`` sees no cost in a buffer on a net that a long path
shares. ``flow/setup_guard.tcl`` (commit f7c504f) now marks every signal net whose driver has less setup
slack than the hold mend's floor (60 ps) dont_touch while ``repair_timing -hold`` runs, in the closure stage
and in the hold rounds. The hold misses that are left behind those nets get the hand mend's buffer in front
of their own endpoint, where that endpoint's setup slack pays for it.

A probe of the stage up to its hold mend (a copy of ``flow/eco_repair.tcl`` in a scratch folder, 8 threads,
not committed), and then the stage itself (``make build/flow/6_final.odb``, 21:28 UTC, 14 threads)::

   eco: before SS: worst slack 23.3 ps (0 endpoints), tns 0.0 ps, hold -19.3 ps (256 endpoints)
   eco: 597 nets held for hold repair, their drivers under 60.0 ps of setup slack
   [INFO RSZ-0032] Inserted 758 hold buffers.
   eco: 18 hold buffers inserted by hand, 0 endpoints left for want of setup slack
   eco: repaired SS: worst slack 39.1 ps (0 endpoints), tns 0.0 ps, hold 3.1 ps (0 endpoints)
   eco: repaired FF: worst slack 305.1 ps (0 endpoints), tns 0.0 ps, hold -9.5 ps (6 endpoints)

No hold buffer went on the flags' nets, and their estimate after repair was +46.7 ps. The six endpoints
left at FF are ``u_xbar_rd.wr_queue_addr[144,147,155,158,166,169]``, port registers fed straight from the
port buffers of ``arr_wr_addr[34]`` and ``[37]``. Each got a buffer in each of the three mend rounds, since
the new net in front of the endpoint is timed without its wire, which the old net's annotated wire
(35 to 43 ps) had carried; once routed they meet hold (see below).

The stage routed clean (2,408 nets in 77.5% of the die, two rounds of 16 and 14 min) and read::

   eco: after SS: worst slack -25.5 ps (5 endpoints), tns -75.6 ps, hold -1.3 ps (1 endpoints)
   eco: after TT: worst slack 152.7 ps (0 endpoints), tns 0.0 ps, hold -10.4 ps (2 endpoints)
   eco: after FF: worst slack 246.8 ps (0 endpoints), tns 0.0 ps, hold -21.1 ps (4 endpoints)

against -72.7 ps on 21 endpoints (tns -765.4 ps) in run 031. The five misses were still the write row
flags, ``wr_row_end[4]`` the worst.

Critical nets on low layers
---------------------------

A path report at SS on sign-off's extraction of that result (``5_4_clock_start.spef``) against the detailed
route's (probe scripts in ``/var/cache``, not committed)::

   port_buffer_132/Y -> wire2832/A       detailed route 51.3 ps, slew 157.3 ps; closure stage 97.2 ps, slew 293.5 ps
   port_buffer_129/Y -> load_slew2842/A  closure stage 56.4 ps, slew 172.6 ps

The two port nets kept their drivers and most of their loads, but their wires moved down
(``odb`` wire lengths by layer, um)::

   port_net_132  detailed route: M2 2.0, M3 6.2, M4 10.1, M5 46.6, M6 30.8, M7 59.0
                 closure stage:  M2 11.6, M3 87.2, M4 25.5, M5 14.4, M6 20.8, M7 1.2
   port_net_129  detailed route: M2 0.8, M3 5.6, M4 21.7, M5 57.7, M6 25.7, M7 13.2
                 closure stage:  M2 22.6, M3 59.6, M4 6.9, M5 12.8, M6 21.1, M7 0.1

``port_net_129`` kept every pin and was rerouted only because it had M2 wiring over a new cell's pin. The
windowed route (``flow/eco_route.py``) routes its nets globally again in a session without timing, and its
global router reports ``GRT-0300 Timing is not available, setting critical nets percentage to 0``, so the
timing-driven layer assignment that put these nets high in the flow's global route cannot act there.
Probes of that global route alone, on the closure stage's 2,411 nets (``5_3_eco.odb`` written as DEF, the
scratch session's prepare step, 3 threads each), gave these guide lengths by layer:

.. list-table::
   :header-rows: 1

   * - Global route of the windowed route
     - All 2,411 nets, M2 and M3 / M4 to M7
     - ``port_net_132``, M3
   * - As the flow sets it
     - 74.1% / 16.1%
     - 94.0 um
   * - ``-resistance_aware``
     - 74.3% / 15.8%
     - 94.0 um
   * - Adjustments 0 on M4 to M7
     - 73.6% / 16.6%
     - 92.9 um
   * - Adjustments 0.9, 0.85, 0.6 on M2 to M4
     - 55.8% / 34.8%
     - 75.8 um
   * - Adjustments 0.97, 0.97, 0.8 on M2 to M4
     - 48.4% / 42.5%
     - 37.6 um
   * - Three nets marked as clock nets
     - 73.7% / 16.5%
     - 6.8 um

Blunter adjustments push every net up, and ``-resistance_aware`` changes nothing without timing. Marking
a net as a clock net for the global route alone gives it the clock nets' layer range (M4 and up, with pin
access below) and leaves the others as they were. Commit 1dc65da therefore has the closure stage and every
round list the signal nets whose driver has less setup slack than the floor after their edits
(``write_setup_nets``), and the windowed route marks the listed nets that it routes as clock nets for its
global route alone; their wires stay signal wires.

Second attempt of the closure stage
-----------------------------------

``make build/flow/6_final.odb`` from 22:26 UTC, 14 threads::

   eco: 635 nets under 60.0 ps of setup slack listed in build/flow/5_3_eco_critical.txt
   eco_route: global route, 66 nets under the setup floor on the clock layers (38 s)

The route took two rounds of the window (77.5% of the die; 12 markers after round 1's 16 passes, 0 after
round 2's 7; 33 min, peak 27.1 GB), and the stage ended at 23:10 UTC, 44 min after its start::

   eco: 800 added, 0 removed, 37 resized, 6 moved, 837 instances touched (0.82% of 102401)
   eco: after SS: worst slack -1.1 ps (1 endpoints), tns -1.1 ps, hold -1.3 ps (1 endpoints)
   eco: after TT: worst slack 187.1 ps (0 endpoints), tns 0.0 ps, hold -9.9 ps (2 endpoints)
   eco: after FF: worst slack 283.3 ps (0 endpoints), tns 0.0 ps, hold -20.8 ps (4 endpoints)
   eco: after: 0 slew, capacitance and fanout misses

The two port nets are back on the upper layers (um)::

   port_net_132  M2 2.2, M3 8.3, M4 22.9, M5 88.6, M6 32.4, M7 2.5
   port_net_129  M2 1.6, M3 5.7, M4 17.2, M5 59.7, M6 30.5, M7 5.8

and ``u_xbar_rd.wr_row_end[4]`` is the one endpoint under 0 (-1.09 ps; ``wr_row_end[2]`` +8.76 ps).

Closure rounds
--------------

.. list-table::
   :header-rows: 1

   * - Round
     - Before, SS setup and worst hold
     - Edits
     - Edited estimate, SS setup and worst hold
   * - ``5_4_clock``
     - -1.3 ps (1 endpoint), hold -20.8 ps (FF)
     - 14 clock buffers for 104 register clock pins over 55 ps at TT; 55 nets routed in 3 windows, 11 min
     - +6.2 ps, hold -20.8 ps
   * - ``5_4_skew``
     - +4.2 ps, hold -20.9 ps (FF)
     - 18 clock buffer swaps; latest port register +40.8 ps against the 40 ps target, 6 beyond it
     - +4.2 ps, hold -20.9 ps
   * - ``5_5_setup``
     - +4.2 ps, hold -20.9 ps (FF, 22 endpoints)
     - 2 threshold-voltage swaps, SLVT share 0.92%
     - +5.6 ps, hold -20.9 ps
   * - ``5_6_hold``
     - +5.6 ps, hold -20.9 ps
     - 994 nets held, 130 hold buffers; 414 nets routed in 4 windows (1 of them on the clock layers), 11 min
     - +5.6 ps, hold +3.0 ps (FF)

The rounds count 17 slew, capacitance and fanout misses against their 10% margin under the limits from the
skew round on (0 after the closure stage); they were not examined, and sign-off checks the limits themselves.

Corner step and final database
------------------------------

The corner step (``build/flow/logs/5_7_corner.log``, 00:02 to 00:26 UTC, four tile sessions) found 800 corner
spacing markers between two nets (run 027: 543) and left 7 where neither net's patch cleared it without a
new marker (run 027: 5)::

   corner_patch: wrote build/flow/5_7_corner.odb: 793 of 800 corner spacing markers between two nets cleared by 793 patches on 523 nets, 7 left unrepaired where neither net's patch cleared it without a new marker: 8 Corner Spacing, 856 Lef58EolKeepOut, 103 Lef58SpacingEndOfLine, 208 Metal Spacing, 29 Min Width (1558 s)

``make -j4 flow-final FLOW_THREADS=3`` (00:26 to 00:30 UTC) then wrote the GDS, the reports and the
picture, and ``wire_keep`` passed (2,851 nets listed as routed again by the ECO steps; every other net keeps
the detailed route's wire, patches included). The flow's routed reports::

   report: 6_final_820 by corner: SS setup 5.8 ps, hold 2.5 ps; FF setup 286.4 ps, hold 1.9 ps
   report: 472125 cells, 24968.6 um2, SLVT 0.9%, 33 of 34056 endpoints under 43 ps
   report: 6_final_850 at 1176.5 ps: worst slack -37.2 ps, tns -375.3 ps, hold 1.9 ps

.. image:: 032-final.png

Base revision sign-off
----------------------

``make -j3 views`` and ``make views-update`` (00:30 to 00:35 UTC) wrote the hand-off views, committed as
863fbd4. ``signoff run signoff/tsu.toml -j 8 --record`` on that commit (00:35 to 01:19 UTC, beside the 850 MHz
rounds, the scan shift, the four-state run and the own checks), ``build/signoff-logs/signoff.log``::

   SIGNOFF OPEN tsu (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

Items of that run's report (``build/signoff/tsu/report.json``):

- setup/func/SS +0.00579 ns, ``u_xbar_rd.wr_row_end[5]_reg/QN`` to ``u_xbar_rd.g_lane[0].g_candidate[0].queued_match[5]_reg/D``;
  hold/func/FF +0.001909 ns, ``next_inc[135]_reg/QN`` to ``u_agen[1].u_stream.inc[39]_reg/D``;
- port skew at SS 40.69 ps against 60.975 ps (``u_xbar_wr.entry_data[810]_reg/CLK``, 0 of 2,649 port registers
  over); register clock slew at TT 53.966 ps against 60 ps;
- drop VDD 1.51%, VSS 2.2% against 3%; routing rules 0, opens 0, shorts 0; DRC deck 258 rules with no marker;
  LVS 0 opens and 0 shorts;
- mutants 25 of 30 against 26 (unchanged RTL, a listed miss).

The flow's routed report (+5.8 ps, +1.9 ps) is within 0.1 ps of sign-off's. Own checks on
``build/flow/6_final.odb``: scan shift (15,667 flops on 17 chains) and four-state pass, SLVT share 0.92%
passes, the floorplan and pin checks pass, and the idle ratio is 21.89% (1.800 of 8.226 mW at TT) against 15%,
a listed miss.

850 MHz revision
----------------

``make signoff-eco850-views CORNER_JOBS=2 VIEWS_THREADS=4`` (00:26 to 01:24 UTC, beside the base's
flow-final, views and sign-off run) copied the final database. Round 1 swapped 24 cells to SLVT (24
instances touched, 0.02% of 98,441; SLVT share 0.94%), which keep every wire, so no net was routed again::

   report: base at 1176.5 ps: worst slack -37.2 ps, tns -375.3 ps, hold 1.9 ps
   report: round1 at 1176.5 ps: worst slack 5.2 ps, tns 0.0 ps, hold 1.9 ps

The round's own timing of its edits again read a worst slack far below any endpoint's (-1547.3 ps at SS
with 0 endpoints under 0, as in run 031's setup round); its cause was not found, and the routed report above
does not show it. The corner step checked the 16 tiles again and found the base's 7 markers, which no
patch clears (45 min with two tile sessions). The views were committed as d9a0eeb.

850 MHz sign-off
~~~~~~~~~~~~~~~~

``signoff run signoff/tsu_eco850.toml -j 12 --record --out build/signoff/tsu_eco850`` on commit d9a0eeb
(01:24 to 02:03 UTC, beside the revision's own checks and then CI), ``build/signoff-logs/eco850-signoff.log``::

   SIGNOFF OPEN tsu_eco850 (not signed off): 29 passed; open: mutants; not applicable: antenna, levels, faults, record

- setup/func/SS +0.005249 ns (the same path as the base's), hold/func/FF +0.001909 ns;
- port skew at SS 40.69 ps against 58.825 ps; register clock slew at TT 53.966 ps;
- drop VDD 1.54%, VSS 2.25%; routing, DRC and LVS clean; touched share 0.024% against 4%; frozen passes.

Own checks (``make eco850-own-checks``, 01:24 to 01:45 UTC): SLVT share 0.94%, the floorplan and pin checks,
the scan shift, the pin order, macros and scan chain order equal to the base's, and the four-state run pass;
the idle ratio is 21.80% (1.858 of 8.524 mW) against 15%, a listed miss.

``make ci`` passed with an empty HOME on a clean clone of commit d9a0eeb (31 min 49 s, beside the 850 MHz
sign-off run), and on commit f7c504f before it (29 min 54 s, beside the closure stage).

Times
-----

From run 031's detailed route: the closure stage 44 min, the rounds 52 min, the corner step 24 min, the
final reports and views 9 min, then the base's sign-off run (44 min) beside the 850 MHz rounds and views
(58 min), and the 850 MHz sign-off run (39 min). With run 031's 45 min to global route and 1 h 37 min of
detailed route, a clean ``make signoff`` would take about 6 h 10 min against the 4 h target; none has run
end to end.

Not done
--------

- Neither revision is signed off: mutants stay at 25 of 30 against 26 on the unchanged RTL, a listed miss.
- No release run (``signoff run --release``) was made on these databases, so release 1.1 still states run
  027's.
- The 7 corner spacing markers that the corner step leaves were not examined (run 027's 5 lay on edges of
  the router's GCell grid).
- The rounds' 17 slew, capacitance and fanout misses against their 10% margin were not examined; sign-off's
  electrical check passes at the limits.
- The closure stage's hand mend gave each of the six ``wr_queue_addr`` endpoints three buffers, because the
  new net in front of an endpoint is timed without its wire; the routed result meets hold, and the extra
  buffers were left.
- Where the swap rounds' edited figure of about -1,550 ps comes from was not found.
