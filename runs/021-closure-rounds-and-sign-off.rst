Closure ECO, closure rounds and sign-off of run 019's routed database
=====================================================================

This run took run 019's routed database (``build/flow/5_route.odb``, detailed route clean) through the
closure ECO stage, found that the stage's own timing had missed what its new wires cost, added two
closure rounds after it, and took the result through the final stage, the hand-off views and sign-off. It
then built the 850 MHz revision from that base. Every OpenROAD step ran on 12 threads
(``FLOW_THREADS=12``). The stage ran from commit 0ea0cda, the rounds and everything after them from commit
dc8789c and later, as named in each section.

Closure ECO stage (commit 0ea0cda)
----------------------------------

``make flow-final FLOW_THREADS=12`` found every stage up to the detailed route unchanged in content and
started at ``5_3_eco``. Its log (``build/flow/logs/5_3_eco.log``)::

   eco: before SS: worst slack 26.5 ps (0 endpoints), tns 0.0 ps, hold -19.5 ps (61 endpoints)
   eco: before TT: worst slack 210.2 ps (0 endpoints), tns 0.0 ps, hold -11.6 ps (20 endpoints)
   eco: before FF: worst slack 294.9 ps (0 endpoints), tns 0.0 ps, hold -9.1 ps (38 endpoints)
   eco: before: 26 slew, capacitance and fanout misses
   eco: repaired SS: worst slack 13.3 ps (0 endpoints), tns 0.0 ps, hold 3.2 ps (0 endpoints)
   eco: repaired TT: worst slack 204.0 ps (0 endpoints), tns 0.0 ps, hold 6.7 ps (0 endpoints)
   eco: repaired FF: worst slack 293.1 ps (0 endpoints), tns 0.0 ps, hold 3.0 ps (0 endpoints)
   eco: 171 added, 0 removed, 50 resized, 8 moved, 221 instances touched (0.22% of 101034)
   eco_route: round 1, 798 nets to route in 4 groups and 2 windows, 335 held nets released over cells, 80 s
   eco_route: round 1 window 0, 789 nets in 47.85% of the die, violations by pass 4144 580 373 20 7 7 0, peak 19545 MB, 1358 s
   eco_route: round 1 window 1, 9 nets in 1.47% of the die, violations by pass 9 0, peak 7350 MB, 1417 s
   eco_route: 0 route violations, 0 antenna violations, 0 open nets, held digest before cc7b3808c10777c0 after cc7b3808c10777c0
   eco: fill and write in 8 s (2844 s so far)

