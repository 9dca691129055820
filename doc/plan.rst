TSU implementation plan
=======================

The TSU is the tile scheduler of an edge camera NPU. It holds a fused group of up to ``SLOTS`` layer
slots and, for each tile command, walks the group from the last layer to the first to find every layer's
input window, streams one address sequence per slot to the feature-map memory controller, and moves MAC
array data through one ring buffer per slot while it saves and restores the halos that neighbouring tiles
share. It is built as one flat block, ``tsu``, in ASAP7. The base revision closes at 820 MHz and a timing
ECO on the routed database raises it to 850 MHz. Ports, registers and behaviour are specified in
*TSU interface specification*. This document gives the structure, the clocking and the floorplan, and
derives the main sizes and margins.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Function
   * - ``tsu``
     - both
     - Top level, wiring only
   * - ``tsu_apb``
     - ``pclk``
     - APB slave and the request side of the crossing into ``clk_core``
   * - ``tsu_regs``
     - ``clk_core``, gated
     - Descriptor table, control and status registers, acknowledge side of the crossing
   * - ``tsu_cmd``
     - ``clk_core``
     - Command intake, tiles in flight, done status
   * - ``tsu_extent``
     - ``clk_core``, gated
     - Extent walk, ring geometry, start addresses and loop increments
   * - ``tsu_agen``
     - ``clk_core``, one gate each
     - Address generator, one per slot
   * - ``tsu_xbar_wr``
     - ``clk_core``, gated behind ungated lane queues
     - Lane writes and restores to the ring buffer write ports
   * - ``tsu_xbar_rd``
     - ``clk_core``, gated behind ungated lane queues
     - Lane reads from the ring buffer read ports, ordering holds, in-order return
   * - ``tsu_overlap``
     - ``clk_core``, gated
     - Row tracking, halo saves and restores through the overlap caches
   * - ``tsu_sync``, ``tsu_reset_sync``, ``tsu_clock_gate``, ``tsu_ring_ram``, ``tsu_cache_ram``
     -
     - Wrappers of synchronizers, clock gates and SRAM macros

The RTL is parameterized by ``SLOTS``. The ring buffers, generators and address streams follow it, and
the four lanes and four caches do not.

Slot count
~~~~~~~~~~

The first synthesis came out well above the planned 51,000 instances at every slot count that the
specification accepts, so ``SLOTS`` is 6, the nearest. Synthesis gates the clock of every group of
four or more enabled flops without reset, which removes their hold multiplexers.

.. list-table::
   :header-rows: 1

   * - ``SLOTS``
     - Cells, no gate inference
     - Cells, with gate inference
   * - 6
     - 108,956
     - 77,343
   * - 8
     - 132,130
     -
   * - 10
     - 158,044
     -

The counts include the buffers that ABC inserts, which the floorplan stage removes. After placement and
repair the design has 76,367 cells (run 011 in ``runs/``).

Pipeline
--------

The extent walk is the one loop that cannot be pipelined. Each step selects the previous slot's
coordinate shifted by the stride, adds the precomputed kernel span and padding in a carry-save stage and
one 16-bit adder, and clamps the result to the input size. The next slot's descriptor fields are fetched
one cycle ahead, so the loop holds only these operations. Ring geometry is derived in a second stage
behind the loop. A multiplier section one slot behind the walk forms each slot's start address and its
four loop-wrap increments in three pipelined cycles.

The latency from an accepted command to the first address is one cycle of intake, one walk step per
active slot, and at most seven cycles through the second stage, the multipliers and the generator's
output buffer. At six slots that is at most 14 cycles, the specification's bound of ``SLOTS + 8``.

Each generator adds one of four increments to its 32-bit address each cycle. The loop counters that
choose the increment are computed a cycle ahead, so a loop wrap costs no cycle. A two-entry output buffer
keeps ``as_ready`` away from the generator's state.

A lane access is captured by the lane queue, arbitrated at the ring buffer, registered at the macro's
pins in the pin channel, read by the macro, registered right after it, and returned through a registered
read multiplexer. The minimum read latency is 5 cycles.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``, ``capture``
   * - ``clk_core``
     - 1219.5 ps (820 MHz), 1176.5 ps (850 MHz) after the ECO
     - 10 ns
   * - ``pclk``
     - 5 ns, asynchronous to ``clk_core``
     - 10 ns

