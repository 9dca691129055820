Ring ordering mends, and their RTL through global route
=======================================================

The bench runs ``ordering`` and ``rows``, and the sustained workload with one lane per ring and direction,
showed five faults of the lane and overlap logic at the ports, each with legal input: reads of a tile's
restored words returned old data, restores ahead of the ring's write port were not ordered, a tile whose
rows are all restored hung the block, plain writes queued across a command were taken as row writes or
landed after the tile's restores, and the write port refused a cycle after each row end. The mends are
described in the implementation plan, section Changes after freeze. This run took the mended RTL from an
empty build folder through global route, on a new machine, with the global route's new layer adjustments
(0.65, 0.55 and 0.35 on M2 to M4 and 0.15 above), and ran the detailed route until the session ended.

Function
--------

The bench of commit fbb788b was built against the RTL before the mends and against each mend commit in
turn, all twelve runs each time. Before the mends, ``workload`` failed (``ring_grant_permille`` 979, 210
writes refused, each 5 cycles after a row end), ``ordering`` failed (44 of 72 reads of restored words
wrong in its first part) and ``rows`` failed (8 wrong reads in its plain write part, and no done status
for the tile after the one whose rows are all restored). The first mend left 24 of the 72 reads wrong, all
in the tile whose rows are all restored, and the second cleared them.
The part of ``rows`` for a plain write that lands after the tile's leading restore came with the last mend.
Built against the RTL of the mend before it (commit 0858af2), it read 130 of 1,760 words wrong, and it
passes on the present RTL::

   ERROR ... cycle 1844: Rows and halos, Ordering: a restored word read from the edge after its tile's command is accepted returns the restore: ring 0 word 0 lane 2, read accepted at cycle 1838, 1 cycles after the command's acceptance at cycle 1837, expected 372fe94e3bdf4a7c (x 2 y 0), got 78dde6e63bc6c77b
   ERROR ... cycle 7420: Done status: tile 4 (X0 0 Y0 4 TCOL 0) accepted at cycle 4389 has no done status 3001 cycles later, expected done_data 00f6, got done_valid 0, cmd_ready 0
   ERROR ... cycle 1668: Throughput figures: ring 3 refuses the write of word 55 on lane 3, the ring's only write lane, at cycle 1668 (5 cycles after the ring's last row-completing write), expected arr_wr_ready 1, got 0

After them every run passes. ``make ci`` on a clean clone of commit a14980e with an empty HOME ran
``signoff run --only lock,design,bench,mutants,coverage``::

   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        16 of 16 items passed, 63 s
   PASS  coverage     3 of 3 items passed, 65 s
   OPEN  mutants      1 of 2 items passed, 297 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

The five survivors of the whole draw are the same statements as before the mends (generator gates 1 and 4,
ring 4's write clock, the pclk reset synchronizer, and the write port's registered row end), and control
logic keeps 14 of 20. Coverage is 99.2% of lines and 99.4% of branches. The workload's figures are 1000,
7, 1000 and 841 (``tile_gap_cycles``, which the new workload's short streams of the late slots raise from
149).

Layout through global route
---------------------------

