Closure of the base revision with the patches kept, a clock slew round and own swap rounds
=========================================================================================

This run took run 019's routed database (``build/flow/5_route.odb``) through the closure ECO stage again,
now with its extraction in a session of its own, then through three closure rounds, the final stage, the
hand-off views and a whole sign-off run with ``--record``. The closure stage ran from commit d2ef835 on 12
threads; the rounds, the final stage and everything after them ran from commits 68895dc to 08021ea with
``make -j 3 flow-final FLOW_THREADS=8``.

Closure ECO stage
-----------------

The stage's repair was the same as run 021's, bit for bit in its figures (``build/flow/logs/5_3_eco.log``)::

   eco: repaired SS: worst slack 13.3 ps (0 endpoints), tns 0.0 ps, hold 3.2 ps (0 endpoints)
   eco: 171 added, 0 removed, 50 resized, 8 moved, 221 instances touched (0.22% of 101034)
   eco_route: round 1 window 0, 789 nets in 47.85% of the die, violations by pass 4107 605 377 29 12 12 9 9 8 7 7 7 7 7, peak 19026 MB, 1995 s
   eco_route: round 1 left 7 violations, 2 held nets in the markers and 0 cells to clear
   eco_route: round 2 window 0, 791 nets in 47.85% of the die, violations by pass 4124 655 359 22 6 6 0, peak 19107 MB, 3730 s
   eco_route: 0 route violations, 0 antenna violations, 0 open nets, held digest before c60a3331b17975d6 after c60a3331b17975d6
   eco: after SS: worst slack -59.0 ps (16 endpoints), tns -342.3 ps, hold -4.5 ps (1 endpoints)

The windowed route needed a second round this time (7 markers after 16 passes, cleared once the two held
nets in them were released) and took 65 min, against 25 min in run 021. The machine was shared with
other runs during the first round. The database that the stage wrote keeps the router's patches, and
``make wire-keep`` on the final database reads::

   wire_keep: 96149 routed nets with 176042 patches in build/flow/5_route.odb, 96345 with 176743 in build/flow/6_final.odb, 890 nets listed as routed again
   wire_keep: PASS every unlisted net keeps its routed wire

Clock slew round
----------------

Run 021's sign-off found 67 register clock pins over the 60 ps limit at TT. A single-corner session on
run 021's final database with its TT extraction traced them to eight tree nets, each driven by a
``BUFx12_ASAP7_75t_L`` whose own output edge was sharp, so the wire to the far registers was the cause:

================================  =======  =========  ============  ==========  ===============
Driver                            Fanout   HPWL (um)  Driver (ps)   Pins over   Worst pin (ps)
================================  =======  =========  ============  ==========  ===============
``clkbuf_4_7_0_clk_core_regs``    7        117.9      18.1          6           89.6
``clkbuf_4_1_0_clk_core_regs``    9        93.5       10.6          9           98.8
``clkbuf_4_5_0_clk_core_regs``    13       77.8       13.9          13          87.5
``clkbuf_4_6_0_clk_core_regs``    9        114.0      16.5          7           72.8
``clkbuf_3_2_0__077593_``         10       68.7       18.7          9           65.7
``clkbuf_3_0__f__077525_``        12       34.3       18.1          9           63.0
``clkbuf_3_4_0__077482_``         14       71.7       18.1          8           72.0
``clkbuf_3_3__f__077486_``        17       52.8       22.3          6           63.2
================================  =======  =========  ============  ==========  ===============

A larger driver or a swap of its flavour would not have helped, so round ``5_4_clock``
(``eco/clock.tcl``) gives each group of registers over 55 ps, within 25 um of each other, a
``BUFx8_ASAP7_75t_L`` at its centre on the same net. The first two attempts stopped before any edit:
``tee`` expands its command without substitution, so ``report_slews`` got the literal scene name
(STA-0134), and ``insert_buffer`` appends a number to the net name that it is given, so the new net was
not found by name. Both were fixed in the script (commits 767f4a1 and dbeba7a). The round then
read::

   eco: 5_4_clock: 83 register clock pins over 55.0 ps at TT on 10 nets (worst 99.0 ps, 151 pins read)
   eco: 5_4_clock: 12 clock buffers added
   eco: 5_4_clock: 12 added, 0 removed, 0 resized (0 of them swapped in place), 0 moved, 12 instances touched (0.01% of 96301)
   eco_route: 56 nets routed in 3 windows in 807 s

The same single-corner session on the routed round (``5_4_clock.odb`` with its extraction) found no register
clock pin over 60 ps at TT. The registers behind the new buffers now receive their clock 13 to 39 ps later
at SS; they were already 34 to 89 ps after the mean of all registers, and are now 62 to 123 ps after it.

Setup round
-----------

Round ``5_5_setup`` (``eco/swap.tcl``) replaced ``repair_timing`` for setup, whose threshold-voltage move
had crashed OpenROAD on run 021's final database::

   eco: 5_5_setup: before SS: worst slack -59.2 ps (16 endpoints), tns -348.3 ps, hold -2.9 ps (1 endpoints)
   eco: 5_5_setup: SLVT share at the start 0.97% (937 of 96313), limit for the round 31.00%
   eco: 5_5_setup: swap pass 1, 21 endpoints under 5.0 ps, 35 swaps, 1 sized up so far
   eco: 5_5_setup: 0 added, 0 removed, 36 resized (35 of them swapped in place), 0 moved, 36 instances touched (0.04% of 96313)
   eco_route: 7 nets routed in 1 windows in 376 s

After the swaps the round's summary line read a worst slack of -1692.1 ps at SS with no endpoint under
-0.001 ps, while the round's own endpoint report (``build/flow/5_5_setup_edited.rpt``) gave +6.56 ps as the
worst ``clk_core`` endpoint. The summary line takes the timer's worst-slack figure, which was not brought up
to date after the sized cell changed master; the next round's fresh session read +6.6 ps. The summary
figure of a round that sizes cells is therefore not to be trusted until the routed report.