Setup uncertainty is 35 ps and hold uncertainty 8 ps in every mode. Cells and nets are derated by 5%
early and late, and the two macros, which have only a typical timing view, by 10%. Setup is judged at SS
and hold at SS and FF.

The one crossing between the clocks is the APB request and acknowledge handshake. The request and
acknowledge levels and the core's synchronized reset pass through two-flop synchronizers, and the
address, data and read data are held stable while they are sampled. The crossing paths are bounded to
1150 ps, just under one ``clk_core`` period at 850 MHz, with ``set_max_delay -ignore_clock_latency``, and
their hold checks are removed because the handshake keeps the data stable.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A core reset must clear the APB request that may be in flight. The core's synchronized reset reaches
``pclk`` within three ``pclk`` edges, the request falls at the next edge, and the falling request must be
at the core's synchronizer before the core leaves reset. That takes four ``pclk`` periods, and six give
margin for the asynchronous sampling at both ends. Inside the core, the reset synchronizer, the clock
gate latch and two clocked edges need five ``clk_core`` periods, and eight are specified. The core reset
is therefore 30 ns at the functional clocks, where the ``pclk`` term dominates.

A ``pclk`` reset needs its synchronizer and two edges, which four ``pclk`` periods cover. It must also
outlast the acknowledge of a request that it abandons. Once the request has reached the core, the
acknowledge takes up to five ``clk_core`` periods through the core's synchronizer and register block, and
two ``pclk`` periods through the ``pclk`` synchronizer. If it arrives after the APB side's first look
following the reset, the handshake runs one access out of step, and the next read returns the previous
access's data. The minimum is therefore 5 ``clk_core`` periods plus 2 ``pclk`` periods, or four ``pclk``
periods, whichever is longer: 20 ns at the functional clocks and 70 ns in scan modes, where both clocks
are 100 MHz.

Port budgets
~~~~~~~~~~~~

External delays are shares of the period, counted from the mean clock arrival at the registers. Every
input goes straight to a register and every output comes from one, so the internal share is a single
buffered wire.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside share
     - 820 MHz outside / inside (ps)
     - 850 MHz outside / inside (ps)
   * - ``arr_*``
     - 40%
     - 487.8 / 731.7
     - 470.6 / 705.9
   * - ``cmd_*``, ``done_*``
     - 45%
     - 548.8 / 670.7
     - 529.4 / 647.1
   * - ``as_*``
     - 50%
     - 609.8 / 609.8
     - 588.3 / 588.3
   * - ``apb_*``
     - 50% of 5 ns
     - 2500 / 2500
     - 2500 / 2500

Every port but the two clocks has a buffer of its own beside its pin (``BUFx2``), added at placement where
the port does not already meet exactly one buffer or inverter. Sign-off asks for a buffer at each port
that switches, and the scan ports only meet their chains after global placement.

Setup and hold margins
~~~~~~~~~~~~~~~~~~~~~~

The 850 MHz revision may touch at most 4% of the base revision's instances, and a swap from LVT to SLVT
gains only about 5 ps at SS, so the base revision must leave few endpoints that the raised clock breaks.
The 850 MHz period is 43.0 ps shorter than the 820 MHz one. Placement, the tree stage and global route
therefore repair setup at 820 MHz with a margin of 45 ps, which aims every endpoint at zero slack or better
at 850 MHz. With the earlier 20 ps margin, the placement of run 013 left 122 endpoints under 43 ps at
820 MHz, 35 of them failing at 850 MHz, and the routed database 104. The repair may use SLVT within the
specification's 32% cap; run 013 used 0.72%.

Hold is repaired after the tree at SS and FF with a 10 ps margin on the placement estimate. What the
extracted routed database still misses is repaired by the closure ECO stage, which times it as sign-off
does (``flow/routed_timing.tcl``).

Clock gating and the clock tree
-------------------------------

The idle-power limit puts a clock gate near the root for each generator, the write and read crossbars,
the overlap controller, the extent engine and the descriptor table. Each gate's enable is ORed with the
domain's reset, so gated units see the reset edges, and its test enable is ``scan_en``. The command
logic, the lane queues' valid and ready registers, the reset synchronizers and the macro clock pins stay
on the ungated clock. The lane queues wake the crossbars, so an array access that arrives while no tile
is active is not lost.

