Idle power by tree branch, lane sleep judged after the tree, and a rebuild from a clean clone
=============================================================================================

Run 027 left the idle-power ratio at 23.00% (base) and 22.91% (850 MHz) against the specification's 15%,
and named enables registered a cycle ahead as the next step. This run splits the always-on part of the
clock tree by the sinks that each buffer serves, which shows that step to be the wrong one, and judges the
change that the split points to (array lanes that sleep) after the tree. It also rebuilds run 027's base
database from a clean clone up to global route, and looks at the markers that the corner step's own check
still reports. Nothing here changes the routed databases of run 027 or the state of main's sign-off.

The always-on tree by sink class
--------------------------------

``scripts/tree_power.tcl`` walks the ``clk_core`` tree from the port to the first clock gate, register or
macro pin on each branch, and sums each buffer's power in the VCD window, counted to the class of the sinks
below it. It ran on run 027's routed base database (``6_final.odb``) at TT, with the SPEF and the idle window
that ``make own-checks`` wrote (``build/power/6_final``). The classes are the unit gates (the eleven gates of
the plan), the lane queues of the crossbars (their 56 inferred gates and 87 ungated registers), the macros'
clock pins and the rest (command logic, reset synchronizers, row end and error flags)::

   tree_power: buffers for lane queues                               209    588.6 uW
   tree_power: buffers for lane queues + macros                       35    114.5 uW
   tree_power: buffers for lane queues + macros + other               27     72.1 uW
   tree_power: buffers for lane queues + macros + other + unit gates    5     26.1 uW
   tree_power: buffers for lane queues + macros + unit gates          14     52.8 uW
   tree_power: buffers for lane queues + other                         5     63.9 uW
   tree_power: buffers for macros                                     10    192.6 uW
   tree_power: buffers for no sink (tree load cells)                  16     18.3 uW
   tree_power: buffers for other                                      29    187.0 uW
   tree_power: buffers for other + unit gates                          7     19.8 uW
   tree_power: buffers for unit gates                                 96    217.5 uW
   tree_power: sinks of lane queues                                  144    108.7 uW
   tree_power: sinks of macros                                        16      0.0 uW
   tree_power: sinks of other                                         67     69.6 uW
   tree_power: sinks of unit gates                                    11      3.1 uW
   tree_power: always-on clk_core tree and its sinks 1734.6 uW

That is 1,735 uW of the 1,960 uW idle figure. The workload window gives the same tree figure (1,766 uW),
since the tree toggles every cycle in both. The unit gates, which run 027 meant to clock early with enables
registered a cycle ahead, have 221 uW of their own. Had that and every buffer that they share gone (320
uW in all), the ratio would still be 19.2% (1,640 of 8,524 uW). The lane queues have 697 uW of their own and share another 330 uW. Their inferred gates take
their enables from ``arr_*_valid`` within the cycle, since a lane takes an access in any cycle (the
interface specification, section Array lanes and ring buffers: ready was low only while the queue was
full), so those gates and the 87 registers beside them had to be clocked at the registers' time, with the
balancing delay in front of them.

Lane sleep, judged after the tree
---------------------------------

A lane that takes an access in any cycle needs its clock in every cycle. The change therefore starts in the
interface specification (section Array lanes and ring buffers): a lane falls asleep at its 16th quiet edge
in a row, with its ready low from that edge on and its clock stopped, and wakes at the first edge at which
its valid is high, with ready high one edge later and the transfer one edge after that. The array must not
wait for ready before it raises valid. In the RTL each of the eight lanes has a gate of its own
(``u_wr_lane[*].u_gate``, ``u_rd_lane[*].u_gate``) whose enable comes straight from one awake register on
the ungated clock, and every queue, head, pointer, ordering and ready register moves behind it. Because
the enable is a register's output, the tree stage feeds these gates from the start of the tree and puts
their balancing delay after them (``CTS_EARLY_GATES``), where it stops with the lane. The reset term of the
lane gates' enables is not timed for setup: the reset sets every awake flag, so the enable is already high
when the reset releases, which the RTL asserts at every release (seen to fail with the awake flag of the
write lanes reset to 0: ``tsu.sv:396: Assertion failed`` in the ``apb`` run).

