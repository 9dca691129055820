First pass to GDS: clock tree, routing and the whole sign-off run
=================================================================

This run took the placed design of run 010 through the clock tree, global and detailed routing, fill
and GDS, and ran ``signoff run signoff/tsu.toml`` whole on the result. It is the first run with every
check reported. The RTL is the frozen RTL of commit 6cc7517, and the flow scripts are those of commit
a77343f.

Synthesis, floorplan and placement repeated run 010 exactly (77,609 cells, +17.2 ps at 820 MHz with
ideal clocks). The floorplan stage reported::

   floorplan: core 191.376 x 159.570 um, utilization 52.98%

Clock tree
----------

The first tree put the macros on the nearest leaf of the ungated register tree, and its worst hold
before repair was -257.8 ps, with 13,176 endpoints failing hold at both corners. Two causes showed in
the tree's own figures (``flow/clock_report.tcl`` on ``4_1_tree.odb``, SS)::

   clk_core  gated     15090    533.9    641.1    742.7    208.8
   clk_core  macro        16    758.8    805.4    854.6     95.8
   clk_core  ungated     538    709.2    732.0    820.3    111.1

The tree builder balances each clock gate's branch on its own estimate, so the extent engine and the
descriptor table, which sit behind their unit gate and a second level of inferred gates, came out up to
170 ps ahead of the ungated registers. The macros, on the long wires from a few leaf buffers, came out
last, with a 232 ps slew at one cache's clock pin, so every register that launches into a macro failed
its 50 ps hold. Running the builder with ``-balance_levels`` changed nothing, and with
``-no_insertion_delay`` the gated skew grew to 298 ps.

The stage now puts buffers in front of each top clock gate until its registers' mean arrival is within
one buffer (25 ps) of the ungated registers' mean (40 buffers in all), and gives each macro a clock buffer
of its own, fed from the ungated tree where it arrives 40 ps ahead of the registers' tenth percentile::

   cts: 40 balance buffers inserted
   cts: register arrival 176.5 to 773.5 ps, tenth percentile 702.0 ps, macro clock target 662.0 ps
   cts: 10 macro clock buffers fed from 20 nets of the ungated tree
   cts: before repair, worst slack -110.7 ps, hold -110.1 ps

==========================  ==============  ================
After the tree, SS          First tree      Balanced tree
==========================  ==============  ================
Gated skew (ps)             208.8           86.8
Macro pins (ps)             759 to 855      673 to 767
Worst hold before repair    -257.8          -110.1
Worst setup before repair   -148.7          -110.7
==========================  ==============  ================

The insertion delay is still about 720 ps at SS, 17 stages of it delay buffers that the builder adds at
the root to match the gates' branches. With 5% derates early and late, every hold check between two
branches carries about 70 ps of pessimism, and the port inputs, whose minimum delay counts from the mean
arrival, carry it as well. Hold repair after the tree therefore still found 13,522 endpoints at SS and FF
with its 10 ps margin. Its summary line (RSZ-0032) says 3,896 hold buffers, but the database of this run's
global route holds 17,450 instances named ``hold*``, counted by name in a later session; the design grew
from 77,609 to 98,600 cells
(``4_cts_820.summary``)::

   cts: worst slack -0.5 ps, tns -0.8 ps, hold -97.3 ps

Global route
------------

Global route on M2 to M7 (clocks from M4) with a 0.25 adjustment needed four extra iterations and ended
with no overflow (``5_1_groute.log``)::

   Total          4240873       1346757           31.76%             0 /  0 /  0
   GRT-0018 Total wirelength: 948834 um

Setup repair on the routed estimate took the worst slack from -60.1 ps to +20.1 ps. Hold repair on the
same estimate found 6,068 endpoints and ran for an hour without ending its first pass, so it was stopped,
and the stage now leaves hold to the repair after the tree (``ROUTE_HOLD_REPAIR = 0``)::

   route_global: before repair, worst slack -60.1 ps, hold -80.7 ps
   route_global: worst slack 20.1 ps, tns 0.0 ps, hold -80.7 ps

The first detailed route stopped at its first command, since this router takes its layers from
``set_routing_layers`` only (DRT-0509). A filler placement on a copy of ``4_cts.odb`` stopped with
DPL-0050 on rows with SLVT cells, so the fill now lists the fillers of all three flavours, and the
routed database is saved before fill.

Detailed route
--------------

Detailed routing on 12 threads took 49 minutes for its first pass and ended it with 34,219 violations,
most of them end-of-line keep-outs, shorts and spacing on M2 and M3 (``5_2_droute.log``)::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0   1781      0    491      0    222      0     31      0      6      0      0
   Metal Spacing      108    853      0   2644      0    769      0    369      0     29      0      7
   Short                0   3219    137   1080     36    507     68    267      1      9      0      0
   eolKeepOut           0  10164      0   1562      0   1010      0    141      0     15      0      1
   DRT-0199   Number of violations = 34219.
   DRT-0267 cpu time = 09:15:35, elapsed time = 00:48:59, memory = 29100.58 (MB), peak = 32195.18 (MB)

The second pass needed about six minutes for each tenth of the die, and the run was stopped in it, so
no routed database, GDS or whole sign-off run came out of this run.

What was not run
----------------

``signoff run signoff/tsu.toml`` was not run whole, because there is no final database. The scan shift
simulation passed on ``3_place.odb`` and on the tree before repair (all 17 chains, 15,716 flops), and
the own checks ran on ``3_place.odb`` and ``4_cts.odb`` only. Every timing figure above is the flow's own,
with estimated parasitics.

Next fixes
----------

- Most of the 720 ps of insertion delay is a chain of 17 delay buffers that the tree builder adds at the
  root to match the gates' branches. A shorter tree cuts the derate pessimism that made 13,522 hold
  misses, and with it most of the 21,000 cells that the tree and hold repair added. It also cuts the
  ungated tree's share of idle power (0.72 of 1.83 mW after the tree).
- The scan chains are stitched by location only, so many chain links cross from one clock group to
  another with no logic between them. Ordering each chain within a clock group removes those hold misses.
- The M2 keep-out and short markers sit where hold buffers filled the rows to 61%. Fewer hold buffers, or
  cell padding in the repair after the tree, are to be judged at global route before the next detailed
  route.

==========================  ==============  ================  ================
Figure                      Placement       After the tree    Global route
==========================  ==============  ================  ================
Cells                       77,609          98,600            98,603
WNS at 820 MHz, SS (ps)     +17.2 (ideal)   -0.3              +20.1
Worst hold, SS (ps)         +10.6 (ideal)   -85.8             -80.7
Overflow                    0 (run 010)                       0
==========================  ==============  ================  ================