The gated branches carry one or two gate delays more than the ungated ones, and the tree must balance the
groups. Every part of the tree ahead of the gates toggles while the block is idle. On the routed database
of run 013 the idle figure of 2,106 uW (TT, standard cells) was 1,149 uW of tree ahead of the gates, 571 uW
of ungated registers with their clock pins, 193 uW of the macros' clock buffers and about 175 uW of
leakage, against 8,873 uW in the sustained workload (23.7%). The ungated registers were mostly the lane
queues, which the RTL now gates (RTL freeze, changes after freeze).

The balancing delay cannot move after the gates. A gate's enable comes from registers on the same late
tree, so a gate must be clocked about as late as its own registers: with the delay after the gates, their
enable checks failed by up to 534 ps (run 016). The tree builder matches the gates' branches with chains of
delay buffers in the trunk, which the stage keeps but sets to ``BUFx4`` (``CTS_DELAY_BUF``) in place of the
builder's ``BUFx12``, and then balances the groups itself. It splits each clock's tree into balance points:
every clock gate, the root buffer of each register tree that the builder hangs beside a net's clock gates,
and each buffer that drives ungated registers. A point's group is the registers that it reaches without
passing another point. Each group's mean arrival is compared with the latest group's, and buffers of about
25 ps go in front of a point while every group below it is early. A point waits until its parent has taken
what it can, so that shared delay goes as near the root as possible. Clock wires are estimated on M5, the
trunk uses a non-default rule, and leaf clusters are at most 25 um across, since 36 register clock pins of
run 013 had more than 60 ps of slew at TT behind 40 um clusters.

Trial trees were judged by their always-on power (buffers ahead of the gates, gate clock pins and ungated
registers, at TT with the default activity, run 016). Hanging every inferred gate straight on the root
clock, with its enable ANDed with the unit's, cuts the deepest branch from 726 ps to 492 ps, but the trunk
must then reach all 282 gates, and the figure rose from 2,277 uW to 2,361 uW. On the rebuild's placement,
the builder's delay buffers in ``BUFx12``, ``BUFx4`` and ``BUFx2`` gave 2,129, 1,954 and 2,095 uW. The tree
ahead of the gates still draws about 1,140 uW in idle, so the idle ratio is expected near 20%.

The always-on tree of run 027's routed base database, split by the sinks below each buffer (run 028),
shows where the rest goes. Of its 1,735 uW in idle, the array lane queues have 697 uW of their own and share
another 330 uW, the macros' clock buffers take 193 uW, the command logic 257 uW and the unit gates only
221 uW. A lane takes an access in any cycle, so the gates of its queue registers take their enables from
``arr_*_valid`` within the cycle and must be clocked with the registers, behind the full balancing delay.
Clocking the unit gates early would therefore leave the ratio near 20%. Meeting 15% needs lanes that can
sleep: a lane that has been quiet for 16 edges lowers its ready and stops its clock, and wakes on valid with
ready one edge later. Its gate's enable is then a register's output, so the gate can be fed from the root
with the delay after it. This changes the interface, and it is not part of the design: its branch was not
landed, and run 029's record describes it. After the tree it gave 11.16% to 14.50% on three trees, against 21.44% for
the present design at the same stage, but none of them met both setup and hold after repair (run 028). A
lane's branch below its gate is about 380 ps deep, so the gate is fed near 425 ps, through a tap buffer of
its own that keeps its wire off the tree, and the macros' clock buffers stand at their feeds for the same
reason. That tree met hold and missed setup by 5.4 ps after repair, at 11.67%, and routed at 12.95% (run 029).

The macro clock pins are taken off the clock net before clock tree synthesis, so that the tree builder
does not give the macros a tree of their own. Afterwards each macro gets a clock buffer beside its pins,
fed from the ungated tree so that the edge reaches the macro's pins within 60 ps below a target 40 ps
ahead of the registers' tenth percentile. The buffer's own delay depends on its input slew and its load,
so each macro is fed again from an earlier or later net of the tree for up to four rounds, and keeps the
feed that came nearest the middle of that window. The macros are then clocked just ahead of most registers, so their 50 ps of hold at every corner is met by
the registers' own clock-to-output, while their 218 ps read delay still reaches the registers in the
same cycle.

