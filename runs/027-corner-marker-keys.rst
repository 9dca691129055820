Corner step with markers keyed by kind, and sign-off run again on both revisions
===============================================================================

Run 026 left 4 router corner markers on the base revision and 3 on the 850 MHz revision. Its record named
the cause of 3 of them in each: the corner step (``flow/corner_patch.py``, stage 5_7_corner) keyed each
marker by layer and box alone. This run fixes that and one more fault of the step's patch, rebuilds both
revisions from the hold round's database (5_6_hold, unchanged), and runs sign-off on both with
``--record``. Commands ran on this machine at the flow's default of eight threads (``FLOW_THREADS=8``) and
two per tile session of the corner check (``CORNER_THREADS=2``).

Two faults of the step
----------------------

Marker keys. The step reads every marker of the router's checker into a table keyed by layer and box. At
three places an end-of-line keep-out marker between the same two nets had exactly the corner marker's box
and was read after it, so it took the corner marker's place, and the step never patched those three.
Run 026's first check (``check0/tile*.rpt``), for the first of them::

   violation type: Corner Spacing
   	srcs: net:_032869_ net:_032870_
   	bbox = (99.7740, 95.7520) - (99.7920, 95.7550) on Layer M3
   violation type: Lef58EolKeepOut
   	srcs: net:_032869_ net:_032870_
   	bbox = (99.7740, 95.7520) - (99.7920, 95.7550) on Layer M3

The key now holds the layer, the box, the kind and the two nets (``marker_key``), and the lists of
choices and patches are written with it.

Patch reach. Run 026 dropped the marker between ``_046813_`` and ``_062769_`` at 147.627 42.181 um, which
sign-off then reported. The checker lists two corner markers there, one with its box to 42.182 um and one
to 42.187 um. The shapes on M3 (in nm, read from ``5_6_hold.odb``)::

   _046813_ (147636, 42151, 147654, 42179)
   _062769_ (147600, 42182, 147618, 42187)      a short patch of the router's
   _062769_ (147600, 42187, 147618, 42221)      a via enclosure above it

A patch on ``_046813_`` was sized against the nearest rectangle of the other net, the short one, so it
ended at 42.186 um and left the corner of the enclosure at 42.187 um. A patch now runs past every
rectangle of the other net that meets the marker on the other track (``beyond``), here to 42.191 um.

Both were first tried on the four places alone: ``corner_patch.py patch`` on ``5_6_hold.odb`` with those
five markers, then ``corner_patch.py find`` on a 0.5 um tile round each (``/var/cache`` scratch folder, not
kept). The unpatched database gave the corner marker in each tile checked (two of the four were checked);
the patched one gave none::

   corner_patch: tile 99.5,95.5,100.1,96.0: 0 markers (13 s)
   corner_patch: tile 16.6,123.4,17.1,124.0: 0 markers (12 s)
   corner_patch: tile 41.5,147.4,42.0,147.9: 0 markers (13 s)
   corner_patch: tile 147.4,41.9,147.9,42.5: 0 markers (12 s)

Base revision
-------------

``make flow-final CORNER_JOBS=4`` (06:20 to 07:04 UTC) ran the step again, since its script changed, and
then the final database. ``build/flow/logs/5_7_corner.log``::

   corner_patch: 16 tiles checked: 546 Corner Spacing, 723 Lef58EolKeepOut, 92 Lef58SpacingEndOfLine, 178 Metal Spacing, 28 Min Width (756 s)
   corner_patch: 543 corner spacing markers between two nets (756 s)
   corner_patch: pass 1: 543 patches, 0 markers without one, 16 tiles checked again: 47 Corner Spacing, 732 Lef58EolKeepOut, 96 Lef58SpacingEndOfLine, 178 Metal Spacing, 24 Min Width; 44 corner spacing markers left at a patch, 17 new markers (13 Lef58EolKeepOut, 4 Lef58SpacingEndOfLine) (1511 s)
   corner_patch: pass 2: 543 patches, 0 markers without one, 15 tiles checked again: 6 Corner Spacing, 723 Lef58EolKeepOut, 93 Lef58SpacingEndOfLine, 178 Metal Spacing, 25 Min Width; 3 corner spacing markers left at a patch, 5 new markers (4 Lef58EolKeepOut, 1 Lef58SpacingEndOfLine) (2215 s)
   corner_patch: pass 3: 538 patches, 5 markers without one, 4 tiles checked again: 8 Corner Spacing, 720 Lef58EolKeepOut, 92 Lef58SpacingEndOfLine, 178 Metal Spacing, 25 Min Width; 0 corner spacing markers left at a patch, 0 new markers (none) (2424 s)
   corner_patch: wrote build/flow/5_7_corner.odb: 538 of 543 corner spacing markers between two nets cleared by 538 patches on 333 nets, 5 left unrepaired where neither net's patch cleared it without a new marker: 8 Corner Spacing, 720 Lef58EolKeepOut, 92 Lef58SpacingEndOfLine, 178 Metal Spacing, 25 Min Width (2424 s)

