Idle power by group, and trees that toggle less in idle
=======================================================

Run 013 read an idle-power ratio of 24.76% (TT, standard cells) against the specification's 15%. This
record breaks that figure down by group of cells, and compares clock trees built from run 013's placement
and from a placement of a netlist with flatter gating, judged before timing repair. It decided the tree
stage of commit 99bb62d and the two RTL changes after freeze described in the plan (RTL freeze, changes
after freeze).

Idle power by group
-------------------

``scripts/idle_power.py`` now sums ``sta::instance_power`` over groups of cells for both windows. The
groups follow the clock tree's topology: every buffer reached from a clock port without passing a clock
gate is ahead of the gates, a register whose clock net is on that part of the tree is ungated. Run on the
routed database of run 013 (``6_final.odb``) with the netlist's own workload and idle windows::

   idle_power: group                            cells  idle dyn uW  idle leak uW  workload uW
   idle_power: clock tree ahead of the gates      193       1148.5           0.6       1149.1
   idle_power: ungated registers                  583        569.4           1.8        589.5
   idle_power: clock tree to the macros            10        192.9           0.0        193.0
   idle_power: logic                            62737          7.7          97.7       1516.5
   idle_power: gated registers                  15137          0.0          45.6       1967.9
   idle_power: clock tree below the gates        2618          0.0          15.9       3153.5
   idle_power: hold buffers                     10150          0.0          13.7        219.1
   idle_power: clock gates                        282         12.4           0.1         85.2
   idle_power: build/run013/6_final.odb, TT corner: workload 8.873 mW, idle 2.106 mW
   idle_power: idle over workload 23.74%, limit 15%

This reading is 23.74%, not the 24.76% of run 013's own check, because the check's extraction had not
reached the timer: ``extract_parasitics`` leaves the timer without the wires (run 014), so that check
counted pin loads alone (1.840 mW idle, 7.430 mW workload). ``scripts/window_power.tcl`` now writes the
extraction as SPEF and reads it back, as the routed timing report does.

Every gate was closed in the idle window, so the gated registers and the tree below the gates drew only
leakage. The idle figure is the tree ahead of the gates (55%), the ungated registers (27%), the macros'
clock buffers (9%), and leakage. The ungated registers were mostly the lane queues' heads and ordering
flags in ``u_xbar_wr`` and ``u_xbar_rd``, which loaded in every cycle; the plan's changes after freeze
give them load enables, and synthesis then gates 384 of the 538 ungated flops. The tree ahead of the gates
held 70 BUFx12 delay buffers of the tree builder in the trunk, and 41 balance buffers in front of gates.

Trees judged before repair
--------------------------

Each tree was built by ``flow/cts.tcl`` in a scratch folder (stopped after ``4_1_tree.odb``, four
threads), and judged by the tree's always-on power: the buffers ahead of the gates, the gates' clock pins
and the ungated registers, from ``sta::instance_power`` at TT with the placement's parasitics, clocks
propagated and no data activity. This figure leaves out the macros' clock buffers and leakage and is for
comparing trees only. Insertion is the latest register group's mean at SS before balancing.