Hold round and final stage
--------------------------

::

   eco: 5_6_hold: before SS: worst slack 6.6 ps (0 endpoints), tns 0.0 ps, hold -2.9 ps (1 endpoints)
   eco: 5_6_hold: before FF: worst slack 277.8 ps (0 endpoints), tns 0.0 ps, hold -2.7 ps (4 endpoints)
   eco: 5_6_hold: edited FF: worst slack 277.8 ps (0 endpoints), tns 0.0 ps, hold 3.4 ps (0 endpoints)
   eco: 5_6_hold: 13 added, 0 removed, 0 resized (0 of them swapped in place), 0 moved, 13 instances touched (0.01% of 96313)
   report: 6_final_820 at 1219.5 ps: worst slack 6.6 ps, tns 0.0 ps, hold 3.1 ps
   report: 479011 cells, 24968.6 um2, SLVT 1.0%, 65 of 33867 endpoints under 43 ps
   report: 6_final_850 at 1176.5 ps: worst slack -19.2 ps, tns -171.0 ps, hold 3.1 ps

The 65 endpoints under 43 ps at 820 MHz are the 850 MHz ECO's workload (24 of them fail at 850 MHz).

Run times
---------

=====================================  ==========
Step                                   Minutes
=====================================  ==========
Closure stage extraction               2
Closure stage repair                   20
Closure stage windowed route           65
Closure stage timing after             7
``5_4_clock`` extraction, edits        5, 8
``5_4_clock`` route                    13
``5_5_setup`` extraction, edits        1, 9
``5_5_setup`` route                    6
``5_6_hold`` extraction, edits         2, 10
``5_6_hold`` route                     7
Final stage, GDS                       1, 1
Reports at 820 and 850 MHz (parallel)  8
Views (``make -j 3``)                  15
=====================================  ==========

Sign-off
--------

``signoff run signoff/tsu.toml -j 7 --record`` on commit 9ffc8c5 (started 15:05, 75 min; an earlier
start at 14:32 was stopped by mistake together with another run in its process group) ended::

   FAIL  drc          3 of 5 items passed, 2350 s
           fail rule/M2.S.6: 33 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (54.28, 145.97) in tsu, ...
           fail rule/M3.S.6: 91 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (160.73, 56.05) in tsu, ...
   OPEN  mutants      1 of 2 items passed, 2751 s
   FAIL  clocks       23 of 24 items passed, 3729 s
           fail port_skew/func/SS/clk_core: 0.065956 ns (at most 0.060975), u_xbar_rd.head_valid[0]_reg/CLK at 0.9257, mean 0.8597; 2 of 2639 port registers over
   FAIL  routing      5 of 9 items passed, 4458 s
           fail rules/Corner_Spacing/M2: 119 in .../routing/violations.txt: _000851_ and ring_wr_addr[1] at 79.873 82.989 um, ...
           fail rules/Corner_Spacing/M3: 338 in .../routing/violations.txt: _000121_ and net9933 at 15.543 102.089 um, ...
   SIGNOFF FAIL tsu (not signed off): 25 passed; failed: routing, drc, clocks; open: mutants; not applicable: frozen, antenna, levels, faults, record

Before the run the rows of LVS, DRC, clock slew and the drop were taken off the pending list, since the
rebuild was expected to clear them. LVS, the drop and clock slew did clear; DRC, routing and the port skew
did not, and they now stand in ``signoff/pending`` with these figures.

=====================================  ============================  ============================
Check                                  Run 021                       Run 022
=====================================  ============================  ============================
Setup WNS, every corner and mode       +5.162 ps                     +5.582 ps
Hold WNS, every corner and mode        +2.914 ps                     +2.627 ps
Routing (router's checker)             M2 Min_Area 19,067 and more   Corner_Spacing 338 M3, 119 M2, 1 M4, 1 M5
DRC (deck)                             V1.M2.EN.2 19,205, M3.S.6     M3.S.6 91, M2.S.6 33
                                       1,386, M2.S.6 252 and more
LVS, GDS against the database          15 M2 shapes missing          passes
Static drop VSS, VDD                   3.4011%, 2.9469%              2.1997%, 1.5094%
Register clock slew at TT              98.8 ps, 67 pins over         54.2 ps, 0 pins over
Port skew, func, SS, ``clk_core``      38.8 ps                       65.956 ps, 2 of 2,639 over 60.975
Macro models                           ring model not readable       passes
Mutants over all modules               25 of 30                      25 of 30
Checks passed                          19                            25
=====================================  ============================  ============================

The drop figures moved with the new feed points (commit 1df4d03): on run 021's database the same points
read 2.1996% and 1.5094% (``signoff --only ir``), so the grid itself is unchanged. The routing and DRC
markers are corner-to-corner spacing faults. Of the deck's 124, 109 lie on wires that the closure stage's
windowed route laid, 10 on the clock round's, one each on the setup and hold rounds' and 3 on no rerouted
net (read from the final DEF against the rounds' lists of rerouted nets). The windowed route holds every
other net as special wiring, and the router evidently does not keep this spacing to such wiring; run 019's
plain detailed route had none. The port skew comes from the clock round: each new buffer adds its delay to
the clock of the registers behind it, and ``u_xbar_rd.head_valid[0]`` sits alone behind one.

The own checks on the same database (``build/signoff-logs``): scan shift PASS (15,570 flops on 17 chains,
306 clock gates), four-state PASS, SLVT share 1.01% PASS, floorplan and pins PASS, idle power 22.83%
(1.942 of 8.505 mW) FAIL.
