Probes of the corner spacing and port skew misses, and a clock round trial
=========================================================================

This run looked for the causes of two misses that run 022's sign-off left (``signoff/pending`` rows
``tsu*:routing``, ``tsu*:drc`` and ``tsu*:clocks``), and tried one fix for port skew. Nothing from it is
in the signed databases: the base stays run 022's and the 850 MHz revision run 023's. Commands ran from
commits 151d6cf to 405f436.

Corner spacing: what the markers are
------------------------------------

A session on run 022's final database listed the shapes of both nets within 60 nm of each of the first 14
router markers (``build/signoff/tsu/routing/violations.txt``). Every one is the same figure: the ends of two
M2 (or M3) wires on adjacent tracks, 18 nm apart across the track, with their ends 0 to 8 nm apart along
it, so that their corners lie under the 20 nm of ``LEF58_CORNERSPACING``. At 12 of the 14 one or both ends
carry one of the router's patches (5 to 23 nm long). For example, at (139.374, 27.441) um::

   _002436_  M2 wire  139392 27450 139482 27468, via VIA12 139387 27450 139415 27468, patch 139378 27450 139387 27468
   net21868  M2 wire  138420 27414 139356 27432, via VIA12 139333 27414 139361 27432, patch 139361 27414 139370 27432

The two ends are 8 nm apart along the track and 18 nm across it: 19.7 nm corner to corner.

Of the 459 router markers, 448 lie between a net that one of the closure stage's or rounds' windows routed
and a net that the window held, 4 between two routed nets and 7 between two held nets
(``build/flow/5_*_routed.txt``). 247 of the 890 routed nets carry at least one marker.

Corner spacing: why the windowed route leaves them
--------------------------------------------------

The windowed route (``flow/eco_route.tcl``, ``flow/eco_route.py``) holds every net that it does not route
as special wiring with exactly its shapes. ``runs/024-special-wiring-probe.py`` reads a routed database,
holds the named nets the same way, and runs the router's own checker (``drt::check_drc``) in a box. On run
022's final database::

   $ openroad -python -no_splash -threads 3 runs/024-special-wiring-probe.py 6_final.odb normal net21868 "139300 27350 139450 27550" probe.rpt
   probe: normal: 1 markers in the box: Corner Spacing
   $ ... special net21868 ...
   probe: net21868 held as special wiring with 387 shapes
   probe: special: 0 markers in the box: none

