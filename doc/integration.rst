TSU integration notes
=====================

The TSU reaches chip integration as one hard block, ``tsu``, in ASAP7. The die is 195.696 x 163.890 um,
signal routing uses M1 to M7, the supply grid ends in M8 and M9, and the block holds its 10 SRAM macros. It
ships in two revisions with the same pins, outline, clock tree and scan chains: the base revision at 820 MHz
and the ECO revision at 850 MHz. This page tells you how to place, connect, clock, reset, power and test the
block, which views to read, and what is not met yet. Ports and behaviour are specified in
*TSU interface specification*, and the derivations behind the figures here are in *TSU implementation
plan*.

Views
-----

``make views VIEWS_DB=DATABASE VIEWS_TAG=TAG`` writes every view of a routed database into
``build/views/TAG``. The small views are committed under ``views/TAG`` by ``make views-update``, and the
large ones are listed there in ``manifest.csv`` with their sizes and SHA-256 checksums. Every text view
begins with a title line that names the command, the database and its checksum.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Committed
   * - ``tsu.lef``
     - Abstract with the signal pins, the M9 supply pins, and each used layer obstructed over the block
     - yes
   * - ``tsu_SS.lib``, ``tsu_TT.lib``, ``tsu_FF.lib``
     - Timing models in ``func`` mode, one per corner
     - yes
   * - ``tsu_func.sdc``, ``tsu_shift.sdc``, ``tsu_capture.sdc``
     - Constraints of each mode as the timer holds them on the routed block
     - yes
   * - ``tsu_pin_order.csv``
     - Pin order written from the database
     - yes
   * - ``tsu.gds``
     - Layout as the flow streamed it
     - manifest
   * - ``tsu.v``, ``tsu_pg.v``
     - Netlist without and with supply pins
     - manifest
   * - ``spef/SS.spef``, ``spef/TT.spef``, ``spef/FF.spef``
     - Parasitics of the routed wires
     - manifest

You can check a received copy of the large views with ``python3 scripts/views_manifest.py --check
views/base/manifest.csv FOLDER``. The SPEF files carry the date of their extraction, so their checksums, and
the manifest, change whenever the views are built again. The other views come out the same from the same
database.

The views under ``views/base`` come from the final database of run 035, the base revision at 820 MHz
(synthesis and placement of run 033, tree and detailed route of run 034, the closure ECO stage, four closure
rounds and the corner spacing repair), and those under ``views/eco850`` from the 850 MHz ECO database that
run 035 built from it.
Both are of the present RTL, with the ring ordering, row tracking and ring read hold mends (*TSU
implementation plan*, section Changes after freeze). They have the same outline, pins, supply pins, clock
tree and scan chains. See Known misses for what sign-off judged on each.

Timing models and parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit has one set of extraction rules, so the three SPEF files hold one extraction of the routed wires. It
equals the extraction that sign-off times. Each model is written by ``write_timing_model`` in an OpenROAD
session of its own with only that corner's Liberty loaded, because with several corners loaded the fast
model takes the slow corner's clock-to-output and hides hold misses at the top. The sessions leave the
ports' driving cell and their 10 fF load out of the SDC. The timing model tool counts the clock port's
driver into every arc, which gives a hold figure better than flat timing, and it adds the port load to each
input's capacitance, where your own wires stand. The models include the block's clock tree latency, and they
cover ``func`` mode only.

Without the port driver and load, the two revisions time as follows in these sessions (run 035,
``make views``), beside the flow's routed report on sign-off's extraction of the same databases:

.. list-table::
   :header-rows: 1

   * - Revision, corner, ``func``
     - Setup WNS, views (ps)
     - Hold WNS, views (ps)
     - Setup WNS, routed report (ps)
     - Hold WNS, routed report (ps)
   * - Base, SS
     - 37.2
     - -21.5
     - 9.8
     - 1.8
   * - Base, TT
     - 192.6
     - -8.7
     - not reported
     - not reported
   * - Base, FF
     - 259.7
     - -7.0
     - 242.5
     - 0.9
   * - ECO, SS
     - 7.2
     - -21.5
     - 5.2
     - 1.8
   * - ECO, TT
     - 176.2
     - -8.7
     - not reported
     - not reported
   * - ECO, FF
     - 237.8
     - -7.0
     - 221.5
     - 0.9