The insertion delay, skew and sink count of each group are reported by ``flow/clock_report.tcl`` at SS
and FF, after the tree and on the routed database. After the tree (run 012) the figures at SS are:

.. list-table::
   :header-rows: 1

   * - Clock, group
     - Sinks
     - Insertion (ps), min / mean / max
     - Skew (ps)
   * - ``clk_core``, gated
     - 15,090
     - 689 / 724 / 776
     - 87
   * - ``clk_core``, ungated
     - 538
     - 704 / 733 / 758
     - 54
   * - ``clk_core``, macro pins
     - 16
     - 673 / 724 / 767
     - 95
   * - ``pclk``, gated and ungated
     - 92
     - 177 / 190 / 201
     - 24

Scan chains
-----------

The flops become the kit's scan flops at the floorplan, and ``flow/scan_chains.py`` stitches 16 chains in
``clk_core`` and one in ``pclk`` after global placement. No chain ends on a synchronizer's first stage.
Within a clock, the registers of each clock gate are kept together: the groups follow each other in
serpentine order of their centres, and the registers of a group in serpentine order of their own, before
the sequence is cut into chains of equal length. A shift link then joins two registers of one branch of the
tree. Stitched by location alone (run 012), 3,600 of the 6,503 endpoints under 10 ps of hold at SS on the
tree before repair were scan inputs, since a link between branches carries the derates of both branches'
insertion delay against a clock-to-output with no logic. Kept within a group, 24 of 2,763 were (run 013).

Flat timing
-----------

The block is flat, so the sign-off timing of ``tsu`` is its flat timing: there is no partition whose
timing view could differ from the registers it stands for, and no separate flat analysis is needed.

Floorplan
---------

The outline is fixed at RTL freeze (see below). The cell area with scan flops is 11,685.4 um2 and the
ten macros take 4,494.3 um2, so a starting utilization of 53% needs a core of 30,528 um2. At 1.2 to 1
on the site and row grid that is 191.376 um wide by 159.570 um tall (30,537.9 um2, utilization 52.98%),
inside a die of 195.696 by 163.890 um (32,072.6 um2) with eight rows of margin. The core is larger than
the plan's estimate of 154.9 by 129.1 um because the logic is, and the macro groups keep their planned
widths, so the extra width east of the caches holds logic.

The data flows from the array ports on the west edge into the ring buffers and on to the overlap caches,
so the macros are placed in that order from west to east. A 15 um west band holds the lane queues beside
the ``arr_*`` pins. The ring buffers stand in two rows of mirrored pairs, so that each pair's pins face one
shared channel that holds both buffers' write and read registers. A horizontal street of about 22 um
between the rows carries the lane buses on M2, M4 and M6 and holds the distributed read multiplexer,
because the macros block M1 to M4 and only M6 can cross them. The four caches stand east of the ring
buffers as two columns of two, the west column mirrored, around one channel that holds the overlap
controller. The generators sit in the north band under the ``as_*`` pins, and the command logic, extent
engine, descriptor table and APB bridge in the south band over their pins.

Pin order
~~~~~~~~~

The block's pin order is committed as ``flow/tsu_pin_order.csv``, and it is the file that chip integration
receives. Each port bit has one row with its edge, layer, centre along the edge, pin box in um from the
die's lower-left corner, and index along the edge. The array ports are on M4 on the west edge, lane 0 at
the north end with each lane's bits together. The address streams are on M5 on the north edge in slot
order from west to east, and the command, done, clock, reset, test and APB pins are on M5 on the south
edge. Pins stand on every fifth M4 track or every sixteenth M5 track, with six such steps between groups.

The floorplan stage places exactly the pins of the file. It stops on a port that has no row, a row that
names no port, and a box that is off its edge or off its layer's tracks. The pins are frozen for the
850 MHz revision, so ``make pin-order-check`` writes the file again from a database (``PIN_ORDER_DB``,
the final one by default) and fails on any difference. To move pins, you change the rules in
``scripts/pin_order.py`` and write the file again with its ``--plan`` mode, as the file's title says.