and at the M3 marker between ``net9933`` (routed by the closure stage's window) and ``_000121_`` (held) at
(15.543, 102.089) um::

   probe: normal: 1 markers in the box: Corner Spacing
   probe: _000121_ held as special wiring with 97 shapes
   probe: special: 0 markers in the box: none

So the router's checker does not apply the corner spacing rule between a routed net and special wiring,
and the windows' own passes, which end at 0 violations, cannot see these markers. The router keeps every
other spacing rule against the held wires: sign-off's routing check finds no other kind of marker.

A plain ``detailed_route`` on the routed database is no remedy. Started on ``5_6_hold.odb`` with 6
threads (``detailed_route -droute_end_iter 64 -or_seed 1``), it assigned tracks to every guide again
(``Done with 482920 vertical wires in 7 frboxes``) and started a full first pass; after 10 minutes it had
not completed its first 10% of the die and held 11.5 GB, where run 019's full route reached 10% in 3.5
minutes on 14 threads. It was ended by the out-of-memory killer (it had been given the highest score, beside
two sign-off runs), and not started again: it is a fresh route of every net, which the closure plan rules
out.

What would fix it: after each window's route, restore the held wires near it as normal wires, run the
checker there, and give the next round a blockage at each marker's held corner so that the routed net keeps
its distance; or hold the neighbours as normal nets that the window may move, and list them. Either changes
the windowed route, and so reruns the closure stage (92 min in run 022) and every round after it. That did
not fit this session, and the markers stay listed.

Port skew: where the late registers are
---------------------------------------

A single-corner session at SS on run 022's final database, with sign-off's SS extraction and
``sdc/tsu_func.sdc``, listed the arrival of every register on a port path. It is the project's own timing
of the propagated clock with the late derate, so its figures stand some 5% above sign-off's. The latest
registers are all at the block's south edge, behind the clock round's buffers and their leaf nets:

==============================================  ===================================  ===========================
Register                                        Clock net                            Arrival - 859.7 ps (SS)
==============================================  ===================================  ===========================
``u_xbar_rd.head_valid[0]``                     ``eco_5_4_clock_clknet_1022046``     119.7
``u_cmd.walk_start``                            ``eco_5_4_clock_clknet_422040``      119.4
``u_cmd.streams_ended[1,4,5]``                  ``eco_5_4_clock_clknet_522041``      114.1
``done_data[0..6]``, ``u_cmd.tags[8..14]``      ``eco_5_4_clock_clknet_322039``      114.0
``u_cmd.rings_ended[*]``, ``streams_ended[*]``  ``eco_5_4_clock_clknet_622042``      108.5 to 109.1
==============================================  ===================================  ===========================

At 850 MHz sign-off counts 14 port registers over 58.825 ps (run 023's whole run), so the base's tree has to
hold its port registers nearer the mean than the 820 MHz limit alone asks.

Trial: the clock round's buffers one level up
---------------------------------------------

Commits 225c942 and e223daf made the clock round hang each new buffer from the input net of the late net's
driver, and remove a driver left with no load (three were). The round's edit and its windowed route ran
clean (``eco: 5_4_clock: 12 added, 3 removed``; ``eco_route: 60 nets routed in 2 windows in 818 s``, 0
violations). The same session as above on its routed result (``5_4_clock.odb`` with ``5_5_setup_start.spef``)
read:

=============================================  ========  ========
Register                                       Run 022   Trial
=============================================  ========  ========
``u_cmd.walk_start``                           119.4     118.0
``u_xbar_rd.head_valid[0]``                    119.7     79.6
``u_cmd.streams_ended[7]`` (clknet_4_5_0's)    109.1     117.2
``u_cmd.tags[11]`` (no round buffer)           80.8      110.6
=============================================  ========  ========

The clock path of ``u_cmd.walk_start`` shows why: the new buffer's stage takes 98.5 ps, most of it the wire
from ``clkbuf_2_1_0_clk_core_regs`` to the south edge, and that wire replaces the level-4 buffer's. The
new wires also load the level-2 nets, so the registers left on their leaf nets arrive later (``u_cmd.tags[11]``
by 29.8 ps). The trial moves the worst port register by 1.7 ps, so it was stopped after the round and reverted (commit
405f436). The path also shows what sets the tree's depth: ``clk_core`` reaches ``clk_core_regs`` through
about 25 delay and balance buffers (some 650 ps) that match the register tree to the deepest gated branch,
the cause already listed for idle power.

Trial: faster flavours on the late branches
-------------------------------------------

A second session on run 022's final database (the same set-up, with the mean taken over the 2,709
``clk_core`` port registers, 924.9 ps) swapped to SLVT every buffer within three stages of a port register
more than 45 ps after that mean. The swaps keep every wire, so the SS extraction stayed valid::

   clk_core port registers 2709, mean 924.9, earliest _144246_/CLK 782.8 (-142.2), latest u_xbar_rd.head_valid[0]_reg/CLK 979.4 (+54.5)
   swapped 9 clock buffers to SLVT
   clk_core port registers 2709, mean 924.8, earliest _144246_/CLK 782.8 (-142.0), latest u_xbar_wr.entry_data[780]_reg/CLK 967.9 (+43.1)

The latest port register moved from 54.5 to 43.1 ps after the mean, and the session's worst setup and hold
slack did not move. ``_144246_`` is a clock gate, which this session counted by mistake and the sign-off check does not count
among the registers.
This was a session on a copy in memory only; it wrote no database, and hold at FF and the ports' own budgets
after such swaps were not timed.

What would fix it: such swaps as a closure round of their own after the clock round and ahead of the setup
and hold rounds, judged against the 850 MHz limit of 58.8 ps and timed at every corner; or a tree rebuilt
with the port registers in clusters near the mean. It needs the rounds after the clock round run again
(about 1 h 40 min) and both revisions signed again, which did not fit this session.

Build folder after the trial
----------------------------

The stopped trial had left its own ``5_4_clock`` and ``5_5_setup`` edits in the build folder. After the
revert, ``make build/flow/5_4_clock.odb FLOW_THREADS=8`` and ``make build/flow/5_5_setup.stamp
build/flow/5_6_hold.stamp FLOW_THREADS=8`` rebuilt both rounds from run 022's ``5_3_eco.odb`` with the
committed scripts. The clock round's windows repeated run 022's passes (``violations by pass 166 19 8 0``,
``77 0``, ``51 11 8 4 4 0``), and the hold round's stamp, which holds the content of ``5_5_setup.odb``,
read ``flow_stamp: 5_6_hold.stamp unchanged``: the rebuilt setup round's database is byte for byte run
022's, so run 022's hold round and final database stand for the committed flow.