Without the driver the clock ports and the inputs see an ideal transition. The ``clk_core`` tree then delivers
the edge earlier at SS, setup improves, and hold is 10 to 25 ps worse than with the driver, on input port
paths and on scan links inside the block alike. The models' arcs therefore stand for an ideal edge at the
clock ports. Before you rely on the hold arcs, time the block flat with your clock driver and your earliest
input arrivals.

The models are at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``, ``capture``
   * - ``clk_core``
     - 1219.5 ps (820 MHz) in the base revision, 1176.5 ps (850 MHz) in the ECO revision
     - 10 ns
   * - ``pclk``
     - 5 ns (200 MHz)
     - 10 ns

The two clocks are asynchronous. Setup uncertainty is 35 ps and hold uncertainty 8 ps in every mode. Cells
and nets are derated by 5% early and late, and the two macros, which have only a typical view, by 10%. Setup
is judged at SS and hold at SS and FF.

The one crossing inside the block is the APB request and acknowledge handshake. The request and acknowledge
levels and the core's synchronized reset, which is passed into ``pclk``, go through two-flop synchronizers,
and the address, data and read data are held stable while they are sampled. The crossing paths are bounded
to 1150 ps with ``set_max_delay -ignore_clock_latency``, and their hold checks are removed. Do not put the
two clocks into asynchronous clock groups at the top, and do not declare false paths between them that reach
into the block, because either removes that bound.

Both clocks enter on the south edge and each drives a tree inside the block. The port budgets count from the
registers' mean clock arrival, which comes the latency below after the edge at the block's clock port, so
your registers on the block's ports should be clocked that much later than that port. On the final databases
of run 035 (the two revisions share their tree and give the same figures), timed in ``func`` mode with an
ideal edge at the clock ports as the views are, the latencies are:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk_core``
     - 649.6
     - 478.2
     - 378.8
   * - ``pclk``
     - 134.1
     - 99.6
     - 80.1

Sign-off drives the clock ports through the specification's ``BUFx4_ASAP7_75t_R``, and its mean arrivals on
run 035's base are 706.2 and 181.8 ps at SS, so your own clock driver adds to the figures above. Sign-off puts
the registers on port paths of ``clk_core`` within 48.5 ps of its mean at SS, 43.2 ps at TT and 38.8 ps at FF
(``u_xbar_wr.entry_data[1016]_reg``) on the base revision, inside the 61.0 ps that the specification allows
at 820 MHz and the 58.8 ps at 850 MHz.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low time
     - At the functional clocks
     - In scan modes
   * - ``core_rst_n``
     - ``clk_core``
     - 8 ``clk_core`` periods and 6 ``pclk`` periods, whichever is longer
     - 30 ns
     - 80 ns
   * - ``presetn``
     - ``pclk``
     - 4 ``pclk`` periods, and 5 ``clk_core`` periods plus 2 ``pclk`` periods, whichever is longer
     - 20 ns
     - 70 ns

Both resets are active low. Each is asserted asynchronously and released through a two-flop synchronizer
inside the block, so you can drive it from any clock. Its paths carry the crossing bound of 1150 ps and no
hold check. The lengths are specified in *TSU interface specification*, section Minimum reset lengths, and
derived in *TSU implementation plan*, section Minimum reset lengths. After a reset ends, the first transfer
can be offered in the next cycle, and it is accepted at the fourth rising edge of the port's clock at the
latest.

A reset of one domain alone does the following (*TSU interface specification*, sections Reset of one domain
alone and APB during a core reset):

- ``core_rst_n`` clears every core register (descriptors, control and status registers, tiles in flight,
  lane queues, ring and cache pointers) but not the contents of the ring buffers and overlap caches. While
  the core's reset is seen in ``pclk``, ``apb_pready`` stays low. An APB access that overlaps it ends after
  the reset with ``apb_pslverr`` high and ``apb_prdata`` zero, and such a write has no effect.