The testbench predicts each lane's ready from the ports and checks it at every edge, with transfers offered
0, 2, 15, 16 and 17 edges after a wake, reads around the 16th edge after a return, offers after a core
reset, and every lane asleep at the start of the idle window. On the RTL before the change every run fails
at its first sleep (``write lane 0: ready high, but the lane fell asleep at cycle 42, its 16th quiet
edge``). On the changed RTL:

.. list-table::
   :header-rows: 1

   * - Check
     - Before (run 027, main)
     - Lane sleep
   * - ``signoff run --only lock,design,bench``
     - 3 passed
     - 3 passed (bench 14 of 14 items)
   * - Workload figures (``stream_issue_permille``, ``cmd_to_addr_cycles``, ``ring_grant_permille``, ``tile_gap_cycles``)
     - 1000, 7, 1000, 149
     - 1000, 7, 1000, 149
   * - ``make fourstate``, ``make clock-stop``
     - pass (11 gates)
     - pass (19 gates)
   * - Mutants, all modules and control logic
     - 25 of 30, 14 of 20
     - 25 of 30 (same five survivors), 15 of 20
   * - Line and branch coverage
     - passes
     - passes
   * - Cells and area after synthesis
     - 82,356, 15,762.5 um2
     - 82,266, 15,776.7 um2
   * - Flops and clock gates clocked straight by ``clk_core``
     - 154, 68
     - 82, 20

The flow ran from synthesis to the tree on the branch (``make build/flow/4_cts.odb FLOW_THREADS=8`` in a
clone of it at commit 185d89e, with its own build folder, and again from the tree at commit a2cc5e7 for the
second balance pass), and ``make idle-power SIGNOFF_DB=build/flow/4_cts.odb`` measured
the ratio after the tree with the placement's parasitics, as run 019 did for the design of run 027::

   cts: early gate u_wr_lane\[0\].u_gate.u_icg fed from clknet_0_clk_core at 121.1 ps
   cts: balance round 0, u_wr_lane\[0\].u_gate.u_icg/CLK 359.6 ps early, 14 buffers after the gate
   cts: clk_core, 585 balance buffers, group means 783.3 to 808.1 ps over 314 groups
   idle_power: clock tree ahead of the gates      106        314.4           0.3        314.6
   idle_power: build/flow/4_cts.odb, TT corner: workload 7.174 mW, idle 0.801 mW
   idle_power: idle over workload 11.16%, limit 15%