Power
-----

Standard cells use the M1 and M2 rails. Sparse M5 straps cross the macros' M4 supply pins, and the main
mesh is M8 horizontal and M9 vertical. Signal routing stops at M7. The rails are fed on M9 from the bump
array above the block, on a 40 um grid with VSS offset by half a pitch, each bump as a group of points
over its 16 um pad. A pad touches each M9 strap under it along 16 um, so sign-off's feed file
(``signoff/tsu_bumps.toml``, written by ``make bumps``) gives eight points 2 um apart along each such strap,
which puts every M8 crossing under the pad within 1 um of a point. With one point at the centre of each
strap, run 021's base read 3.40% on VSS; with the eight, the same database read 2.20% (VDD 2.95% and 1.51%).
The static drop limit is 3% per rail, with 3 mW per ring buffer and 2 mW per cache.

Closure ECO
-----------

Misses that remain after the detailed route are repaired on the routed database by ``flow/eco_repair.tcl``,
never by a fresh route. Its stage, ``5_3_eco.odb``, stands between the detailed route and the final views.
The routed wires are extracted with the platform's rules and sign-off's via resistances, which serve every
corner, in a session of their own (``eco/extract.tcl``), because extraction drops the router's patches from
the database it reads; in run 021 the stage extracted in its own session and wrote a database without 97%
of them. The stage times the flow constraints at SS, TT and FF in one session on that extraction.
``scripts/wire_keep.py`` then holds every net that no ECO step routed again to the detailed route's
shapes, patches included. It repairs slew, capacitance
and fanout with a 10% margin, then setup with ``SETUP_MARGIN_PS`` and hold with ``ECO_HOLD_MARGIN_PS``
(3 ps), using only resizing, threshold-voltage swaps and buffers. The hold margin is small because the
stage times sign-off's own extraction; run 013's repair at 10 ps added 1,660 buffers, most of them on
endpoints that met hold. A hold endpoint that the repair leaves gets one more buffer if it keeps 60 ps of
setup slack. The new and resized cells are legalized with every other cell locked.

A plain detailed route on the routed database reworks the whole die (run 018), so the changed nets are
routed by ``flow/eco_route.tcl`` instead. It holds every other net as special wiring with its exact shapes,
releases the held nets whose M1 or M2 wiring covers a pin of a new or moved cell, groups the changed nets
by place, and routes each group in a window of the die that holds only the cells and shapes near it. Nets
named in the markers are released and routed again, for at most ``ECO_ROUTE_ROUNDS`` rounds. The step
fails on any route, antenna or open-net marker, on a routed shape at a window's edge, and on any change to
a held net's shapes. The route's time follows the window's area, about 50 s per 1% of the die per pass on
three threads, so a repair spread over the whole die still costs as much as a full route's pass. On a copy
of run 013's database, 40 hold buffers (167 nets in five windows) routed clean in 38 min on three threads.

The router's checker keeps every spacing rule against the held wires but one: it does not apply the corner
rule (``LEF58_CORNERSPACING``, 20 nm on M2 and M3) against special wiring (run 024). The windows therefore
leave corner-to-corner markers where a routed wire's end meets a held wire's end on the next track: 448 of
the 459 router markers in run 022's final database. Step ``5_7_corner`` (``flow/corner_patch.py``, run 026)
repairs them after the last round, on the routed database, where every net is a normal net: it runs the
router's checker on 16 tiles of the die, and clears each corner marker between two nets with a patch that
extends one of the two wire ends along its track until the ends run side by side for 4 nm at the track
spacing, past every rectangle of the other net that meets the marker. The patch goes on the net that an
ECO step routed, so that the detailed route's nets keep their wires. The tiles where a patch was placed are
checked again; a patch that leaves its marker or makes a new one moves to the other net's end, and where
that fails too it is dropped and the marker stays. Markers are told apart by layer, box, kind and nets,
since markers of other kinds often share a corner marker's box (run 026 lost three corner markers that way).
On run 027's base the step cleared 538 of 543 markers and left 5, none of which sign-off's routing check
reports; that check passes on both revisions. A repair inside the windows themselves, checking each
window with its held neighbours restored as normal wires, would prevent the markers, but it changes the
closure stage and reruns it.

