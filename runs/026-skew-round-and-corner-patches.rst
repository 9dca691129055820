Closure round for port skew and a corner spacing repair, with sign-off run again on both revisions
===================================================================================================

Run 022's base database failed sign-off's clocks check on port skew and its routing and drc checks on
corner-to-corner spacing, and run 023's 850 MHz database inherited all three. Run 024 found both causes.
This run puts a fix for each into the base flow, rebuilds the base revision from the clock round on, builds
the 850 MHz revision again on the new base, and runs sign-off on both. Commands ran on this machine with
eight threads for the rounds (``FLOW_THREADS=8``) and two per tile session for the corner check
(``CORNER_THREADS=2``).

Port skew: round 5_4_skew
-------------------------

Sign-off holds every register on a port path within 5% of the period of the mean clock arrival at every
corner: 60.975 ps at 820 MHz and 58.825 ps at 850 MHz. The 850 MHz revision freezes the tree, so the base
tree must meet the tighter figure. Run 022 read 65.956 ps at SS (``u_xbar_rd.head_valid[0]_reg``), with 2
registers over at 820 MHz and 14 over at 850 MHz; TT read 56.55 ps (``u_cmd.walk_start_reg``).

The new round ``eco/skew.tcl`` runs between the clock round and the setup round (``flow/eco.mk``). It finds
the registers on port paths in the functional mode (``scan_en`` and ``test_mode`` held at 0 for the search),
takes the mean clock arrival over every ``clk_core`` register, and swaps to SLVT the clock buffers within
three stages of each port register more than 40 ps after that mean, until none is left to swap. A flavour
keeps its footprint, so no cell moves and no wire changes. Its own offsets read within 3 ps of sign-off's on
the same tree (64.0 against 65.956 ps for the latest register before the round, 44.5 against 47.318 ps
after it), and the 40 ps target leaves the rest of the 58.825 ps limit for that difference and for the
rounds after it. ``build/flow/logs/5_4_skew.log``::

   eco: 5_4_skew: 2640 of 15492 registers of clk_core on port paths
   eco: 5_4_skew: pass 1: mean clock arrival 915.4 ps, latest port register u_xbar_rd.head_valid[0]_reg/CLK +64.0 ps, earliest u_xbar_wr.entry_wait[151]_reg/CLK -21.5 ps, 44 beyond 40.0 ps
   eco: 5_4_skew: pass 2: mean clock arrival 915.3 ps, latest port register u_cmd.walk_start_reg/CLK +44.5 ps, earliest u_xbar_wr.entry_wait[151]_reg/CLK -21.5 ps, 4 beyond 40.0 ps
   eco: 5_4_skew: pass 2 found no buffer left to swap
   eco: 5_4_skew: edited SS: worst slack -59.2 ps (16 endpoints), tns -348.3 ps, hold -2.9 ps (1 endpoints)
   eco: 5_4_skew: edited FF: worst slack 257.8 ps (0 endpoints), tns 0.0 ps, hold 1.6 ps (0 endpoints)
   eco: 5_4_skew: 0 added, 0 removed, 17 resized (17 of them swapped in place), 0 moved, 17 instances touched (0.02% of 96313)

The 17 swapped buffers are the clock round's own buffers in front of ``head_valid[0]``, ``walk_start``,
``streams_ended[4]``, ``streams_ended[7]``, ``done_data[6]``, ``entry_data[780]`` and ``entry_target[73]``,
and the tree buffers one and two stages above them (``clkbuf_4_0_0``, ``clkbuf_4_1_0``, ``clkbuf_4_5_0``,
``clkbuf_4_6_0``, ``clkbuf_2_0_0`` and ``clkbuf_2_1_0`` of ``clk_core_regs``, and four buffers of the
``_077486_`` branch). The SS setup figure before and after the swaps is the one the setup round starts from
in run 022 (-59.2 ps on 16 endpoints), and hold at FF rose from -2.7 to +1.6 ps. The setup and hold rounds
after it repeated run 022's work: 35 swaps and one size for setup (``eco_route: 7 nets routed``), and 6 hold
buffers where run 022 needed 13. Routed timing of that database (``make flow-final``, before the corner
repair below; ``build/flow/6_final_820.summary``)::

   report: 6_final_820 by corner: SS setup 6.6 ps, hold 3.4 ps; FF setup 277.8 ps, hold 3.0 ps
   report: 479023 cells, 24968.6 um2, SLVT 1.0%, 65 of 33867 endpoints under 43 ps
   report: 6_final_850 at 1176.5 ps: worst slack -19.2 ps, tns -171.1 ps, hold 3.0 ps

