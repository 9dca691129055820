ECO scripts tried on run 013's routed database
==============================================

Two new pieces were tried on copies of run 013's routed database, while run 019 was routing: the windowed
route of the changed nets (``flow/eco_route.tcl``, used by the closure ECO stage and by the 850 MHz rounds),
and the two rounds of the 850 MHz ECO (``eco/``, ``flow/eco850.mk``, ``signoff/tsu_eco850.toml``). Both ran
on three threads with the full route of run 019 beside them. Run 013's database has the old grid and the
frozen RTL, so these runs show how the scripts behave, not the figures of the revision that will ship.

Windowed route of the changed nets
----------------------------------

A plain ``detailed_route`` on a routed database reworks the whole die (run 018). The step now holds every
other net as special wiring with its exact shapes, releases the held nets whose M1 or M2 wiring covers a
pin of a new cell, groups the changed nets by place and routes each group in a window of the die.

The test case inserted 40 hold buffers at register inputs, legalized them with the other cells locked and
unrouted their nets::

   eco_route: 0 route violations, 0 antenna violations, 0 open nets, held digest before e6b4d78f9ef4b2e7 after e6b4d78f9ef4b2e7
   eco_route: 167 nets routed in 5 windows in 2300 s

==========  ======  ============  ========================  ========
Window      Nets    Die share     Markers by pass           Peak MB
==========  ======  ============  ========================  ========
0           47      7.87%         113, 12, 1, 0             4,168
1           33      7.68%         168, 24, 6, 0             4,104
2           18      3.98%         92, 4, 1, 0               2,892
3           33      3.99%         106, 7, 10, 0             2,711
4           36      2.29%         10, 1, 0                  2,095
==========  ======  ============  ========================  ========

Without releasing the held nets over the new pins, one window kept an M2 short against a held net after 16
passes. Each check of the step was seen to fail on a bad input: an open net (a via taken out after the
route), a held net's shapes moved by one track, a copy with tight antenna rules, and two buffers placed on
one another, which left two M1 shorts::

   eco_route: FAIL 2 route violations (.../window*/drc.rpt), 3 routed shapes near the edge of the scratch window

A case of about 200 buffers spread over the die by register name made one group of 744 nets over 73.8%
of the die, and its window went over the 6 GB that the test was allowed beside the full route, so it was
stopped. The route's time follows the window's area (about 50 s per 1% of the die per pass), not the net
count, so the closure ECO must keep its repair small and local: its hold margin is now 3 ps
(``ECO_HOLD_MARGIN_PS``, see the plan's Closure ECO section).

850 MHz rounds
--------------

Round 1 repairs setup at 1176.5 ps by sizing, threshold swaps and buffers, round 2 repairs hold. Each
extracts its start in a session of its own that writes no database, because a database written from the
extraction session lost the router's patches, and sign-off then counted 64,052 nets rerouted. The figures
are taken before routing, with the new and changed nets timed without wires, so they are optimistic:

=================  ===============  ============  ===============  =====  =======  =======  =====  =======
Round              WNS at SS (ps)   TNS at SS     Worst hold (ps)  Added  Removed  Resized  Moved  Touched
=================  ===============  ============  ===============  =====  =======  =======  =====  =======
Base at 850 MHz    -63.3 (93 ends)  -1,852.4 ps   -35.3 (FF)
Round 1, edited    +5.2             0             -35.3            18     0        224      47     242
Round 2, edited    0.0              0             +7.3 (FF)        1,842  0        0        0      1,842
=================  ===============  ============  ===============  =====  =======  =======  =====  =======

Round 1 made 94 upsizes and 171 swaps from LVT to SLVT and took 57 min, 41 of them in ``repair_timing``.
Round 2's hold count is inflated, because it timed round 1's 594 unrouted nets without wires. Sign-off
with ``--only frozen,placement,goals`` on round 2's database passed ``frozen`` (logic, clock tree, pins,
pin order and outline, each with no change) and ``placement``, and gave ``touched_pct`` 2.3236 against
the limit of 4 (``cells_added=1860 cells_resized=224 cells_moved=47``). ``--early`` passed lock,
placement, sdc, constrained and exceptions, with ``clk_core`` at 1176.5 ps in ``func``.
``scripts/frozen_compare.py`` (macros and scan chain order against the base) passed on round 2's database
with 10 macros and 17 chains, and failed as it must on a copy with one ring buffer moved by a site::

   FAIL macro u_ring\\[0\\]... was (...22140...) is (...22194...)

Not run
-------

Neither round was routed, so there is no routed ECO database, GDS, round table or whole sign-off run. The
idle-power, scan shift and four-state checks were not run on the ECO database. The closure ECO stage has
not run with the windowed route.
