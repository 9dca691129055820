Rebuild with the closure fixes, through global route
====================================================

This run rebuilt the design from synthesis with every fix that needs synthesis, placement or the tree,
gathered into one rebuild: the three RTL changes after freeze (lane queue gating with busy enables, read
ordering terms one cycle ahead, lane writes to one ring in acceptance order), the outline fixed at the freeze
figures, the grid's M5 to M8 via stacks at a 78 nm cut pitch (run 015), a buffer at every port, the 45 ps
setup margin toward 850 MHz, 25 um leaf clusters, and the tree builder's delay buffers in ``BUFx4``. It was
judged at placement, after the tree and after global route. Detailed route was not started in this
session: on run 013 it took 2 h 52 min, which did not fit before the session's end. The RTL and flow
scripts are those of commit 3f40a47, before the port buffer naming fix of commit e61ec13 (see below).

Stage times
-----------

Eight threads to placement, ten for the tree and global route, with other work beside them.

=========================  =======  =============
Stage                      Minutes  Start (UTC)
=========================  =======  =============
Synthesis                  3        17:30
Floorplan, pins and grid   3        17:33
Global placement           24       17:36
Scan chains and checks     1        18:00
Placement repair           5        18:01
Reports at 820 and 850     2        18:06
Clock tree and repair      44       18:08
Clock and timing reports   5        18:52
Global route and repair    18       18:57
=========================  =======  =============

Placement
---------

The floorplan kept the freeze outline (core 191.376 x 159.570 um) at 53.98% utilization, against 52.98% at
freeze: the RTL changes added 304.6 um2 of cells with scan flops. Placement added 500 port buffers::

   place: 500 port buffers added
   place: worst slack 43.5 ps, tns 0.0 ps
   report: 81069 cells, 12674.3 um2, SLVT 0.1%, 0 of 48639 endpoints under 43 ps

At 850 MHz the same database reads +5.0 ps with no violating endpoint, against -21.5 ps and 35 violating
endpoints in run 013 (20 ps margin and the frozen RTL).

Clock tree
----------

::

   cts: 212 delay buffers of the tree builder set to BUFx4_ASAP7_75t_L
   cts: clk_core, latest register group mean 939.9 ps before balancing
   cts: clk_core, 823 balance buffers, group means 925.6 to 950.9 ps over 306 groups
   cts: macro clock pins 855.2 to 898.0 ps, target 887.5 ps
   cts: before repair, worst slack -212.5 ps, hold -97.8 ps
   [INFO RSZ-0046] Found 5330 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8828 hold buffers.
   cts: worst slack -4.9 ps, tns -7.5 ps, hold 8.2 ps

The worst endpoint before repair was a clock gate's enable (-212.5 ps), then the overlap controller's row
counters of ring 4 (-100 ps); repair closed both. The groups at SS (``4_cts_clock_SS.rpt``):

==========  ======  =====================  ========
Group       Sinks   Min / mean / max ps    Skew ps
==========  ======  =====================  ========
gated       15,328  910.5 / 942.5 / 976.1  65.7
ungated     154     951.2 / 964.5 / 994.0  42.9
macro pins  16      844.5 / 868.1 / 902.1  57.6
==========  ======  =====================  ========

The gated skew fell from 100.5 ps (run 013) to 65.7 ps, and the endpoints to repair for hold from 5,656 to
5,330, but the cells named ``hold*`` rose from 10,150 to 10,543, and the insertion rose by about 210 ps,
since the BUFx4 delay buffers are slower per stage and the balance step makes up the rest. The flow's report at SS (``4_cts_820.summary``): WNS -10.9 ps, TNS -40.4 ps, 8
violating endpoints, 97 under 43 ps, hold +9.9 ps, 96,096 cells in 14,227.4 um2, SLVT 0.8%.

Idle power after the tree
-------------------------

``make idle-power`` on the tree's database (placement parasitics, the netlist's own workload and idle
windows, TT)::

   idle_power: group                            cells  idle dyn uW  idle leak uW  workload uW
   idle_power: clock tree ahead of the gates      445       1059.4           0.7       1060.1
   idle_power: clock tree to the macros            10        192.1           0.0        192.1
   idle_power: ungated registers                  199        171.0           0.7        183.9
   idle_power: logic                            66334          1.5         115.0       1618.9
   idle_power: gated registers                  15375          0.0          44.7       1907.2
   idle_power: clock gates                        306         19.2           0.1         90.8
   idle_power: clock tree below the gates        2884          0.0          16.4       2399.6
   idle_power: hold buffers                     10543          0.0          14.1        176.8
   idle_power: build/flow-fix/4_cts.odb, TT corner: workload 7.628 mW, idle 1.635 mW
   idle_power: idle over workload 21.44%, limit 15%

========================================  ==============  ==============
Idle, TT, standard cells                  Run 013 (tree)  Run 017 (tree)
========================================  ==============  ==============
Ratio                                     23.06%          21.44%
Ungated registers                         583             199
Idle figure of the ungated registers      (not split)     171 uW
Idle figure of the tree ahead of gates    (not split)     1,059 uW
========================================  ==============  ==============

Run 013's figure after the tree is from its own record (23.06%, taken with the check of the time, which
split no groups). The lane queue gating removed most of the ungated registers' share, as expected (run 016
estimated 159 uW from the trial tree). The tree ahead of the gates, 445 cells and 1,059 uW, is now 65% of
the idle figure and keeps the ratio above the limit. The "hold buffers" group is counted by name: 10,543
cells are named ``hold*`` after the tree, against 8,828 in the repair's RSZ-0032 line, a gap that run 012
also showed.

Global route
------------

Global route had no overflow and 1,043,378 um of wire (run 013: 985,193 um)::

   Total          3812278       1487952           39.03%             0 /  0 /  0
   route_global: before repair, worst slack -20.9 ps, hold -16.5 ps
   [INFO RSZ-0094] Found 253 endpoints with setup violations.
   route_global: worst slack 39.2 ps, tns 0.0 ps, hold -16.5 ps

The 253 endpoints were those under the 45 ps margin. Hold is not repaired at this stage, as in run 013;
the closure ECO stage repairs it on the extracted routed database. 96,138 cells. The repair did not reach
the 45 ps margin everywhere (39.2 ps), so the 850 MHz period would start about 4 ps short at this stage.

Port buffer names
-----------------

The gate-level netlist written from the tree's database failed to build for the idle-power check::

   %Error-ASSIGNIN: build/power/4_cts/tsu_gate.v:366151:8: Assigning to input/const variable: 'arr_rd_addr'

Placement had moved each buffered port onto a new net and left its old net, which kept the port's name, on
the buffer's output, so the written Verilog drove an input port from inside. Commit e61ec13 keeps the
port on a net of its own name. The databases of this run were made before that fix: the idle check read
a copy of ``4_cts.odb`` whose 465 affected nets were renamed by a scratch script (names only, no change to
cells, wires or timing). The next rebuild takes the fix from placement on.

Not run
-------

Detailed route, the closure ECO stage, the final views and sign-off were not run on this database. The
mutant, coverage and bench figures of the RTL come from CI and the bench runs, not from this run.