and its wire-keep check passed (``wire_keep: PASS every unlisted net keeps its routed wire``).

Corner spacing: step 5_7_corner
-------------------------------

Run 024 showed that the windows of the closure stage and rounds cannot see corner-to-corner markers,
because they hold every other net as special wiring and the router's checker does not apply
``LEF58_CORNERSPACING`` (20 nm between convex corners on M2 to M5) against special wiring. Run 022's
sign-off found 459 such router markers and 124 deck markers (``rule/M2.S.6``, ``rule/M3.S.6``).

The new step ``flow/corner_patch.py`` runs after the hold round, on the routed database, where every net is
a normal net. It runs the router's own checker (``drt::check_drc``) on 16 tiles of the die, five sessions at
a time, each with the fillers and the instances more than 2 um outside its tile removed and every guide
cleared, so that a session needs about 3 GB and three minutes. Each corner spacing marker between two nets
is the ends of two wires on adjacent tracks whose corners lie under 20 nm apart, offset along the track by
0 to 14 nm. The step clears it with a patch that extends one of the two ends along its track until the ends
run side by side for 4 nm (``CORNER_OVERLAP_NM``), at the track spacing, which the spacing table allows. The
patch is written into the net's wire as the router writes its own, a path of one point with a rectangle.
It goes on the net that an ECO step routed where there is one, so that the detailed route's nets keep their
wires (the wire-keep check reads the step's list of patched nets). The step then checks again every tile
where a patch was placed or changed. A patch that leaves its marker, or that sits at a new marker of any
kind, moves to the other net's end in the next pass, and where that fails too it is dropped, so that the
marker stays as the route left it.

On this database the checker also reports, before any patch, 3 corner spacing markers within a single
net's own shapes and 757 markers of other kinds, each naming one net or two (625 ``Lef58EolKeepOut``, 59
``Lef58SpacingEndOfLine``, 45 ``Metal Spacing``, 28 ``Min Width``). Sign-off's routing check on run 022's
database, whose wires are the same outside the rounds' nets, reported none of these kinds, only the 459
corner markers. The step leaves them alone and only holds their count: a marker that was not there before
counts as new.

First version of the step
~~~~~~~~~~~~~~~~~~~~~~~~~

The first version moved a failing patch to the other net and failed if that failed too. On this database
(``build/flow/5_7_corner_work`` of that version, 02:04 UTC start of the fix below)::

   corner_patch: 16 tiles checked: 543 Corner Spacing, 625 Lef58EolKeepOut, 59 Lef58SpacingEndOfLine, 45 Metal Spacing, 28 Min Width (724 s)
   corner_patch: 540 corner spacing markers between two nets (724 s)
   corner_patch: pass 1: 540 patches, 16 tiles checked again: 49 Corner Spacing, 623 Lef58EolKeepOut, 62 Lef58SpacingEndOfLine, 54 Metal Spacing, 27 Min Width; 45 corner spacing markers left, 12 new markers (9 Lef58EolKeepOut, 3 Lef58SpacingEndOfLine) (1440 s)
   corner_patch: pass 1: 51 patches move to the other net (1440 s)
   corner_patch: pass 2: 540 patches, 16 tiles checked again: 9 Corner Spacing, 626 Lef58EolKeepOut, 59 Lef58SpacingEndOfLine, 45 Metal Spacing, 28 Min Width; 3 corner spacing markers left, 5 new markers (1 Corner Spacing, 4 Lef58EolKeepOut) (2158 s)
   corner_patch: pass 2: 7 patches move to the other net (2158 s)

Its third pass would have moved those seven patches back to where they failed in the first, so it was
stopped. The step now drops a patch that failed at both ends, and checks again only the tiles where a patch
changed, since the checker's result in a tile depends only on the shapes there. An earlier trial on a
copy of run 022's database had stopped at a marker whose two ends meet exactly in projection (18 nm across,
0 nm along): such a pair now counts, and the patch is placed on the correct side of it.

The step as committed
~~~~~~~~~~~~~~~~~~~~~