.. list-table::
   :header-rows: 1

   * - After the tree, TT, placement parasitics
     - Run 019 (design of run 027)
     - Lane sleep, first tree
     - Second balance pass
     - Lane gates fed later
   * - Idle over workload
     - 21.44% (1.635 of 7.628 mW)
     - 11.16% (0.801 of 7.174 mW)
     - 11.47% (0.848 of 7.393 mW)
     - 14.50% (1.071 of 7.384 mW)
   * - Tree ahead of the gates
     - 445 cells, 1,059 uW
     - 106 cells, 314 uW
     - 131 cells, 362 uW
     - 244 cells, 576 uW
   * - Ungated registers (with the clock gates' own cells, idle)
     - 199, 171 uW
     - 127, 97 uW
     - 127, 96 uW
     - 127, 97 uW
   * - Balance buffers, ``clk_core``
     - 823
     - 585
     - 585 + 221
     - 643 + 129
   * - Group means at SS, gated and ungated (``4_cts_clock_SS.rpt``)
     - 942.5 ps, 964.5 ps
     - 773.8 ps, 866.9 ps
     - 840.7 ps, 866.9 ps
     - 1,059.5 ps, 1,064.5 ps
   * - Before repair, setup and hold (``cts:`` lines)
     - -212.5 ps, -97.8 ps
     - -246.8 ps, -169.5 ps
     - -198.5 ps, -125.9 ps
     - -190.8 ps, -127.6 ps
   * - After repair, 820 MHz report: setup, TNS, hold, violating endpoints
     - -10.9 ps, -40.4 ps, +9.9 ps, 8
     - -35.5 ps, -413.7 ps, -16.3 ps, 24
     - -49.2 ps, -1,281.2 ps, +9.2 ps, 45
     - +6.1 ps, 0, -70.4 ps, 0
   * - Cells after the tree
     - 96,096
     - 94,910
     - 94,884
     - 98,363

The tree itself needs work before a rebuild. The first tree left the 82 ungated registers at 866.9 ps
against 773.8 ps for the gated ones (``4_cts_clock_SS.rpt``). Their group stood at 789.6 ps when the
groups were balanced and at 869.2 ps after the macro step, which feeds the macros' buffers from nets of the
ungated tree, and with the lane gates on the root those registers share few nets. Port paths into them and into the lanes then
took hold buffers that cost setup, and the worst endpoints after repair were read lane 2's ordering flags
behind ``arr_rd_addr`` (-35.5 ps, five hold buffers on the input). A second balance pass after the macro
step was tried next. It added 221 buffers and brought the gated groups to 840.7 ps, and hold after repair
to +9.2 ps, but setup came out worse (-49.2 ps, 45 endpoints). The worst paths are still the read lanes'
ordering flags, 6 levels of logic behind ``arr_rd_valid`` with two hold buffers on the input itself::

   487.8 1347.0 ^ input external delay
    27.9 1374.8 ^ arr_rd_valid[2] (in)
    39.5 1414.4 ^ hold13294/Y (BUFx2_ASAP7_75t_L)
    42.0 1456.4 ^ port_buffer_123/Y (BUFx2_ASAP7_75t_L)
    44.5 1500.9 ^ hold13295/Y (BUFx2_ASAP7_75t_L)
   ...
         1934.8   data arrival time
         -49.2    slack (VIOLATED)

Those hold buffers serve the short path from the same input to the lane's awake register, which is on the
ungated tree and still 26 ps after the gated groups, while the port budget counts from the mean arrival.
The tree therefore has to bring the ungated group to the mean, or the awake registers' inputs have to be
repaired on their own branch, before the change is worth a rebuild. The idle ratio hardly moves with the
second pass (11.16% and 11.47%), and after the route run 027's design read 1.6 points above its figure
after the tree (23.00% against 21.44%). A tree like the second should therefore leave the routed ratio
well under 15%, but that has not been measured.

The lanes' clocks shared only the root's 121 ps with the rest of the tree, so the on-chip variation derates
(5% each way) bear on most of the insertion delay of any path between a lane and another part of the
block. A third tree (commit 06ee627) therefore fed each lane gate from the latest always-on net whose edge
reaches the gate by 600 ps (``CTS_EARLY_TAP_PS``) and kept nets that fed lane gates alone out of the
choice::

   cts: early gate u_rd_lane\[2\].u_gate.u_icg fed from delaynet_226_clk_core at 549.9 ps
   cts: clk_core, latest register group mean 1063.5 ps before balancing
   cts: clk_core, 129 balance buffers, group means 1041.6 to 1067.1 ps over 314 groups
   cts: worst slack -2.7 ps, tns -3.5 ps, hold -70.4 ps
   idle_power: idle over workload 14.50%, limit 15%

Setup was met at 820 MHz after repair (+6.1 ps, no endpoint below zero), and the ungated registers came
within 5 ps of the gated ones, but two faults showed. The taps it found were nets of the builder's
``BUFx4`` delay chains in front of unit gates, and the lane gates' wires slowed those chains. The first pass
therefore balanced to 963.6 ps (808.1 ps on the first tree) and the second, after the macros, to 1,067.1 ps
(872.5 ps), which put 576 uW of tree ahead of the gates.
And the macros, fed before that pass, stood 190 ps ahead of the registers (870.9 ps), so their read data
missed hold at the ring data registers by 70.4 ps, which hold repair could not mend within its buffer limit.
Three changes follow for the next tree, none of them tried yet: feed the lane gates from strong trunk nets
(or a tap buffer of their own) rather than from delay chains, feed the macros again after the second
balance pass, and keep the awake registers' hold repair off the lane inputs' setup paths.

The branch ``idle-lanes`` (head 2c18a23) holds the change: the interface specification, the RTL, the testbench, the tree
stage, the constraints and the plan. Main keeps run 027's design, so that its databases, views and release
stay what they are until the change has been routed and signed off.

A rebuild from a clean clone
----------------------------

A clean clone of commit b344c45, with an empty build folder, ran ``make build/flow/3_2_scan.odb
FLOW_THREADS=8`` and then ``make build/flow/5_1_groute.odb FLOW_THREADS=12``, the thread counts that the
logs of run 027's base database show for those stages (``Using N thread(s)`` in ``build/flow/logs``).
Other work shared the machine. Every database and stamp up to the tree's repair came out identical to the
bytes of the ones that run 027 routed (SHA-256 of each file):

.. list-table::
   :header-rows: 1

   * - File
     - Clean clone against run 027's build
     - Written (UTC)
   * - ``1_synth.v``
     - identical
     - 12:57
   * - ``2_floorplan.odb``
     - identical
     - 12:59
   * - ``3_1_global_place.odb``, ``3_2_scan.odb``
     - identical
     - 13:18
   * - ``3_place.odb``
     - identical
     - 13:23
   * - ``4_1_tree.odb``
     - identical
     - 13:36
   * - ``4_cts.odb``
     - identical
     - 14:00
   * - ``5_1_groute.odb``
     - bytes differ, content equal
     - 14:14

The global route's database differs in its bytes, but its log is the same line for line (``route_global:
worst slack 44.6 ps, tns 0.0 ps, hold -17.7 ps`` in both), and so are the route guides that it writes
(``5_1_route.guide``, 1,075,684 guides) and a DEF written from each database. The difference was not
traced further. Since the detailed route's stamp hashes that database, a clean ``make signoff`` routes again
from here, and whether the 4 h 24 min detailed route of run 027's build (``5_2_droute.log``, 12 threads)
repeats exactly was not tried. From an empty folder to global route took 80 minutes.

