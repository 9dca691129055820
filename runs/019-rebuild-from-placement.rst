Rebuild from placement with the port naming fix, to detailed route
====================================================================

This run rebuilt the design from placement on, because commit e61ec13 (each buffered port keeps a net of
its own name) changed ``flow/place.tcl``. Synthesis, the floorplan, global placement and the scan stage
were unchanged in content and were not rerun (``flow_stamp: ... unchanged``). It ran on 12 threads
(``FLOW_THREADS=12``) with other work beside it, from commit a5cdeb7.

Stage times
-----------

=========================  =======  =============
Stage                      Minutes  Start (UTC)
=========================  =======  =============
Placement repair           4.4      21:41
Picture, reports           2.0      21:45
Clock tree and repair      48.5     21:47
Global route and repair    19.8     22:36
Detailed route and fill    262      23:00
=========================  =======  =============

Placement, tree and global route
--------------------------------

Placement and the tree gave run 017's figures to the last digit, so the naming fix changed names only::

   place: 500 port buffers added
   report: 3_place_820 at 1219.5 ps: worst slack 43.5 ps, tns 0.0 ps, hold 25.8 ps
   report: 3_place_850 at 1176.5 ps: worst slack 5.0 ps, tns 0.0 ps, hold 25.8 ps
   cts: clk_core, 823 balance buffers, group means 925.6 to 950.9 ps over 306 groups
   cts: before repair, worst slack -212.5 ps, hold -97.8 ps
   cts: worst slack -4.9 ps, tns -7.5 ps, hold 8.2 ps
   clock_report: SS clk_core  gated     15328    910.5    942.5    976.1     65.7

``make idle-power SIGNOFF_DB=build/flow/4_cts.odb`` now builds the gate-level bench from the tree's own
netlist, without the renamed copy that run 017 needed, and gives the same figure::

   idle_power: clock tree ahead of the gates      445       1059.4           0.7       1060.1
   idle_power: build/flow/4_cts.odb, TT corner: workload 7.628 mW, idle 1.635 mW
   idle_power: idle over workload 21.44%, limit 15%

Global route had no overflow. Its estimate differs a little from run 017's, as the net names order the
router's work::

   Total          3812278       1488551           39.05%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1044030 um
   route_global: before repair, worst slack -23.3 ps, hold -13.2 ps
   route_global: worst slack 44.6 ps, tns 0.0 ps, hold -17.7 ps

Where the hold buffers sit
--------------------------

``scripts/hold_census.py`` follows every chain of cells named ``hold*`` from the cell that drives it to
the cells that it feeds. On this run's global route database::

   hold_census: register or logic  to logic ahead of a register    3088 chains   5293 buffers
   hold_census: register or logic  to register                     2035 chains   2452 buffers
   hold_census: input port         to register                      376 chains   2145 buffers
   hold_census: register or logic  to SRAM input                    283 chains    505 buffers
   hold_census: input port         to logic ahead of a register      61 chains    148 buffers
   hold_census: 5843 chains, 10543 buffers
   hold_census: 2007 buffers within 15 um of the west edge

Three quarters of the buffers (7,745) sit on paths between registers, where the 65.7 ps of skew in the
gated group and the 10 ps margin at SS and FF make short paths miss. The input ports take 2,293 buffers in
437 chains, 5.2 to a chain. A port's budget counts from the mean arrival, so a port register whose
clock lands later than the mean pays the difference in buffers. ``scripts/port_register_arrival.tcl`` on
the tree's database (SS, placement parasitics) shows that the port registers are near the mean on
average but spread as widely as the rest::

   port_register_arrival: 410 ports feed 2227 registers, mean arrival 939.8 ps against 942.7 ps over 15482 core registers
   port_register_arrival: 967 of them later than the core mean, by up to 39.0 ps

The SRAM inputs take 505. A fifth of the buffers stand in the 15 um
band along the west edge, where the ports and the SRAMs' pins are.

Why detailed routing takes so long
----------------------------------

Run 013's detailed route spent 2 h 22 min of its 2 h 52 min in the first three passes, with M2
end-of-line keep-outs as the largest class of markers. To find the cause without a full route,
``scripts/route_window.tcl`` keeps the cells of one 25 x 25 um window of run 017's global route database,
drops every other cell, port and wire, routes the window afresh on the full grid and reports each pass.
Each window ran on one thread, so the CPU times compare directly:

==================================  ==========  =========  =====================  ==========================
Window                              Cells       Hold bufs  Markers, passes 0-2    CPU, passes 0 / 1 / 2
==================================  ==========  =========  =====================  ==========================
East logic (130-155, 60-85 um)      2,480       45         181 / 26 / 2           4:13 / 5:38 / 0:58
Same, M2 rails taken out            2,480       45         222 / 12 / 1           3:26 / 4:29 / 0:37
West band (0-25, 60-85 um)          2,213       445        589 / 76 / 36          10:01 / 12:06 / 6:15
Same, M2 rails taken out            2,213       445        635 / 76 / 19          8:36 / 10:53 / 5:16
==================================  ==========  =========  =====================  ==========================

Two findings follow. First, the second pass costs more than the first in every window, although it
starts from a seventh of the markers, so the first passes rework every net and their time follows the
wiring, not the marker count. The M2 end-of-line markers are what the work leaves, not what it costs.
Second, the west band costs 2.7 times as much per cell as the east logic and leaves 3.6 times as many
markers per cell, and what sets it apart is the crowd of hold and port buffers beside the port and SRAM
pins. The M2 rails cost 13 to 21% of the router's time, and taking them out does not cut the markers of
the first pass. The cause to fix is therefore the hold buffer count at its own cause (the skew inside the
gated group and the port registers' late clock, above), not a router setting, and the M2 rails are a
smaller second term. Neither fix fits this rebuild, which had already passed the tree.

Detailed route
--------------

The detailed route ran on 12 threads from 23:00 and ended clean after six passes in 4 h 18 min (memory
peak 35.1 GB), against 2 h 52 min on 14 threads in run 013::

   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 41:34:53, elapsed time = 04:17:54, memory = 30692.72 (MB), peak = 35073.18 (MB)
   [INFO ANT-0002] Found 0 net violations.
   [INFO DPL-0001] Placed 383271 filler instances.


============  ============  ===========
Pass          Markers       Elapsed
============  ============  ===========
0             30,337        68.5 min
1             4,390         90.6 min
2             3,203         56.2 min
3             130           34.5 min
4             4             7.8 min
5             0             0.1 min
============  ============  ===========

The passes ran 1.3 to 1.7 times longer than run 013's, on two threads fewer and with the machine loaded
to 16 to 18 runnable threads by other work; the CPU time was 41.6 h against 33.2 h.

.. image:: 019-routed.png

The router's report after the second pass (``5_2_route_drc.rpt-1.rpt``) places its 4,390 markers. They
are spread over the die: the west band holds 9.4% of them on 8.8% of the area, so the band costs time
(above) without leaving more markers at the end of a pass. 993 markers involve a supply net, and 595 of
the 703 M3 spacing markers are against the grid's own M3 shapes, the landing pads of the M2 to M5 via
stacks at every crossing of an M5 strap with a rail::

   violation type: Metal Spacing
   	srcs: net:_004607_ net:VDD
   	bbox = (8.6940, 32.6530) - (8.7070, 32.6870) on Layer M3

Those pads stand every 0.54 um along each M5 strap, so the router meets them in every column it crosses.

Routed timing
-------------

``flow/report.tcl`` on ``5_route.odb`` (routed stage: the wires extracted as sign-off extracts them and
read back from SPEF, which agreed with sign-off within 0.7 ps in run 014; flow constraints, SS and FF)::

   report: 5_route_820 by corner: SS setup 26.5 ps, hold -17.1 ps; FF setup 294.3 ps, hold -7.9 ps
   report: 5_route_820 at 1219.5 ps: worst slack 26.5 ps, tns 0.0 ps, hold -17.1 ps
   report: 479401 cells, 24968.6 um2, SLVT 0.9%, 73 of 33867 endpoints under 43 ps
   report: 5_route_850 at 1176.5 ps: worst slack -16.5 ps, tns -460.1 ps, hold -17.1 ps
   report: 479401 cells, 24968.6 um2, SLVT 0.9%, 317 of 33867 endpoints under 43 ps

The cell count and area include the 383,271 fill cells. Setup at 820 MHz holds with 26.5 ps; 73
endpoints are under 43 ps, which is the 850 MHz ECO's workload (review R8), against 253 under the 45 ps
margin at global route. Hold misses by 17.1 ps at SS and 7.9 ps at FF, which the closure ECO stage is to
repair. Neither the closure ECO, the final stage nor sign-off ran on this database in this session.