The stage times the nets that its repair adds or changes without their wires until it has routed them. On
run 021 it read +13.3 ps of setup at SS after its repair, and -59.9 ps once routed: two hold buffers on the
input ``arr_wr_addr[42]``, one of them placed 28 um from its driver, and the rerouted fanout net behind them
added 131 ps to the worst path. Four closure rounds therefore follow the stage, each on a fresh
extraction of the routed result before it, with the round rules of the 850 MHz ECO (``flow/eco_round.mk``).

- ``5_4_clock`` (``eco/clock.tcl``) reads each register clock pin's slew at TT. Where a tree net's wire
  alone takes the edge over 55 ps at its far registers (run 021: 67 pins over the 60 ps limit behind eight
  BUFx12 nets whose own edges were 11 to 22 ps), each group of such registers within 25 um, the tree's
  leaf cluster size, gets a ``BUFx8_ASAP7_75t_L`` at its centre on the same net.
- ``5_4_skew`` (``eco/skew.tcl``, run 026) holds the registers on port paths near the mean clock arrival,
  which sign-off requires within 5% of the period at every corner. The 850 MHz revision freezes the tree,
  so the figure is its 58.8 ps. The round swaps to SLVT the clock buffers within three stages of each port
  register more than 40 ps after the mean at SS (``SKEW_TARGET_PS``), which keeps every footprint and wire.
  Its own offsets read within 3 ps of sign-off's. On run 026 it took the latest port register from +64.0 to
  +44.5 ps with 17 swaps, and sign-off then read 47.3 ps.
- ``5_5_setup`` (``eco/swap.tcl``) repairs setup at 820 MHz with a 5 ps margin (``CLOSE_SETUP_MARGIN_PS``).
  It takes the endpoints under the margin worst first and moves the slowest cells of each path to a faster
  flavour, and it sizes a cell up one drive only where no cell of the path has a faster flavour left.
- ``5_6_hold`` (``eco/round2.tcl``) repairs hold with ``ECO_HOLD_MARGIN_PS``.

The threshold-voltage flavours of an ASAP7 cell have the same outline, pins and obstructions on every
routing and cut layer and differ only in their implant layers (all 424 pairs compared), so a swap keeps its
wires and a round routes again only the nets of added, moved and resized cells. The setup margin is small
for the same reason: the timed extraction is sign-off's, and only the rerouted nets can differ from it.
The swaps are made in the script with odb's ``swapMaster`` and not by ``repair_timing``, whose
threshold-voltage move stopped with signal 11 in ``grt::GlobalRouter::addDirtyNet`` on run 021's final
database. A cell keeps its flavour where its hold slack is under 10 ps, and the SLVT share is held under
31%, one point inside the specification's 32%.

RTL freeze
----------

The RTL is frozen at commit 6cc7517, the last change to ``rtl/``, with ``SLOTS = 6``. Synthesis of that
RTL gives 79,123 cells in 15,392.4 um2, of which 10,989.4 um2 are standard cells and 4,403.0 um2 the
macros' Liberty areas. Once the flops are scan flops and ABC's buffers are removed, the cells take
11,685.4 um2. With the macros' 4,494.3 um2 of LEF area, 53% and 1.2 to 1 give the outline above: core
191.376 x 159.570 um (30,537.9 um2) and die 195.696 x 163.890 um (32,072.6 um2). These figures come from
``make flow-place`` on that RTL (run 012 in ``runs/``). A later change to the RTL needs a reason from a
report, a review row or a failing test, and is recorded with it.

Changes after freeze
~~~~~~~~~~~~~~~~~~~~

Each change below names the report figure or the failing bench run that allowed it. The first two change
no latency, order or other behaviour that the interface specification states, and every bench test gives
the same output before and after them. The last three make the design meet rules of the specification
that bench runs showed it missing.