The stage took 47 min, 25 of them in the windowed route. The 3 ps hold margin kept the repair to 171
buffers (run 013's 10 ps gave 1,660), but they lie across the die, so one window covered 48% of it. The
held nets' shapes were unchanged, bit for bit, by the route.

What the stage missed
---------------------

The routed report of the final database (``flow/report.tcl`` on sign-off's extraction) then read::

   report: 6_final_820 at 1219.5 ps: worst slack -59.9 ps, tns -390.1 ps, hold -4.2 ps
   report: 479091 cells, 24968.6 um2, SLVT 0.9%, 74 of 33867 endpoints under 43 ps

against +13.3 ps in the stage after its repair. The worst endpoint is ``u_xbar_rd.wr_row_end[3]_reg/D``
from the input ``arr_wr_addr[42]``. The same path on run 019's routed database and after the stage, both
on their own extraction at SS (a probe session with ``report_checks -fields {input_pins slew cap}``)::

   run 019: arr_wr_addr[42] (in) 1427.2, port_buffer_140/Y 1483.4, wire2761/Y 1535.7,
            _093375_/A 1571.3 (wire 35.6 ps), _093376_/Y 1674.4; slack +75.3 ps on this path
   stage:   arr_wr_addr[42] (in) 1429.1, hold21941/Y 1460.6, port_buffer_140/Y 1509.7,
            hold21942/Y 1587.5, wire2761/Y 1635.7, _093375_/A 1694.5 (wire 58.9 ps), _093376_/Y 1806.8

The stage's hold repair put two buffers on this input, one ahead of the port buffer and one behind it
(``hold21942``, placed at (15.28, 70.74) um, 28 um from ``wire2761``), and the rerouted fanout net of
``wire2761`` got slower (slew at ``_093375_/A`` from 111.6 to 178.8 ps). Together that is 131 ps on the
path. The stage times every net that its repair adds or changes without wires until it has routed them
(the resizer refuses estimated parasitics beside read ones, EST-0104), so the repair saw none of it.

Fix: two closure rounds on the routed result, each on a fresh extraction (``flow/eco.mk``, rules in
``flow/eco_round.mk``, scripts ``eco/round1.tcl`` and ``eco/round2.tcl``, commit dc8789c). The setup round
swaps threshold-voltage flavours first, then resizes and buffers. An ASAP7 cell's flavours have the same
outline, pins and obstructions on every routing and cut layer (all 424 L and SL pairs against R compared,
only the implant layers differ), so a swap keeps its wires, and the round routes only the nets of added,
moved and other resized cells. With nothing listed, ``eco/route.tcl`` checks that every signal net still
has its wire; given an empty list on a database with 89 unrouted nets it failed, as it must::

   eco_route: FAIL no net is listed to route, but 89 signal nets have no wire, _000723_ first

Closure rounds (commit dc8789c)
-------------------------------

Round ``5_4_setup`` at 820 MHz with a 5 ps margin::

   eco: 5_4_setup: before SS: worst slack -59.6 ps (17 endpoints), tns -384.2 ps, hold -4.0 ps (1 endpoints)
   eco: 5_4_setup: edited SS: worst slack 5.5 ps (0 endpoints), tns 0.0 ps, hold -4.0 ps (1 endpoints)
   eco: 5_4_setup: 1 added, 0 removed, 45 resized (44 of them swapped in place), 0 moved, 46 instances touched (0.05% of 96301)
   eco: 5_4_setup: 7 nets unrouted and listed in build/flow/5_4_setup_nets.txt

The route of its 7 nets (12 with the held nets released over the two new cells' pins) took 7 min in two
windows of 3.5% and 3.2% of the die. The round's route step first stopped after writing its result, on a
``return`` at the top level of ``eco/route.tcl``, which OpenROAD refuses outside a procedure. The windowed
route itself had passed every check (0 violations, 0 antennas, 0 opens, held digest unchanged). The
wrapper was fixed to an ``if``/``else``, the written result was moved into place as ``5_4_setup.odb`` and
dated after the fixed wrapper, so that make took it, and the empty-list branch was seen failing again on the
bad input above.

Round ``5_5_hold`` with the 3 ps margin::

   eco: 5_5_hold: before SS: worst slack 5.4 ps (0 endpoints), tns 0.0 ps, hold -4.0 ps (1 endpoints)
   eco: 5_5_hold: edited SS: worst slack 5.4 ps (0 endpoints), tns 0.0 ps, hold 3.3 ps (0 endpoints)
   eco: 5_5_hold: edited TT: worst slack 181.6 ps (0 endpoints), tns 0.0 ps, hold 7.4 ps (0 endpoints)
   eco: 5_5_hold: edited FF: worst slack 273.1 ps (0 endpoints), tns 0.0 ps, hold 3.3 ps (0 endpoints)
   eco: 5_5_hold: 2 added, 0 removed, 0 resized (0 of them swapped in place), 0 moved, 2 instances touched (0.00% of 96302)
   eco_route: round 1 window 0, 4 nets in 0.17% of the die, violations by pass 0, peak 1306 MB, 121 s

The one hold miss was a scan link (``u_extent.column_tree2[1894]_reg/SI``, -4.0 ps at SS).

Final database
--------------

``flow/report.tcl`` on the final database, on sign-off's extraction (``build/flow/logs/6_2_report_820.log``)::

   report: 6_final_820 by corner: SS setup 5.1 ps, hold 3.1 ps; FF setup 273.2 ps, hold 3.3 ps
   report: 6_final_820 at 1219.5 ps: worst slack 5.1 ps, tns 0.0 ps, hold 3.1 ps
   report: 479079 cells, 24968.6 um2, SLVT 1.0%, 69 of 33867 endpoints under 43 ps

The worst setup path now runs from ``arr_wr_addr[15]`` to ``u_xbar_rd.wr_row_end[2]_reg/D`` (arrival
1984.7 ps, required 1989.8 ps). The setup round swapped the hold buffers on it to SLVT (``hold21900``,
``hold21901``, ``hold15684``), which the hold round then checked.

Stage times of the closure (minutes, 12 threads, other work beside)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================  =======
Stage                                  Minutes
=====================================  =======
``5_3_eco`` (repair and windowed route)  47.4
``5_4_setup`` extraction                 5
``5_4_setup`` edits                      17.6
``5_4_setup`` route                      7.3
``5_5_hold`` extraction                  5
``5_5_hold`` edits                       10.8
``5_5_hold`` route                       3.6
Final database and GDS                   2
Routed reports at 820 and 850 MHz        about 10 each
=====================================  =======

Sign-off of the base revision (commit dc8789c, working tree with the views of this database)
--------------------------------------------------------------------------------------------

``make -j 2 views-update VIEWS_TAG=base VIEWS_THREADS=1`` wrote the views of this database (about 16 min),
then the four jobs of ``make signoff`` ran side by side by hand, with the same commands as its recipe:
``signoff run signoff/tsu.toml -j 8 --record``, ``make scan-shift``, ``make fourstate`` and ``make
own-checks``. The sign-off run took 73 min (07:08 to 08:21 UTC). Its verdict line::

   SIGNOFF FAIL tsu (not signed off): 19 passed; failed: macros, routing, ir, lvs, slack, electrical, rebuilt, record; open: mutants, drc, clocks; not applicable: frozen, antenna, levels, faults

``slack``, ``electrical``, ``rebuilt`` and ``record`` failed only on their pending rows, which nothing
failed under any more: setup and hold are met at every corner and mode (``setup_slack_ns`` 0.005162,
``hold_slack_ns`` 0.002914 in ``runs/signoff.csv``), slew, capacitance and port buffers pass, the rebuilt
views equal the committed ones, and the figures were recorded. Those rows are removed. What failed on the
design::

   FAIL  ir           drop/VSS: 3.4011 % (at most 3), 23.8 mV at u_ring[5].u_ram.u_macro (55.102, 53.28)
   OPEN  clocks       slew/func/TT: 98.793 ps (at most 60), u_cmd.tags[8]_reg/CLK; 67 of 15574 pins over
   OPEN  drc          rule/V1.M2.EN.2: 19205; rule/M3.S.6: 1386; rule/M2.S.6: 252; rule/V1.S.3: 5; rule/M2.S.2: 1 (68 of 340 windows)
   FAIL  lvs          gds/wires: 15 wires, vias or pins of the database are missing from the GDS (M2)
   FAIL  routing      rules/Min_Area/M2: 19067; rules/Corner_Spacing/M3: 6564; rules/Corner_Spacing/M4: 2396; rules/Min_Area/M3: 1270 and more
   OPEN  mutants      25 of 30 over all modules (pending row, unchanged)

``macros`` stopped with an error on one of its 11 items::

   error model/fakeregfile_128x64: the model cannot be read: %Error: tb/macros/fakeregfile_128x64.v:42:20: Can't find definition of scope/variable: 'tsu'

The ring model arms its same-word check at the end of the first core reset through the upward name
``tsu.core_rst_n`` (commit 1004c34), which resolves in the design and the bench but not in a build of the
model alone. It is listed; the check must be armed from the model's own pins instead. Scan shift, four-state and the SLVT share, floorplan and pin checks passed. The idle ratio failed::

   idle_power: clock tree ahead of the gates      445       1326.4           0.7       1327.1
   idle_power: build/flow/6_final.odb, TT corner: workload 8.479 mW, idle 1.915 mW
   idle_power: idle over workload 22.59%, limit 15%

Cause of the routing, DRC and LVS markers
-----------------------------------------

The router's own check on the final database reads thousands of M2 minimum-area and corner-spacing
markers, which run 019's detailed route did not leave (its last pass ended at 0). Counting the patches (the
small rectangles that the router adds for minimum area and enclosure) in each database::

   patches build/flow/5_route.odb nets with patches 66650 patches 176042
   patches build/flow/5_3_eco.odb nets with patches 584 patches 4605
   patches build/flow/6_final.odb nets with patches 594 patches 4717

The closure ECO stage extracted the routed wires in its own session (``extract_parasitics``) and later
wrote its database from that session. Extraction drops the patches of every net it reads; the round
scripts already extracted in a session of their own for that reason (``eco/extract.tcl``), but the stage
did not. The windowed route's held-wire digest could not see it, since it was taken after the extraction.
The 4,605 patches left are those of the nets that the windowed route wrote. A marker read at
(164.20, 53.54) um is a VIA12 under a VIA23 with no M2 wire, whose M2 enclosure then leaves 0 nm on one side
(V1.M2.EN.2), which the missing patch covered.

To check the cause, run 019's routed database (``5_route.odb``, before any ECO) was streamed to a GDS the
same way and judged with ``signoff run --only drc`` on a scratch copy of ``signoff/tsu.toml`` that names it,
into a scratch folder::

   PASS  drc          3 of 3 items passed, 1132 s
   SIGNOFF PARTIAL tsu_route (not signed off): 1 passed; not run: ...

So the plain detailed route is clean on the deck, and the markers came with the closure ECO stage.

Fix (commit d2ef835): ``flow/eco.mk`` extracts ``5_route.odb`` with ``eco/extract.tcl`` into
``5_3_eco_before.spef``, and ``flow/eco_repair.tcl`` reads that file. Each ECO route now lists the nets it
routed again, and ``scripts/wire_keep.py`` (``make wire-keep``, part of ``make flow-final``) checks that
every other net of the final database has run 019's shapes, patches included. On this run's final database
it fails, as it must::

   wire_keep: 96149 routed nets with 176042 patches in build/flow/5_route.odb, 96323 with 4717 in build/flow/6_final.odb, 11 nets listed as routed again
   wire_keep: FAIL 66754 nets that no step listed have another wire in build/flow/6_final.odb, _000001_, _000002_, _000003_, _000004_, _000009_ first

(run with the two closure rounds' net lists only, as the stage's list did not exist yet; 66,650 of run
019's nets carry patches). On ``_000004_`` the extraction had also reordered the paths, with the same
shapes, which is why the check compares shapes and not the wire's encoding.

The rebuild from ``5_3_eco`` with the fix (run 022) was started at 08:37 UTC on commit d2ef835. Its stage
made the same edits (221 instances touched, 798 nets in two windows); with the router's patches now kept,
the large window left 7 violations after its passes (by pass 4107 605 377 29 12 12 9 9 8 7 7 7 7 7), and the
route's second round, with the 2 held nets in the markers released, was running when this record was
written. Run 022 is not finished, so no figure of it is used anywhere. The 15 shapes of ``gds/wires`` have not been traced to this cause; two of them sit
at the end of nets that the windowed route wrote as one path of stacked vias ending on M2 at a pin.

The 850 MHz revision
--------------------

``make eco850 FLOW_THREADS=12`` on this base. The base at 850 MHz::

   eco850: round1: before SS: worst slack -20.4 ps (22 endpoints), tns -157.3 ps, hold 3.3 ps (0 endpoints)

Round 1 stopped twice, at the first threshold-voltage swap, with signal 11 in OpenROAD::

   2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
   3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
   4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin
   6# rsz::VTSwapSpeedMove::doMove(sta::Path const*, float) in /usr/local/bin/openroad.bin

The same step ran clean on run 019's routed database (a trial in a scratch folder: 134 swaps took -85.4 ps
to -14.7 ps at 850 MHz on the first, unfixed closure ECO's result, and four resizes and one buffer then
gave +3.8 ps with 139 instances touched, 0.14%) and in the base's setup round (44 swaps). A plain
``swapMaster`` on the same database, with and without ``global_route -start_incremental``, did not crash,
and the database has no special signal nets, so the cause was not found. The revision was not built, its
sign-off configuration was not run, and release 1.0 is not made.

CI
--

``.ci/run`` passed on a clean clone of commit dc8789c with an empty HOME, beside the closure rounds, in
about 55 min (06:09 to 07:05 UTC), and again on a clean clone of commit e383951 beside run 022, in about
50 min (08:42 to 09:32 UTC).