Markers of the corner step's own check
--------------------------------------

Run 027's corner step left 8 corner markers (5 between two nets and 3 on one net), 720 end-of-line
keep-out, 92 end-of-line spacing, 178 spacing and 25 width markers in its own check, while sign-off's routing
check and the deck report none. ``scripts/marker_edges.py`` counts the markers whose box touches a line of
the router's 570 nm GCell grid (``GCELLGRID ... STEP 570`` in the database), in the step's first check and
in the last check of each tile::

   first check   Corner Spacing: 546 markers, 123 on a GCell edge (23%)
   last check    Corner Spacing: 8 markers, 8 on a GCell edge (100%)
   last check    Lef58EolKeepOut: 720 markers, 9 on a GCell edge (1%)
   last check    Lef58SpacingEndOfLine: 92 markers, 0 on a GCell edge (0%)
   last check    Metal Spacing: 178 markers, 1 on a GCell edge (1%)
   last check    Min Width: 25 markers, 2 on a GCell edge (8%)

Every corner marker that the step could not clear lies on a GCell edge, against a quarter of those it
found, which fits the false markers at the checker's tile edges that sign-off's routing check leaves out
(``signoff help layout``). The other kinds are not on the grid. A bare ``drt::check_drc`` on an 8 um box
centred on 16 of these markers, with the whole design kept and the fill in place, found each of them again,
and so did the same check on a design read back from a DEF of ``6_final.odb`` with the platform's LEFs
(20 markers in the box at 181.971, 31.950 um either way). So they do not come from the step's tiles. Why
sign-off's check does not report them was not examined further: its checks are not reviewed here.
