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
1,028 balance buffers below the gates. That tree is kept (commit 99bb62d, ``CTS_KEEP_DELAY_BUFFERS = 0``).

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

Not run
-------

The idle ratio itself was not measured on these trees, which had neither the RTL changes nor repair. The
scratch trees were not kept. The rebuild (run 017) measures the ratio after the tree and on the routed
database.