**Lane queue clock gating.** The idle-power ratio on the routed database of run 013 was 24.76% against the
specification's 15% (pending row ``idle-power``). Most of the ungated clock went to about 470 lane queue
registers of ``u_xbar_wr`` and ``u_xbar_rd`` that were loaded in every cycle, which the tree also had to
delay with a chain of buffers to match the gated branches. The queue heads of both crossbars, with the
read crossbar's ordering terms, now load only while their queue holds or takes an access, and the write
crossbar's ordering flags only on a push into their entry or while it holds a write. Synthesis therefore
gates their clock, and every queue is empty in idle. A first version loaded them on the pop itself, which
comes from the same cycle's arbitration, and the inferred gates' enable checks then failed on the tree
(run 017), because a gate is clocked ahead of its registers. The own lane's ordering flags are
never set and are no longer read, so synthesis removes them. Only the valid, pointer and ready registers
of the queues, the registered row ends and the slot error flags stay on the ungated clock.

.. list-table::
   :header-rows: 1

   * - Synthesized netlist
     - Frozen RTL
     - After the change
   * - Flops clocked straight by ``clk_core``, ``u_xbar_rd``
     - 120
     - 48
   * - Flops clocked straight by ``clk_core``, ``u_xbar_wr``
     - 352
     - 40
   * - Flops clocked straight by ``clk_core``, whole block
     - 538
     - 154
   * - Cells
     - 79,123
     - 78,221
   * - Area (um2, macros included)
     - 15,392.4
     - 15,292.3

**Read ordering checks one cycle ahead.** Sign-off at SS on run 013 missed setup by 20.3 ps on three
endpoints, from ``u_xbar_rd.head_word`` to ``ring_rd_addr`` (pending row ``tsu:slack``), and the same
paths miss at 850 MHz. They ran from the head of a read queue through its ordering checks (the queued
writes to its word and the restore spans of its ring) into the hold, the round-robin winner and the
winner's address. The read crossbar now checks the next head one cycle ahead and registers the result as
one match flag per queued write and one span flag per lane. The next head is the present head, the entry
behind it or the incoming read, and each is checked on its own, so that the late pop and push only select
a result. The write crossbar passes its pushes and arriving addresses (``wr_queue_push``, ``wr_in_addr``)
for this. In the cycle itself the hold only combines the registered flags with the valid bits of the
queued writes and the row-end flags. The flags see the restore spans one cycle late, as the span registers
that they replace did, so the read latency, the order and the hold rules are unchanged.

The figures below come from the synthesized netlist, timed by OpenSTA at SS with ideal clocks and the
850 MHz period (1176.5 ps). The remaining worst endpoint is the registered row end of the write crossbar,
whose logic is unchanged and whose slack moves with the mapping. The ordering flags add about 3,800 cells
to the 78,221 left after the queue gating, so the two changes together add about 2,900 cells to the
frozen RTL.

.. list-table::
   :header-rows: 1

   * - Synthesized netlist, SS, 1176.5 ps
     - Frozen RTL
     - After both changes
   * - Worst slack, ``u_xbar_rd.head_*`` to ``ring_rd_addr``
     - 379.8 ps (21 cells, 746 ps)
     - 597.2 ps (15 cells, 526 ps)
   * - Worst slack of ``clk_core`` endpoints
     - 224.7 ps (``next_start`` of the extent engine)
     - 194.2 ps (``wr_row_end``)
   * - Worst slack of the new span flags
     -
     - 215.0 ps
   * - Cells
     - 79,123
     - 82,033
   * - Area (um2, macros included)
     - 15,392.4
     - 15,750.3