- ``presetn`` returns the APB side to idle and leaves the core alone. An access in flight gets no
  response, and a write in flight may or may not have been performed. The next access is handled
  normally.

In ``test_mode`` both synchronizers are bypassed, so the reset pins act directly.

Port budgets
------------

The input and output delays of each interface are a share of its clock's period, counted from the mean clock
arrival at the block's registers (table in Clocks), not from the clock port. Every input goes to a register
in its first cycle and every output comes from a register, so the inside share is one buffered wire and the
register. If your register on a port path is clocked at the block's mean arrival, the outside share is what
you have for its clock-to-output, your logic and the wire to the pin. Any skew between your register and
that mean moves the budget by the same amount. Minimum delays are 0 from the same reference.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Edge
     - Outside share
     - 820 MHz, outside / inside (ps)
     - 850 MHz, outside / inside (ps)
   * - ``arr_*``
     - ``clk_core``
     - west
     - 40%
     - 487.8 / 731.7
     - 470.6 / 705.9
   * - ``cmd_*``, ``done_*``
     - ``clk_core``
     - south
     - 45%
     - 548.8 / 670.7
     - 529.4 / 647.1
   * - ``as_*``
     - ``clk_core``
     - north
     - 50%
     - 609.8 / 609.8
     - 588.3 / 588.3
   * - ``apb_*``
     - ``pclk``
     - south
     - 50% of 5 ns
     - 2500 / 2500
     - 2500 / 2500
   * - ``scan_in``, ``scan_out``
     - chain's clock
     - south
     - 50%
     - 609.8 / 609.8 (chains 0 to 15)
     - 588.3 / 588.3 (chains 0 to 15)

Chain 16 takes 50% of the ``pclk`` period. In ``shift`` and ``capture`` each interface keeps its share of
the 10 ns test period. The block was signed off with each input driven by ``BUFx4_ASAP7_75t_R`` and each
port loaded with 10 fF, the specification's port environment.

Constraints at the top
----------------------

Use ``views/TAG/tsu_MODE.sdc`` at the top. Each file is the mode's SDC as the timer holds it after the
source SDC (``sdc/tsu_MODE.sdc``) was read against the routed block and its built tree, written out with
``write_sdc``. It was chosen over the source SDC for these reasons:

- It stands alone. The source SDC computes its port reference with the sign-off command's helper and
  reads its period from an environment variable, and neither exists in your flow.
- The reference of each port budget is resolved to the register whose clock arrival lies nearest the mean
  at SS, named by ``-reference_pin``.
- Every clock, case analysis, derate and exception of the mode is kept, with its value in ps and fF, and
  the file declares those units.

The files leave out the ports' driving cell and load, like the models. ``write_sdc`` drops the comments of
the source SDC, so the reason for each exception is given in *TSU implementation plan*, section Clocks and
resets, and in the source SDC.

With the timing models, you read ``tsu_CORNER.lib`` and constrain only your own clocks and paths, since the
block's paths are inside the models. For flat timing, and for the test modes, which the models do not cover,
you read ``tsu.v`` with ``spef/CORNER.spef`` and apply the mode's file to the block's instance. The port
delays in it belong to the block alone, and your own paths replace them at the top. The clocks' uncertainty,
the case analysis, the derates and the crossing and reset exceptions must stay.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
   * - West
     - M4
     - ``arr_*``, lane 0 at the north end, each lane's bits together
     - 620
   * - North
     - M5
     - ``as_*`` in slot order from west to east
     - 204
   * - South
     - M5
     - ``cmd_*``, ``done_*``, clocks, resets, test ports, ``apb_*``
     - 193

Each pin is a box of 0.024 x 0.192 um at the die edge. Pins stand on every fifth M4 track or every sixteenth
M5 track, with six such steps between groups. The east edge has no pins. The supply pins are described in
Power.