``make build/flow/5_1_groute.odb build/flow/4_cts_820.summary FLOW_THREADS=8`` ran from 10:26 to 11:11 UTC
on commit a186269, whose flow inputs are those of commit a14980e.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 019 (RTL before the mends)
     - Run 030
   * - Synthesis, cells and area (um2, macros included)
     - 82,356 and 15,762.5 (this run's synthesis of commit 88cb975)
     - 83,408 and 15,929.3
   * - Utilization at the floorplan
     - 53.98%
     - 54.48%
   * - Placement, cells, SS setup, hold
     - 81,069, +43.5 ps, +25.8 ps
     - 82,040, +44.0 ps, +25.2 ps
   * - Placement at 1176.5 ps, endpoints under 43 ps
     - +5.0 ps, 54
     - +1.0 ps, 32
   * - Tree, after repair (stage line)
     - -10.9 ps, hold +9.9 ps
     - +6.1 ps, hold -19.4 ps
   * - Tree, stage report (``4_cts_820.summary``)
     -
     - +8.6 ps, hold -0.9 ps, 25 of 50,026 endpoints under 43 ps, 97,471 cells
   * - Global route, after repair
     - +44.6 ps, hold -17.7 ps, no overflow
     - +24.9 ps, hold -28.3 ps, no overflow

The placed design (``runs/030-placement.png``, from ``flow/picture.tcl``) keeps the floorplan of run 027:
the ring buffers in two rows west of centre with the lane street between them, and the caches east of them.

The tree stage inserted 708 balance buffers (group means 803.1 to 829.2 ps over 306 groups) and put the
macro clock pins at 707.5 to 757.6 ps against a target of 765.8 ps. Its hold repair stopped at -19.2 ps on
scan inputs (``u_agen[5].u_stream.left[32]_reg/SI``, 294 hold buffers, ``RSZ-0064``), which the hold round
of the closure repairs on the routed database. The global route has no overflow::

   M2              286893        186383           64.97%             0 /  0 /  0
   M3              546814        363616           66.50%             0 /  0 /  0
   M4              582727        328331           56.34%             0 /  0 /  0
   M5              832013        376252           45.22%             0 /  0 /  0
   M6              667681        220555           33.03%             0 /  0 /  0
   M7              676780        116110           17.16%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1116463 um

The worst setup endpoints at the tree and at global route are the read crossbar's span flags
(``u_xbar_rd.span_hold[*]``), fed from ``arr_rd_addr`` through the port buffer and the span comparisons
of each ring, with the input delay counted from a register's late clock edge (813 ps). The mends add the
ring's read wait to that comparison as one more term. How much of the 20 ps lost against run 019's worst
endpoint at global route comes from that term, and how much from the new tree and placement, was not
split out. At 1176.5 ps these flags would miss by about 18 ps before the closure rounds, which the 850 MHz
ECO has to recover on the new base.

Detailed route, stopped
-----------------------

``make build/flow/5_route.odb FLOW_THREADS=12`` started at 11:12 UTC on the global route's database,
beside ``make ci`` for its first 20 minutes and a gate-level power run. It was stopped in its fifth pass
when the session ended, so no routed database of this RTL exists. Its passes, against run 029's branch
(lane sleep, the same layer adjustments, 12 threads with other work beside it):

.. list-table::
   :header-rows: 1

   * - Pass
     - Run 029 markers, minutes
     - Run 030 markers, minutes
   * - 0
     - 26,645, 38.4
     - 28,830, 30.4 (CPU 5:24:43)
   * - 1
     - 2,765, 68.6
     - 3,444, 48.1
   * - 2
     - 1,948, 43.8
     - 2,327, 50.5
   * - 3
     - 31, 25.0
     - 48, 30.0

The router peaked at 36.7 GB. After pass 3 the route was 2 h 41 min old, against 2 h 56 min for run 029
at the same point, which then needed 15 more minutes to reach no marker.

Not done
--------

- The detailed route did not end, and the closure rounds, the final database, the 850 MHz ECO, the views
  and both sign-off runs have not run on this RTL, so neither revision is laid out or signed off on it.
- The idle ratio was taken only on the global route's database, with parasitics estimated from the
  placement (``make idle-power SIGNOFF_DB=build/flow/5_1_groute.odb OWN_JOBS=3``, 11:16 to 11:31 UTC). The
  sustained workload now drives every slot with one lane per ring::

     idle_power: build/flow/5_1_groute.odb, TT corner: workload 7.318 mW, idle 1.487 mW
     idle_power: idle over workload 20.32%, limit 15%

  The tree ahead of the gates takes 903 uW of the idle figure and the macros' clock buffers 192 uW, as in
  run 028's split. It stays a listed miss; run 019's tree read 21.44% at the tree stage.
- Nothing ran at ``SLOTS = 10``.