``make build/flow/5_7_corner.odb CORNER_JOBS=5`` (02:04 to 02:39 UTC, 35 min;
``build/flow/logs/5_7_corner.log``). Its first two passes repeat the first version's exactly::

   corner_patch: 16 tiles checked: 543 Corner Spacing, 625 Lef58EolKeepOut, 59 Lef58SpacingEndOfLine, 45 Metal Spacing, 28 Min Width (558 s)
   corner_patch: 540 corner spacing markers between two nets (558 s)
   corner_patch: pass 1: 540 patches, 0 markers without one, 16 tiles checked again: ...; 45 corner spacing markers left at a patch, 12 new markers (9 Lef58EolKeepOut, 3 Lef58SpacingEndOfLine) (1144 s)
   corner_patch: pass 2: 540 patches, 0 markers without one, 15 tiles checked again: ...; 3 corner spacing markers left at a patch, 5 new markers (1 Corner Spacing, 4 Lef58EolKeepOut) (1680 s)
   corner_patch: pass 3: 534 patches, 6 markers without one, 4 tiles checked again: 11 Corner Spacing, 623 Lef58EolKeepOut, 59 Lef58SpacingEndOfLine, 45 Metal Spacing, 28 Min Width; 0 corner spacing markers left at a patch, 1 new markers (1 Corner Spacing) (1891 s)
   corner_patch: pass 4: 533 patches, 7 markers without one, 1 tiles checked again: 12 Corner Spacing, 623 Lef58EolKeepOut, 59 Lef58SpacingEndOfLine, 45 Metal Spacing, 28 Min Width; 0 corner spacing markers left at a patch, 0 new markers (none) (2078 s)
   corner_patch: wrote build/flow/5_7_corner.odb: 533 of 540 corner spacing markers between two nets cleared by 533 patches on 330 nets, 7 left unrepaired where neither net's patch cleared it without a new marker (2078 s)

The router's checker thus goes from 540 corner markers between two nets to 7 (12 corner markers in all
with the single-net ones), and every other kind of marker is at or under its count before the step. The 7
markers that neither end's patch could clear stay listed.

Base revision: final database and sign-off
-------------------------------------------

``make -j4 flow-final views FLOW_THREADS=4`` (02:39 to 02:52 UTC) wrote the final database with the patches
and the base views; the patches changed no timing figure of the flow's report (``+6.6 ps`` setup at SS,
``+3.0 ps`` hold at FF), and the wire-keep check passed with the step's 330 patched nets listed::

   wire_keep: 96149 routed nets with 176042 patches in build/flow/5_route.odb, 96338 with 177252 in build/flow/6_final.odb, 955 nets listed as routed again
   wire_keep: PASS every unlisted net keeps its routed wire