``tsu_pin_order.csv`` has one row for each port bit with its edge, index along the edge, port, direction,
layer, centre along the edge and pin box in um from the die's lower-left corner. The index counts from the
south end of the west edge and from the west end of the north and south edges. The pins are frozen for the
850 MHz revision, and ``make pin-order-check`` fails on any database whose pins differ from the committed
file. ``make views`` runs it on the database that it reads, and its copy of the file adds only its own title
line.

Power
-----

The block has one supply, VDD at 0.70 V (0.63 V at SS and 0.77 V at FF), and ground VSS. Both are pins on M9
only, as vertical straps 1.6 um wide from y = 2.151 to 161.739 um. Standard cells use the M1 and M2 rails,
and the mesh inside is M8 horizontal and M9 vertical.

.. list-table::
   :header-rows: 1

   * - Net
     - M9 straps
     - Left edge of the first strap (um)
     - Pitch (um)
   * - VDD
     - 19
     - 5.76
     - 10
   * - VSS
     - 19
     - 3.36
     - 10

The block expects the chip's bump array above it on a 40 um grid. VDD bumps stand at (20 + 40 i, 20 + 40 j)
um from the die's lower-left corner, 20 of them, and VSS bumps are offset by half a pitch in both
directions, at (40 + 40 i, 40 + 40 j) um, 12 of them. Each 16 um pad lands on the two M9 straps of its net
under it. The block's drop figures assume this grid. If your bumps land elsewhere, the drop must be analysed
again with your points in ``signoff/tsu_bumps.toml``.

The specification's static drop limit is 3% per rail. The block's figure counts from its bumps, and in a
hierarchy the drops of the levels add. Whatever your package, bumps and any grid between them and the
block's M9 pins add must therefore fit in what the block leaves of the chip's budget.

.. list-table::
   :header-rows: 1

   * - Rail
     - Sign-off, run 035
     - Left above the block within 3%
   * - VDD
     - 1.51% (10.6 mV, at ring macro 4)
     - 1.49% (10.4 mV)
   * - VSS
     - 2.19% (15.4 mV, at ring macro 5)
     - 0.81% (5.6 mV)

The sign-off figures are static, on the base revision's final database, with each bump fed at eight points
2 um apart along each M9 strap under its pad. The grid analysis of the flow (``flow/irdrop.tcl``, run 015)
read 1.78% and 2.07% with default activity. All take 3 mW per ring buffer and 2 mW per cache, which are
estimates, so every drop figure here is an estimate. Run 035's ECO revision reads 2.24% on VSS and 1.54% on VDD. The
ECO revision changes no supply wire, and swaps 30 cells to another threshold voltage.

Scan and test modes
-------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - Functional
   * - ``shift``
     - 1
     - 1
     - 10 ns in both domains
   * - ``capture``
     - 0
     - 1
     - 10 ns in both domains

In ``func`` you must hold ``scan_en`` and ``test_mode`` low. While ``scan_en`` is high the clock gates pass
the clock. In ``test_mode`` the reset synchronizers are bypassed, and the tester must hold the resets static
around each capture, because the reset pins then reach the registers directly with no hold check against the
clocks.

The block has 17 scan chains on ``scan_in[16:0]`` and ``scan_out[16:0]``. The kit's scan flop has only an
inverted output, so a chain with an odd number of inversions returns its input inverted.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
     - Output
   * - 0 to 8
     - ``clk_core``
     - 974
     - as shifted in
   * - 9 to 15
     - ``clk_core``
     - 973
     - inverted
   * - 16
     - ``pclk``
     - 90
     - as shifted in

These are the chains of run 035's databases, stitched on run 033's placement of the present RTL, which runs
034 and 035 kept. Within a clock the
registers of each clock gate are kept together, and no chain ends on a synchronizer's first stage. ``make
scan-shift`` flushes a pattern through every chain of a database at gate level, and it passed on the final
databases of both revisions of run 035. No test patterns are delivered, and the fault coverage of the chains
has not been measured.

Macros
------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Use
   * - ``fakeregfile_128x64``
     - 6
     - Ring buffers, one per slot
   * - ``fakeram_256x64``
     - 4
     - Overlap caches