The first check now counts 543 corner markers between two nets (run 026: 540, the 3 that were lost) and
more markers of other kinds (723 end-of-line keep-out markers against 625, 178 metal spacing markers
against 45), because markers of another kind or between other nets in one box are no longer merged. The step left 5 markers, where a patch on either end failed: 4 on
M3 (``net14345`` and ``net21257`` at 127.683 152.484 um, ``net16066`` and ``net6677`` at 179.559 47.892 um,
``geom_rx[15]`` and ``net14112`` at 99.747 14.913 um, ``_025958_`` and ``net16109`` at 99.747 6.615 um) and
1 on M4 (``net13040`` and ``net2435`` at 148.653 151.620 um). Run 026 had dropped the same 5.

The patches change no timing figure of the flow's report (``build/flow/6_final_820.summary``), and the
wire-keep check passes with the 333 patched nets listed::

   report: 6_final_820 by corner: SS setup 6.6 ps, hold 3.4 ps; FF setup 277.8 ps, hold 3.0 ps
   report: 6_final_820 at 1219.5 ps: worst slack 6.6 ps, tns 0.0 ps, hold 3.0 ps
   wire_keep: 96149 routed nets with 176042 patches in build/flow/5_route.odb, 96338 with 177257 in build/flow/6_final.odb, 956 nets listed as routed again
   wire_keep: PASS every unlisted net keeps its routed wire