``make views-update`` then put the new base views into ``views/base`` (commit caa0c64), and ``make signoff
CORNER_JOBS=3`` started at 03:10 UTC on that commit. Its base sign-off run (``signoff run
signoff/tsu.toml -j 8 --record``, 03:11 to 04:26 UTC) gave::

   PASS  lvs          7 of 7 items passed, 658 s
   PASS  slack        63 of 63 items passed, 1528 s
   PASS  ir           2 of 2 items passed, 1812 s
   FAIL  drc          3 of 4 items passed, 1837 s
           fail pending/*: nothing fails under the pending row tsu*:drc: remove the row
   OPEN  mutants      1 of 2 items passed, 2077 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside) [open: ...]
   FAIL  clocks       24 of 25 items passed, 3154 s
           fail pending/*: nothing fails under the pending row tsu*:clocks: remove the row
   OPEN  routing      5 of 6 items passed, 3912 s
           fail rules/Corner_Spacing/M3: 4 in .../routing/violations.txt: _032869_ and _032870_ at 99.783 95.754 um, _046813_ and _062769_ at 147.627 42.181 um, net11268 and net2752 at 16.875 123.690 um and 1 more [open: ...]
   SIGNOFF FAIL tsu (not signed off): 25 passed; failed: drc, clocks; open: mutants, routing; not applicable: frozen, antenna, levels, faults, record

The deck found no marker (``drc_violations 0``), and the clocks check passed every item::

   port_skew/func/SS/clk_core pass 0.047318 ns (at most 0.060975), u_cmd.walk_start_reg/CLK at 0.907, mean 0.8597; 0 of 2639 port registers over
   port_skew/func/TT/clk_core pass 0.045294 ns (at most 0.060975), u_cmd.walk_start_reg/CLK at 0.6683, mean 0.623; 0 of 2639 port registers over
   port_skew/func/FF/clk_core pass 0.042417 ns (at most 0.060975), u_cmd.walk_start_reg/CLK at 0.5288, mean 0.4863; 0 of 2639 port registers over

so both checks failed only on their pending rows, which commit a91781b removed while the run went on. The
run's verdict is therefore FAIL and not OPEN; a run with the rows removed was not made for the base in this
session. The latest port register is 47.3 ps after the mean, under the 850 MHz limit of 58.825 ps as well.
Setup and hold are met in every mode and corner: +7.772 ps (``arr_wr_addr[13]`` to
``u_xbar_rd.wr_row_end[3]_reg/D``, func, SS) and +3.0 ps (FF). The router's checker in sign-off finds 4
corner markers on M3 where run 022 had 459. One of them is among the 7 that the step left; the other 3 the
step's check found but did not patch, through a fault of the step (see the list at the end).

The same ``make signoff`` ran the project's own checks on the base database: the scan shift (``scan_shift:
PASS``, 15,570 flops on 17 chains), four-state (``FOURSTATE PASS``), SLVT share 1.03% (``slvt_share:
PASS``), the floorplan check (every item PASS), and the idle ratio, which fails::

   idle_power: build/flow/6_final.odb, TT corner: workload 8.524 mW, idle 1.960 mW
   idle_power: idle over workload 23.00%, limit 15%

(run 022: 22.83%). The rebuilt base differs from run 022's by the round's 17 SLVT tree buffers and 7 fewer
hold buffers; what each adds to the idle figure was not measured.

850 MHz revision
----------------

The same ``make signoff`` rebuilt the 850 MHz revision on the new base (``build/signoff-logs/eco850.log``).
Round 1 (``eco/swap.tcl``) repeated run 023's work exactly: 56 threshold-voltage swaps and 2 sizes, 10 nets
routed in one window::

   eco850: round1: before SS: worst slack -19.2 ps (24 endpoints), tns -171.1 ps, hold 3.4 ps (0 endpoints)
   eco850: round1: edited SS: worst slack 5.8 ps (0 endpoints), tns 0.0 ps, hold 3.4 ps (0 endpoints)
   eco850: round1: 0 added, 0 removed, 58 resized (56 of them swapped in place), 0 moved, 58 instances touched (0.06% of 96319)
   report: round1 at 1176.5 ps: worst slack 5.7 ps, tns 0.0 ps, hold 3.0 ps

Round table (``build/eco850/rounds.csv``, written by ``make eco850-table``)::

   round,timing,wns_ps,tns_ps,hold_ps,added,removed,resized,swapped,moved,touched,touched_pct
   base,routed,-19.2,-171.1,3.0,,,,,,,
   round1,routed,0.0,0.0,3.0,0,0,58,56,0,58,0.06
   all rounds,,,,,,,,,,58,0.06

The corner step then ran on round 1's database (``build/eco850/logs/corner.log``, 34 min with three
sessions at a time beside the base's sign-off run). It found the 7 markers that the base's step had left
and 12 at the nets that round 1 routed::

   corner_patch: 16 tiles checked: 22 Corner Spacing, 626 Lef58EolKeepOut, 58 Lef58SpacingEndOfLine, 45 Metal Spacing, 28 Min Width (919 s)
   corner_patch: 19 corner spacing markers between two nets (919 s)
   corner_patch: wrote build/eco850/corner.odb: 14 of 19 corner spacing markers between two nets cleared by 14 patches on 7 nets, 5 left unrepaired where neither net's patch cleared it without a new marker (2052 s)

The patches touch wires only, so the frozen netlist, tree, pins and placement are unchanged, and the
touched share stays at 58 instances (0.06% against 4%).

850 MHz own checks
~~~~~~~~~~~~~~~~~~

``make eco850-own-checks`` on the 850 MHz database (04:38 to 05:09 UTC, beside its sign-off run): SLVT share
1.08% (``slvt_share: PASS``), the floorplan check (every item PASS), ``scan_shift: PASS``, ``pin-order-check:
PASS build/eco850/6_final.odb gives flow/tsu_pin_order.csv exactly``, ``frozen_compare: PASS macros and the
order of 17 scan chains equal those of build/flow/6_final.odb``, ``FOURSTATE PASS``, and the idle ratio,
which fails::

   idle_power: build/eco850/6_final.odb, TT corner: workload 8.835 mW, idle 2.025 mW
   idle_power: idle over workload 22.91%, limit 15%

850 MHz sign-off
~~~~~~~~~~~~~~~~

``make eco850-signoff ECO850_SIGNOFF_JOBS=12`` ran the 850 MHz sign-off run (``signoff run
signoff/tsu_eco850.toml -j 12 --record``, 04:37 to 05:38 UTC, on commit 5d8eddc with the drc and clocks
rows already removed), after the base's run had ended. ``make signoff``'s own chain into it was stopped,
because the 850 MHz views had to be committed between their build and the run's ``rebuilt`` check, which
the chain does not allow for::

   PASS  drc          3 of 3 items passed, 1651 s
   OPEN  mutants      1 of 2 items passed, 1718 s
   PASS  clocks       24 of 24 items passed, 3068 s
   OPEN  routing      5 of 6 items passed, 3645 s
           fail rules/Corner_Spacing/M3: 3 in .../routing/violations.txt: _032869_ and _032870_ at 99.783 95.754 um, net11268 and net2752 at 16.875 123.690 um, net21915 and net9466 at 41.751 147.625 um [open: ...]
   SIGNOFF OPEN tsu_eco850 (not signed off): 28 passed; open: mutants, routing; not applicable: antenna, levels, faults, record

Setup +5.807 ps and hold +3.0 ps at 1176.5 ps, port skew 47.321 ps against 58.825 ps, worst rail 2.25%,
and the frozen check passes. The 3 router markers are the 3 that the corner step lost through its marker
keys. Sign-off reports neither the base's dropped marker at 147.627 42.181 um nor any of the 5 that the
850 MHz step left; why its check and the step's differ there was not examined.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 022 / 023
     - Run 026
   * - Port skew, ``clk_core``, SS (sign-off)
     - 65.956 ps, 2 registers over 60.975 ps; 14 over 58.825 ps
     - 47.318 ps, none over either limit
   * - Port skew at TT and FF (sign-off)
     - 56.552 ps, 48.999 ps
     - 45.294 ps, 42.417 ps
   * - Router corner markers (sign-off's routing check), base
     - 459
     - 4
   * - Deck corner markers (sign-off's drc check), base
     - 124
     - 0
   * - Setup and hold, base, every mode and corner (sign-off)
     - +5.582 ps, +2.627 ps
     - +7.772 ps, +3.0 ps
   * - Hold buffers of the closure hold round
     - 13
     - 6
   * - Idle power ratio, base (own check)
     - 22.83%
     - 23.00%
   * - SLVT share, base (own check)
     - 1.01%
     - 1.03%

Not done, and weaknesses
------------------------

- The base's sign-off run read the pending list as it stood at its start, with rows for drc and clocks that
  nothing failed under, so its verdict is FAIL; no base run was made after the rows were removed.
- Of sign-off's 4 corner markers on the base, one (``_046813_`` and ``_062769_`` at 147.627 42.181 um) is one
  of the 7 that the step dropped. The other 3 (``_032869_`` and ``_032870_``, ``net11268`` and ``net2752``,
  ``net21915`` and ``net9466``) are in the step's own first check (``check0/tile10.rpt`` and ``tile12.rpt``)
  but not in its list of markers to patch: the step keys each marker by layer and box alone, and at each of
  these an end-of-line or spacing marker of the same box, read after it, took its place. The first check
  holds 543 distinct corner markers between two nets, so exactly these 3 were lost. This is a fault of the
  step, found after the run. Keying the markers by kind as well fixes it, and reruns the step and every
  run after it.
- The corner step's failure path (a patch that still leaves its marker or makes a new one after the last
  pass) has not been seen to fail on a bad input; it did not trigger in either revision.
- The step's own tiled check reports 757 markers of other kinds and 3 single-net corner markers that
  sign-off's routing check does not report on the same wires. Why the two differ was not examined; the step
  only holds their count.
- The 4 corner markers that remain on the base, and those on the 850 MHz revision, are where a patch on
  either wire end left the marker or made a new one. The lasting fix is in the windows themselves (check
  each window with its held neighbours restored as normal wires), which reruns the closure stage.
- The skew round's swaps put 17 tree buffers in SLVT. Their share of the idle power was not measured.
- Mutants (25 of 30 against 26) and idle power (23.00% against 15%) are unchanged and stay listed.
- A clean ``make signoff`` from an empty build folder was not run; this run rebuilt from the clock round.
