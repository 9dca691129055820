Slot count and clock gate inference
===================================

The first synthesis put every slot count above the planned 51,000 instances
(run 001 and the counts below), so the design moved to ``SLOTS = 6``, the
setting nearest the plan. Most of the excess was the hold multiplexers of
enabled flops without reset, which ABC maps to AO21 and OA21 feedback
gates. Synthesis now runs ``clockgate`` ahead of flop mapping for groups of
four or more such flops, and the floorplan stage joins every gate's test
enable to ``scan_en``.

The synthesis counts come from ``make build/lead/sN/1_synth.v
FLOW_DIR=build/lead/sN SLOTS=N``. The placement below is ``make flow-place
FLOW_DIR=build/lead/f6 FLOW_THREADS=6`` on the RTL of commit 0b6f464, a
scratch run beside run 007, and ``011-placement-cells.png`` is its picture of
the placed cells and macros.

============================  ==========  ==========  ==========
Synthesis (cells, buffers in)  SLOTS = 6   SLOTS = 8   SLOTS = 10
============================  ==========  ==========  ==========
Without clock gate inference  108,956     132,130     158,044
With clock gate inference     77,343
============================  ==========  ==========  ==========

The counts without inference are from ``make build/lead/sN/1_synth.v`` on
the RTL of commit 20c1307. With inference the netlist has 15,603 flops, 282
clock gates (the explicit unit gates among them) and 5,926 ABC buffers,
which the floorplan stage removes.

The floorplan stage reported::

   scan swap: 15900 flops replaced by SDFH
   scan swap: 270 clock gates joined to scan_en
   floorplan: core 190.242 x 158.490 um, utilization 53.02%

Placement repair and the reports at the slow corner gave::

   place: worst slack 14.9 ps, tns 0.0 ps
   report: 3_place_820 at 1219.5 ps: worst slack 14.9 ps, tns 0.0 ps, hold 9.0 ps
   report: 76367 cells, 12106.7 um2, SLVT 0.1%, 62 of 48688 endpoints under 43 ps
   report: 3_place_850 at 1176.5 ps: worst slack -28.1 ps, tns -957.5 ps, hold 9.0 ps

The worst 850 MHz path inside the core runs from the read crossbar's read
pointer through the ordering hold to its entry valid bits (about 25 gate
levels). Commit 9449306, which came after this run, keeps each lane queue's
head in its own register and drops the queue counters on this path. The
worst path overall is the ``core_rst_n`` input under its 1150 ps
asynchronous bound, which meets with 248 ps to spare.

==========================  ===============  ===============
Figure                      SLOTS = 8 (003)  SLOTS = 6 (011)
==========================  ===============  ===============
Cells after placement       131,001          76,367
Cell area (um2)             19,366.8         12,106.7
Core (um)                   229.1 x 190.9    190.2 x 158.5
WNS at 820 MHz (ps)         +12.4            +14.9
WNS at 850 MHz (ps)         -30.6            -28.1
TNS at 850 MHz (ps)         -288.7           -957.5
SLVT share                  0.7%             0.1%
==========================  ===============  ===============

Clocks are ideal here, so the gated branches' insertion delay is not yet in
the slack. Global route, the drop analysis and the early sign-off were not
repeated at six slots in this run.