.. list-table::
   :header-rows: 1

   * - Tree
     - Placement
     - Insertion
     - Balance buffers
     - Ahead of gates
     - Always-on power
   * - Run 013 as built (builder's delay buffers, balance in front of gates)
     - run 013
     - 733 ps
     - 437
     - 203 buffers, 1,344 uW
     - 2,277 uW
   * - ``-no_insertion_delay``, balance after gates
     - run 013
     - 634 ps
     - 565
     - 269 buffers, 1,260 uW
     - 2,127 uW
   * - Builder's delay buffers removed, balance after gates
     - run 013
     - 726 ps
     - 1,028
     - 107 buffers, 916 uW
     - 1,764 uW
   * - Inferred gates on the root clock, builder's delay buffers removed
     - flatter gating
     - 492 ps
     - 960
     - 172 buffers, 1,524 uW
     - 2,361 uW
   * - Inferred gates on the root clock, builder's delay buffers kept
     - flatter gating
     - 512 ps
     - 428
     - 261 buffers, 2,055 uW
     - 2,894 uW

The flatter gating hung each of the 237 gates inferred below a unit's gate on that unit's own clock, with
the two enables ANDed, in the floorplan stage. It cut the deepest branch by 234 ps, but the trunk must then
reach all 282 gates, and it toggles in idle. With ``-no_insertion_delay`` the ungated registers hang on the
trunk's own leaves and the balancing put a chain in front of each leaf, 237 ps to 700 ps apart after six
rounds (ungated skew 464 ps). Removing the builder's delay buffers and balancing after the gates left one
shared chain ahead of the ungated registers' tree and cut the always-on power by 513 uW, at the cost of
1,028 balance buffers below the gates. That tree went into commit 99bb62d, and was taken out again once
the rebuild's tree was timed (below).

Its groups at SS before repair (``flow/clock_report.tcl``):

==========  ======  ====================  ========
Group       Sinks   Min / mean / max ps   Skew ps
==========  ======  ====================  ========
gated       15,090  642.9 / 719.9 / 767.3 124.4
ungated     538     676.8 / 762.6 / 789.3 112.5
macro pins  16      623.2 / 656.1 / 678.7 55.5
==========  ======  ====================  ========

The ungated group ends 43 ps later than the gated mean, since its shared chain steps by 25 ps and the tree
is repaired after the chain. This is watched in the rebuild, because the port registers must lie within
61 ps of the mean.

The clock gates' enable checks
------------------------------

The rebuild (run 017, commit 99bb62d with the RTL changes after freeze) built that tree on its own
placement. Before repair it read ``cts: before repair, worst slack -534.5 ps, hold -134.6 ps``, and every
worst endpoint was a clock gate's enable::

   Startpoint: u_xbar_wr.entry_valid[8]_reg ... 837.6 ^ u_xbar_wr.entry_valid[8]_reg/CLK
   Endpoint: _143784_ (rising clock gating-check end-point clocked by clk_core)
      1913.1 v _143784_/ENA (ICGx1_ASAP7_75t_R)
      1475.1 ^ _143784_/CLK ... -61.5 library setup time ... 1378.6 data required time
      -534.5 slack (VIOLATED)

A gate's enable comes from registers on the same late tree, so the gate must be clocked about as late as
its own registers. With the delay after the gates, the gates were clocked at about 250 ps and the registers
at 840. The lane queue gates of the first RTL change also took this cycle's pop as enable, which made their
paths longer still; the RTL now loads those registers while their queue is busy. The balancing went back in
front of the gates, and the builder's delay buffers were kept but set to a smaller cell. Three trees of
that kind on the rebuild's placement, judged as above (balance buffers in BUFx4):

.. list-table::
   :header-rows: 1

   * - Builder's delay buffers
     - Insertion
     - Balance buffers
     - Ahead of gates
     - Always-on power
   * - BUFx12, as built
     - 779 ps
     - 460
     - 287 buffers, 1,512 uW
     - 2,129 uW
   * - BUFx4
     - 892 ps
     - 639
     - 362 buffers, 1,339 uW
     - 1,954 uW
   * - BUFx2
     - 886 ps
     - 785
     - 465 buffers, 1,480 uW
     - 2,095 uW

The BUFx4 tree's buffers ahead of the gates split into 64 trunk buffers (639 uW), 94 delay buffers (260 uW),
189 balance buffers (426 uW) and 15 load buffers (15 uW). The ungated registers fell from 513 uW to 159 uW
with the RTL change. BUFx4 is kept (``CTS_DELAY_BUF``). Scaled by run 013's ratio between this figure and
the measured one, the tree ahead of the gates still draws about 1,140 uW in idle, so the idle ratio is
expected near 20%, not 15%. Meeting it needs the gates clocked early, which needs enables that are
registered a cycle ahead, or far cheaper delay than a buffer chain.

Not run
-------

The idle ratio itself was not measured on these trial trees, which had no repair. The scratch trees were
not kept. The rebuild (run 017) measures the ratio after the tree.