Both are the ASAP7 platform's views. They have one typical timing view (218 ps clock-to-output, 50 ps setup
and hold), read at every corner with the 10% derate, and no layout. Every timing, power and drop figure that
rests on them is an estimate, and the block's models carry that. The GDS holds each macro as an empty cell,
so the block's DRC and LVS cover everything but the macros' contents, and your chip must take their layout
from the memory's supplier.

Idle mode
---------

The block is idle while ``clk_core`` runs and no tile is in flight (``STATUS.BUSY`` low). The clock gates of
the generators, the crossbars, the overlap controller, the extent engine and the descriptor table are then
closed. The command logic, the lane queues' valid, pointer and ready registers, the reset synchronizers and
the macro clock pins stay on the ungated clock. An array access that arrives while the block is idle wakes
the crossbars and is not lost. The interface specification defines no port or register for idle, and the
block enters it whenever no tile is in flight.

The specification limits the standard-cell power in idle to 15% of that of the sustained workload, at TT.
The base revision's final database of run 035 gives 20.03% (1.609 of 8.035 mW) and the ECO revision's
19.94% (1.660 of 8.327 mW), which is not met. Most of the idle figure is the ungated ``clk_core`` tree: the array lane queues must take an access in
any cycle, so their registers stay on the running clock, and the clock tree ahead of the clock gates draws
1.03 mW of the idle figure, because the tree balances the gated registers against the ungated ones with
delay buffers in front of the gates.

Known misses
------------

The block is not signed off. The whole sign-off run of the base revision's final database of run 035 gave
SIGNOFF OPEN with 28 checks passing and mutants open: setup and hold are met at SS, TT and FF in every mode
(+10.0 ps and +0.9 ps), and so are LVS, DRC, routing, the static drop, clock slew and port skew. The whole
sign-off run of the ECO revision of run 035 gave SIGNOFF OPEN with 29 checks passing, setup and hold met at
1176.5 ps (+5.4 ps, +0.9 ps), frozen, routing, DRC and port skew passing, and mutants open.
These misses stand, each with its row in the project's pending list:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure on run 035
     - Cause and next step
   * - Idle power
     - 20.03% against 15% (base), 19.94% (850 MHz)
     - The array lane queues must take an access in any cycle, so their clock runs in idle and holds most of
       the tree's idle power. Lanes that sleep with ready low would need an interface change. An array that
       never waits for ready before it raises valid would need no change for it.
   * - Mutants
     - 25 of 30 caught over all modules, against 26
     - No legal input shows any of the five survivors at the ports

The deck's DRC and the router's checker have no marker on either revision (run 035). The ECO's windowed routes
leave corner-to-corner spacing markers where a rerouted wire's end meets a held wire's end on the next track,
and a repair step after the last round patches them; in run 035 it patched all 373 on the base revision, and
the 850 MHz round rerouted no net.

These weaknesses of the views themselves are known and open:

- The abstract, the SS model and the ``func`` SDC were read back in OpenROAD, and the SDC gave the same
  slack as the source SDC. No other tool has read the views.
- The abstract obstructs each used layer over the bounding box of the block's shapes, which leaves the
  2.16 um strip east of the core free on every layer. No cell or supply wire of the block reaches into it.

Building the views
------------------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make views VIEWS_DB=DATABASE VIEWS_TAG=TAG``
     - Writes every view of the database into ``build/views/TAG``, with a log of each session in ``logs``
   * - ``make views-update``
     - Also copies the small views and the manifest into ``views/TAG``
   * - ``make views-manifest-fault``
     - Shows that the manifest check fails on a copy with one view changed and one missing

The target reads the database and the GDS beside it as they stand and never rebuilds them. It runs one
extraction and five timing sessions. On run 013 the extraction took about 3 minutes and each timing session
4 to 6 minutes on one thread, about 16 minutes in all with two jobs. Run it as ``make -j 2 views
VIEWS_THREADS=1`` to hold it to two threads. The sessions stop on any timing warning, and on an SDC that
sets no driving cell or load, since the views must leave both out.