``make views VIEWS_THREADS=4`` (07:25 to 07:45 UTC, after the flow's reports) wrote the base views;
only the database checksum in each title line and the GDS and SPEF checksums in the manifest changed
(commit 1c11526).

Base sign-off
~~~~~~~~~~~~~

``signoff run signoff/tsu.toml -j 8 --record`` on commit 1c11526 (07:49 to 08:43 UTC, 54 min, beside the
850 MHz revision's rounds and corner step), ``build/signoff-logs/signoff-027.log``::

   PASS  lvs          7 of 7 items passed, 598 s
   PASS  slack        63 of 63 items passed, 1161 s
   PASS  gatesim      20 of 20 items passed, 1616 s
   PASS  drc          3 of 3 items passed, 1723 s
   PASS  ir           2 of 2 items passed, 1819 s
   OPEN  mutants      1 of 2 items passed, 1995 s
   PASS  clocks       24 of 24 items passed, 2884 s
   PASS  routing      6 of 6 items passed, 3263 s
   SIGNOFF OPEN tsu (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

The routing check reads ``rules: 0 violations``, ``opens: 0 of 96340 signal nets open`` and ``shorts: 0
shorts``; the 5 markers that the step left are not among sign-off's, as in run 026. Every check but mutants
passes: setup +7.772 ps (``arr_wr_addr[13]`` to ``u_xbar_rd.wr_row_end[3]_reg/D``, func, SS), hold +3.0 ps,
port skew 47.318 ps against 60.975 ps, worst rail 2.20% (VSS), clock slew at TT 54.158 ps, and the deck 0
markers. Mutants stay at 25 of 30 against 26 (control logic 14 of 20, met). ``runs/signoff.csv`` was
rewritten by ``--record`` with the same figures as run 026's.

Own checks on the base (``build/signoff-logs/fourstate-027.log``, ``scan-shift-027.log``,
``own-checks-027.log``): ``FOURSTATE PASS``; ``scan_shift: PASS`` (15,570 flops on 17 chains, 306 clock
gates); SLVT 989 of 96,319 cells (1.03%); every floorplan item PASS; and the idle ratio, which fails as
before::

   idle_power: idle: standard cells 1.960 mW (sequential 0.219, combinational 0.123, clock 1.618), macros 36.582 mW left out
   idle_power: idle over workload 23.00%, limit 15%

850 MHz revision
----------------

``make signoff-eco850-views CORNER_JOBS=2 VIEWS_THREADS=4`` (07:15 to 08:50 UTC, beside the base's views and
sign-off run, two tile sessions at a time to leave memory for that run) rebuilt the revision on the new
base. Round 1 repeated its work exactly (56 threshold-voltage swaps and 2 sizes, 58 instances touched,
0.06% of 96,319). The corner step (``build/eco850/logs/corner.log``, 45 min) found the base's 5 dropped
markers and 12 at the nets that round 1 routed, and patched the 12::

   corner_patch: 16 tiles checked: 20 Corner Spacing, 720 Lef58EolKeepOut, 91 Lef58SpacingEndOfLine, 178 Metal Spacing, 25 Min Width (1328 s)
   corner_patch: 17 corner spacing markers between two nets (1328 s)
   corner_patch: wrote build/eco850/corner.odb: 12 of 17 corner spacing markers between two nets cleared by 12 patches on 6 nets, 5 left unrepaired where neither net's patch cleared it without a new marker: 8 Corner Spacing, 720 Lef58EolKeepOut, 91 Lef58SpacingEndOfLine, 178 Metal Spacing, 25 Min Width (2672 s)

Its marker counts at the end equal the base's but for one end-of-line spacing marker fewer, so the routing
row of the pending list was removed before its sign-off run (commit 172fd35, with the new views).

850 MHz sign-off
~~~~~~~~~~~~~~~~

``signoff run signoff/tsu_eco850.toml -j 12 --record --out build/signoff/tsu_eco850`` on commit 172fd35
(08:51 to 10:00 UTC, 69 min, beside CI and the failure probe below), ``build/signoff-logs/eco850-signoff-027.log``::

   PASS  frozen       5 of 5 items passed, 979 s
   PASS  lvs          7 of 7 items passed, 1382 s
   PASS  slack        63 of 63 items passed, 1953 s
   PASS  drc          3 of 3 items passed, 2143 s
   OPEN  mutants      1 of 2 items passed, 2218 s
   PASS  ir           2 of 2 items passed, 2309 s
   PASS  clocks       24 of 24 items passed, 3643 s
   PASS  routing      6 of 6 items passed, 4162 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF OPEN tsu_eco850 (not signed off): 29 passed; open: mutants; not applicable: antenna, levels, faults, record

Routing reads ``rules: 0 violations`` (run 026: 3 corner markers), and every other check but mutants
passes: setup +5.807 ps at 1176.5 ps (``u_overlap.g_cache[1].fifo_read[0]_reg`` to
``u_xbar_wr.entry_wait[75]_reg/D``, func, SS), hold +3.0 ps (FF), port skew 47.321 ps against 58.825 ps,
worst rail 2.25% (VSS), clock slew at TT 54.158 ps, the deck 0 markers, frozen (``logic``, ``clock_tree``,
``pins``, ``pin_order`` and ``outline`` with 0 changes each), and the goals, with the touched share at
0.060% against 4%.

Own checks (``make eco850-own-checks``, 08:51 to 09:26 UTC, ``build/signoff-logs/eco850-own-checks-027.log``):
SLVT 1,045 of 96,319 cells (1.08%), every floorplan item PASS, ``scan_shift: PASS``, ``pin-order-check:
PASS build/eco850/6_final.odb gives flow/tsu_pin_order.csv exactly``, ``frozen_compare: PASS macros and the
order of 17 scan chains equal those of build/flow/6_final.odb``, ``FOURSTATE PASS``, and the idle ratio,
which fails as before::

   idle_power: workload: standard cells 8.835 mW (sequential 2.181, combinational 1.817, clock 4.838), macros 37.878 mW left out
   idle_power: idle over workload 22.91%, limit 15%

``make ci`` passed with an empty HOME on a clean clone of commit 172fd35 (08:52 to 09:47 UTC, 55 min,
beside the sign-off run and the failure probe).

Failure path of the corner step
-------------------------------

``make corner-fault CORNER_JOBS=2`` (08:54 to 09:46 UTC, beside the 850 MHz sign-off run and CI) runs the
step with one pass on the hold round's database into ``build/corner-fault``. The first pass leaves 44
markers at patches and 17 new ones, which have no pass left to move to, so the step must fail without
writing its result; the target fails unless it does, on that line::

   corner_patch: pass 1: 543 patches, 0 markers without one, 16 tiles checked again: 47 Corner Spacing, 732 Lef58EolKeepOut, 96 Lef58SpacingEndOfLine, 178 Metal Spacing, 24 Min Width; 44 corner spacing markers left at a patch, 17 new markers (13 Lef58EolKeepOut, 4 Lef58SpacingEndOfLine) (3165 s)
   corner_patch: FAIL markers at patches remain after 1 passes
   corner-fault: the corner step failed on the markers that its one pass left, as it must

Its first check and first pass equal the committed step's exactly.

Release runs
------------

With nothing else running, each configuration ran once more against the release bars, on the design files
of commit 172fd35 (the documents of commit 1052167 were committed during the first run).

``signoff run signoff/tsu.toml -j 10 --release --out build/signoff/tsu-release`` (10:05 to 10:57 UTC, 52
min), ``build/signoff-logs/release-027.log``::

   PASS  drc          3 of 3 items passed, 1354 s
   FAIL  mutants      1 of 2 items passed, 1478 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside); ...
   PASS  routing      6 of 6 items passed, 3058 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL tsu (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults

The ``record`` check passes on all 23 of its items, each a figure of the run against ``runs/signoff.csv``.

``signoff run signoff/tsu_eco850.toml -j 14 --release --out build/signoff/tsu_eco850-release`` (11:00 to
11:52 UTC, 52 min), ``build/signoff-logs/eco850-release-027.log``::

   FAIL  mutants      1 of 2 items passed, 941 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside); ...
   PASS  routing      6 of 6 items passed, 3124 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF FAIL tsu_eco850 (not signed off): 30 passed; failed: mutants; not applicable: antenna, levels, faults

Both release runs fail on mutants alone, as the open row of the pending list makes them at a release; they
state release 1.1 (``doc/release-1.1.rst``).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (UTC)
     - Minutes
   * - Base corner step, four tile sessions at a time
     - 06:20 to 07:00
     - 40
   * - Base final database, GDS and reports
     - 07:00 to 07:25
     - 25
   * - Base views (four threads)
     - 07:25 to 07:45
     - 20
   * - Base sign-off run (``-j 8``)
     - 07:49 to 08:43
     - 54
   * - 850 MHz round 1, corner step (two tile sessions) and views, beside the base's run
     - 07:15 to 08:50
     - 95
   * - 850 MHz sign-off run (``-j 12``), beside CI and the failure probe
     - 08:51 to 10:00
     - 69

Not done, and weaknesses
------------------------

- Mutants stay at 25 of 30 against 26, and the idle ratio at 23.00% (22.91% at 850 MHz) against 15%; both
  stay listed. Neither was worked on in this run. They are now the only misses of either revision.
- The step leaves 5 markers between two nets in its own check, where a patch on either end left the marker
  or made a new one. Sign-off's routing check does not report them, and why its check and the step's
  differ there, and for the 720 end-of-line keep-out markers, was not examined.
- The tile sessions of the corner check peak at about 7 GB each, not the 3 GB that run 026's record gave.
  A probe of the failure path started beside the base's step with three more sessions was killed by the
  kernel for memory during its first check, so it was run again later (see above).
- A clean ``make signoff`` from an empty build folder was not run; this run rebuilt from the corner step.
