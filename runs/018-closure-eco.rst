Closure ECO on the routed database of run 013
=============================================

This run tried the new closure stage (``flow/eco_repair.tcl``, target ``build/eco/5_3_eco.odb`` of
``flow/eco.mk``) on a copy of run 013's routed database with fill. The stage repairs what sign-off of run
013 left, on parasitics extracted as sign-off extracts them, and then routes the changes incrementally on
the routed database instead of routing afresh. It ran on 4 threads with the settings of this branch
(``SETUP_MARGIN_PS = 20``, ``HOLD_MARGIN_PS = 10``, a slew margin of 10%), corners SS, TT and FF in one
session, and the flow constraints (``sdc/tsu_flow.sdc``). The run reached detailed routing and was stopped
there, so it gives no routed result and no sign-off figures.

Timing before the repair
------------------------

The stage extracts with the platform's rules and sign-off's via resistances. Its extraction gave the same
counts as sign-off's on run 013 (``Extract 91695 nets, 959417 rsegs, 959417 caps, 1393247 ccs``), and the
three corners share one set of parasitics, as sign-off's ``SS.spef``, ``TT.spef`` and ``FF.spef`` are
identical files. The figures before the repair agree with sign-off's within 0.6 ps, although the flow
constraints leave ``scan_en`` and ``test_mode`` free where the functional mode holds them::

   eco: before SS: worst slack -20.3 ps (3 endpoints), tns -32.0 ps, hold -25.9 ps (25 endpoints)
   eco: before TT: worst slack 210.2 ps (0 endpoints), tns 0.0 ps, hold -29.1 ps (48 endpoints)
   eco: before FF: worst slack 311.1 ps (0 endpoints), tns 0.0 ps, hold -35.3 ps (132 endpoints)
   eco: before: 32 slew, capacitance and fanout misses

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off, run 013 (func)
     - ECO stage before repair (flow SDC)
   * - Setup at SS
     - -20.3 ps, 3 endpoints
     - -20.3 ps, 3 endpoints
   * - Hold at SS
     - -26.5 ps, 26 endpoints
     - -25.9 ps, 25 endpoints
   * - Hold at TT
     - -29.3 ps, 49 endpoints
     - -29.1 ps, 48 endpoints
   * - Hold at FF
     - -35.1 ps, 132 endpoints
     - -35.3 ps, 132 endpoints
   * - Pins over the 0.32 ns slew limit at SS
     - 32, worst 340.5 ps
     - 32, worst 340.5 ps

Repair
------

The resizer refuses to repair when a placement estimate has been made and extracted parasitics are then
read over it (``[ERROR EST-0104] inconsistent parasitics state``, first attempt). The stage therefore
makes no estimate. The resizer warns ``EST-0027 no estimated parasitics`` and times the nets that it adds
or changes without their wires until the result is extracted again, so the figures after the repair are
optimistic on those nets. The second attempt stopped at the detailed route, because ``tee`` passed the
route command without substituting its variables (``STA-0574``); the route command is now built as a list.
The third attempt repaired as follows (``5_3_eco.log``)::

   [INFO RSZ-0034] Found 19 slew violations.
   [INFO RSZ-0038] Inserted 18 buffers in 18 nets.
   [INFO RSZ-0094] Found 36 endpoints with setup violations.
   [INFO RSZ-0051] Resized 59 instances: 11 up, 0 up match, 0 down, 48 VT
   [INFO RSZ-0046] Found 1631 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1660 hold buffers.
   eco: 0 hold buffers inserted by hand, 0 endpoints left for want of setup slack
   eco: repaired SS: worst slack 4.5 ps (0 endpoints), tns 0.0 ps, hold 10.0 ps (0 endpoints)
   eco: repaired TT: worst slack 195.8 ps (0 endpoints), tns 0.0 ps, hold 12.8 ps (0 endpoints)
   eco: repaired FF: worst slack 300.5 ps (0 endpoints), tns 0.0 ps, hold 10.0 ps (0 endpoints)
   eco: 1678 added, 0 removed, 56 resized, 7 moved, 1734 instances touched (1.79% of 96614)
   eco: 1644 nets unrouted

Hold repair left no endpoint under its margin, so the mend with ``insert_buffer -load_pins`` (RSZ-0064)
did not run. Most of the 1,631 hold endpoints are those within the 10 ps margin, not the 132 that miss.
Legalization with every unchanged cell locked moved the new and resized cells by at most 11.2 um and left
the rest in place.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Read, extraction and annotation
     - 326 s
   * - Constraints, second annotation, figures before
     - 411 s
   * - Fillers removed, incremental global route started
     - 26 s
   * - ``repair_design``
     - 61 s
   * - ``repair_timing -setup``
     - 464 s
   * - ``repair_timing -hold``
     - 867 s
   * - Mend and figures after the repair
     - 25 s
   * - Locked legalization
     - 6 s
   * - Change count, unrouting, incremental global route
     - 15 s
   * - Detailed route
     - stopped after about 28 min in its first pass

Detailed route
--------------

The detailed router read every net and its guide and worked through the whole die in its first pass, as
the full route of run 013 did. Its track assignment covered as many wires as the full route's::

   run 013:  [INFO DRT-0184] Done with 452855 vertical wires in 7 frboxes and 335376 horizontal wires in 6 frboxes.
   this run: [INFO DRT-0184] Done with 458276 vertical wires in 7 frboxes and 339066 horizontal wires in 6 frboxes.
   this run:     Completing 10% with 0 violations.
   this run:     elapsed time = 00:14:47, memory = 21462.07 (MB).

At that rate the first pass alone takes about two and a half hours on 4 threads. The run was stopped
28 min into the route, when the router held 29.5 GB and the machine had 9 GB left. No routed database,
route violation count, antenna count or figures after the ECO exist, and sign-off's slack and electrical
checks were not run on an ECO result.

Open items
----------

- The detailed route of an ECO must cost less than a full route. Two ways are open: give the stage the
  threads of a full route (the first pass of run 013 took 41 min on 14 threads), or route only the changed
  nets in a scratch session read from the DEF, with every other net held as special wiring, and copy their
  wiring back into the database. The second has not been tried on this design.
- Not exercised: the retry on ``DRT-1231``, the antenna repair branch (the technology LEF has no antenna
  rules, so ``check_antennas`` cannot find a violation), fill, the extraction after the route and the
  failure on route violations.
- The margin of this branch is 20 ps. At the 45 ps that the rebuild uses, setup repair will touch more
  cells.