**Write order across lanes.** The bench run ``cache_rate`` failed in its save limit case, in which every
save queue is full while restores are due and all four lanes write one ring ("lane 0 read of slot 3 word
8 accepted at cycle 4767 returns 0000000000000000, expected fde1e1d36a06fef0"). The write port granted
the lane heads round robin, so a word of the next row accepted on one lane could reach the ring before
the row's last word, which another lane had accepted a cycle earlier. That word fell outside the current
row and was stored but not saved, and a later tile restored stale data. The interface specification
defines rows and saves in acceptance order, so the write crossbar now keeps every write to one ring in
that order. A write waits for each older write to its ring on the other lanes and for one accepted in the
same cycle on a lower lane. The ordering flags that kept writes to one word in order now compare the slot
alone, so no register is added. Unlike the two changes above, this one changes the order in which writes
from different lanes reach a ring, to the order that the specification states, and ``cache_rate`` now
passes. Every wait points to an older write, and neither the ring holds, the restores nor the cache port
wait for a lane queue, so the oldest write to each ring always drains and the waits cannot deadlock. The
four workload figures are unchanged (1000, 7, 1000 and 149), because each ring there is written from one
lane. Timed as above, the synthesized netlist has 81,539 cells in 15,673.9 um2 (82,033 and 15,750.3
before). The worst ``clk_core`` endpoint is still ``wr_row_end``, at 207.2 ps (194.2 ps before), the
ordering flags' inputs have 263.8 ps (268.2 ps) and the paths from the flags to the write port 380.2 ps
(397.2 ps).

**Ring ordering and row tracking.** The bench runs ``ordering`` and ``rows``, and ``workload`` with one
lane per ring, failed on the rules of the interface specification's sections Ordering and Rows and halos,
and on its ring grant figure. Each cause below is mended in the overlap controller and the crossbars.

- Reads of a tile's restored words returned the ring's old data until the ring had taken the tile's
  geometry, about ``L + 4`` cycles after the command (``ordering``, "leading restores after an idle
  ring": 44 of 72 reads wrong). Each ring whose slot reuses halos now counts the tiles that it has still
  to take, and holds every read of the ring from the edge after a command until it takes that tile, unless
  it still expects array words of its current tile.
- Reads of restores that count as accepted, but belong to a row or tile that the ring's write port had not
  reached, were not held (``ordering``, "last word" and "rows ahead"). The read hold above also covers the
  next tile once the last row's last array word is in, and a queued write now counts as a possible row end
  unless it is a word ahead of the last in the ring's current or next row.
- A tile whose rows are all restored (``rx = W``) let the next tile's writes reach the ring, which never
  counted them, and the block hung (``rows``, "tiles with rows restored whole": no done status for the
  tile after it). Lane writes are now held for the whole of such a tile, and its reads wait throughout.
- The write port refused a cycle after every row end (``workload``: ``ring_grant_permille`` 979, 210
  writes refused). The one-cycle hold behind a row-ending write now applies only where the row still has
  restores to write, or at a tile's last row where the next tile is not ready, starts with restores or is
  one row high.
- A plain write still queued when a command was accepted was judged against the new tile's rows (``rows``,
  "plain writes queued before a command": 8 wrong reads), or could reach the ring after the tile's leading
  restore of its word (``rows``, "restored words read after plain writes queued before the command": 130
  of 1,760 reads wrong). The command intake numbers the commands in 2 bits, each lane write carries the
  number seen at its acceptance, and a write numbered before the ring's tile takes no part in its rows,
  passes the ring's holds, and holds the ring's restores until it has been written.

Synthesized by ``make flow-synth`` (run 030):

.. list-table::
   :header-rows: 1

   * - Synthesized netlist
     - Before
     - After the change
   * - Cells
     - 82,356
     - 83,408
   * - Area (um2, macros included)
     - 15,762.5
     - 15,929.3

After the change, 156 of the netlist's 15,671 flops are clocked straight by ``clk_core``. The new
registers are the command numbers of the lane queues and ring ports, each ring's tile number and a few
flags per ring. ``make clock-stop`` still finds every unit clock stopped while the block is idle.

**Ring read hold where the slot reuses halos.** The bench run ``ordering`` failed in its part with late
reads of finished rings, a sustained workload without halo reuse ("ring 0 refuses the read of word 4 on
lane 1 at cycle 9177 ... 5 after tile 1's command", ``ring_grant_permille`` 989). The read hold from the
edge after a command until the ring takes that tile covered every ring below ``LAST_SLOT``, so a ring whose
slot reuses no halo held its reads for about ``L + 4`` cycles after each command, although no restore could
be due, and a lane's read queue filled. The hold and the count of tiles still to take now apply only to
rings whose slot has ``REUSE_X`` or ``REUSE_Y`` set, and reads of rings with halos are held as before. The
other bench runs give the same output, and the workload figures are unchanged (1000, 7, 1000 and 841).
Synthesized by ``make flow-synth`` (run 033), the netlist has 83,603 cells in 15,941.0 um2 (83,408 and
15,929.3 before) and the same 15,671 flops.
