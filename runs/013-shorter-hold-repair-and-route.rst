Scan chains by clock group, a balanced tree, and the first routed database
==========================================================================

This run rebuilt the design of run 012 from its global placement with four changes that the first detailed
route and the hold repair of run 012 called for, routed it to the end, and ran ``make signoff`` on the
result. The RTL is the frozen RTL of commit 6cc7517. The flow scripts are those of commit 8e425e3.

Changes and their reasons
-------------------------

- Scan chains keep each clock gate's registers together (``flow/scan_chains.py``). Run 012 stitched by
  location alone, and on its tree 3,600 of the 6,503 endpoints under 10 ps of hold at SS were scan
  inputs.
- The clock tree stage balances every clock gate and register tree to the latest group's mean, top down,
  in place of balancing only the top clock gates to the ungated mean (``flow/cts.tcl``).
- Each macro's clock buffer is fed again from an earlier or later net of the tree until its pins arrive in
  the target window, since the buffer's own delay (up to 105 ps in run 012) had been left out.
- One free site beside each cell in every legalization from placement on, and global-route adjustments of
  0.5 on M2 and 0.4 on M3 (0.25 above), since the first detailed route of run 012 left most of its 34,219
  markers on M2 and M3 where cells abutted.

The scan stage now restarts from the global placement, so global placement was not repeated: its inputs
were unchanged in effect (the one change to ``flow/common.tcl`` since, reading several corners, reads the
same files in the same order for one corner).

Trials on the tree
------------------

Three trees were built from the new placement in scratch runs (not kept) and judged before repair:

==================================  ==============  ==============
Tree, SS, before repair             Latest group    Balance bufs
==================================  ==============  ==============
Builder default                     733 ps          437
``-delay_buffer_derate 0``          733 ps          437
``-no_insertion_delay``             654 ps          808
==================================  ==============  ==============

``-delay_buffer_derate 0`` changed nothing: the builder still placed 208 delay buffers (203 in run 012).
With ``-no_insertion_delay`` the deepest branch, two levels of gating below the overlap controller's gate,
reaches 654 ps on its own, and the ungated registers hang on the trunk itself, so balancing took 808
buffers and left the ungated group at 300 ps. The run keeps the builder's default.

On the kept tree before repair (``4_1_tree.odb``), ``report_checks -path_delay min -format end
-slack_max 0.010`` at SS alone lists 2,763 endpoints, against 6,503 on the tree of run 012 with the same
command: 24 are scan inputs (3,600 in run 012), and 1,637 start at input ports, whose minimum delay of 0
counts from the registers' mean arrival.

Clock tree
----------

The balancing put 437 buffers in front of clock gates and register trees, and the macro clock buffers
came within 7 ps of their window (``4_1_cts.log``)::

   cts: clk_core, latest register group mean 733.3 ps before balancing
   cts: clk_core, 437 balance buffers, group means 715.4 to 740.9 ps over 282 groups
   cts: macro clock pins 609.3 to 685.1 ps, target 678.7 ps
   cts: before repair, worst slack -92.0 ps, hold -103.2 ps
   RSZ-0046 Found 5656 endpoints with hold violations.
   cts: worst slack -8.9 ps, tns -10.8 ps, hold -33.9 ps

Hold repair found 5,656 endpoints at SS and FF (13,522 in run 012) and left -33.9 ps. Its summary line
(RSZ-0032) says 14 hold buffers; the database holds 10,150 instances named ``hold*`` (17,450 in run 012),
and the design grew from 77,610 to 91,701 cells (98,600 in run 012). The groups at SS
(``4_cts_clock_SS.rpt``)::

   clock     group     sinks   min_ps  mean_ps   max_ps  skew_ps
   clk_core  gated     15090    675.6    730.7    776.0    100.5
   clk_core  macro        16    604.5    648.8    684.5     79.9
   clk_core  ungated     538    715.8    739.8    778.0     62.2
   pclk      gated        47    198.1    199.1    200.4      2.3
   pclk      ungated      45    176.6    180.3    186.2      9.6

The group means now lie within 26 ps of each other, but the spread of single registers inside the gated
group (100.5 ps from first to last) is the builder's own and did not shrink.

Global route
------------

Global route ended with no overflow after six extra iterations; M2 demand fell from 311,360 to 251,870 and
the rest moved to M4 and M5 (``5_1_groute.log``)::

   M2              442491        251870           56.92%             0 /  0 /  0
   M3              727621        423753           58.24%             0 /  0 /  0
   M4              729974        297173           40.71%             0 /  0 /  0
   M5              741870        262902           35.44%             0 /  0 /  0
   Total          3793531       1404174           37.01%             0 /  0 /  0
   GRT-0018 Total wirelength: 985193 um
   route_global: before repair, worst slack -36.2 ps, hold -45.7 ps
   route_global: worst slack 15.8 ps, tns 0.0 ps, hold -45.7 ps

Hold is not repaired at this stage (``ROUTE_HOLD_REPAIR = 0``, see run 012).

Detailed route
--------------

Detailed routing ran on 14 threads from ``5_1_groute.odb`` and ended clean after eight passes in 2 h 52 min
(``5_2_droute.log``; memory peak 36.5 GB):

==========  ============  ===========  ===========================================
Pass        Violations    Elapsed      Largest classes
==========  ============  ===========  ===========================================
0           28,076        41 min       M2 eolKeepOut 7,506, M2 recheck 4,253
1           3,952         58 min       M2 eolKeepOut 1,203, M3 spacing 579
2           2,743         43 min       M2 eolKeepOut 903, M3 spacing 452
3           70            20 min
4           5             6 min
5, 6        2             3 min
7           0             1 min
==========  ============  ===========  ===========================================

::

   DRT-0198 Complete detail routing.
   DRT-0267 cpu time = 33:13:11, elapsed time = 02:52:03, memory = 31468.75 (MB), peak = 36528.97 (MB)
   ANT-0002 Found 0 net violations.
   ANT-0001 Found 0 pin violations.
   DPL-0001 Placed 405773 filler instances.

The first pass left 28,076 markers against 34,219 in run 012. The first three passes take 2 h 22 min of
the 2 h 52 min; the M2 end-of-line keep-outs that dominate them are where the time goes.

Final views, GDS and the whole sign-off run
-------------------------------------------

The first GDS stream stopped because KLayout takes the format from the file name and the stage wrote
``6_final.gds.tmp``; it now writes ``6_final.tmp.gds``. ``make signoff SIGNOFF_JOBS=14 FLOW_THREADS=14``
then ran the final stage, ``signoff run signoff/tsu.toml`` whole (about 51 minutes), the scan shift
simulation, the four-state check and the own checks. The verdict::

   SIGNOFF FAIL tsu (not signed off): 20 passed; failed: structure, crossings, routing, drc, clocks,
   electrical, record; open: mutants, slack

Passed include lvs, grid, gatesim, macros, power, parasitics, corners, ir, rtl, equiv, sdc, constrained
and exceptions. The misses, each now a row of ``signoff/pending``::

   setup/func/SS: -0.020324 ns, u_xbar_rd.head_word[2]_reg/QN to ring_rd_addr[18]_reg/D; 3 of 32495 endpoints miss
   hold/func/SS: -0.02653 ns, arr_wr_addr[4] to u_xbar_rd.wr_queue_addr[4]_reg/D; 26 of 32442 endpoints miss
   hold/func/FF: -0.03508 ns, cmd_data[30] to u_cmd.walk_y0[14]_reg/D; 132 of 32442 endpoints miss
   rule/V6.S.1-2-3: 17219 of 'Min. spacing between V6 : 45nm'
   rule/M6.W.2: 283 of 'Max. vertical width of M6 : 640nm'
   slew/func/SS: 32 pins over; worst _092119_/A 0.3405 ns (at most 0.32)
   slew/func/TT (clock pins): 81.764 ps (at most 60); 36 of 15720 pins over
   port_buffers: 61 ports meet logic with no buffer or pad between
   constant_output: done_data[15:8]; unread_input: apb_paddr[1:0]
   unlisted/func: 82 crossings with no [[crossing]] entry (the entries name RTL registers)
   mutants: 25 of 30, 13 of 20 (bars 26 and 14)
   record: runs/signoff.csv has no row for tsu

The routing check's only item was the pending row ``tsu:routing``, under which nothing fails now, so the
row is removed. The project's own scripts on ``6_final.odb``: scan shift PASS (17 chains), four-state 389
core cycles with 0 unknown outputs, SLVT share 0.72% PASS, floorplan and pins PASS (59.63% of the core in
cells, taps and macros), idle power 24.76% against 15% FAIL.

The flow's own routed report (``6_final_820.summary``, extracted with the platform's rules) read +195.1 ps
of setup and -83.1 ps of hold, far from sign-off's -20.3 and -35.1 ps; its cell count (497,483) and area
include 405,773 fillers. That report's extraction is not trusted until it is compared with sign-off's.

.. image:: 013-routed.png

Diagnosis and next fixes
------------------------

- The tree and scan changes did what they were for: hold endpoints before repair fell from 13,522 to
  5,656, hold buffers from 17,450 to 10,150, and cells after the tree from 98,600 to 91,701.
- Detailed routing converged to zero markers; the first three passes are most of its 2 h 52 min.
- Next: a scripted setup and hold ECO on the routed database (3 setup and 132 hold endpoints); a wider
  -cut_pitch for the M6 to M7 grid vias; buffers on the ports that meet logic directly; [[allow]] rows for
  the specified constant outputs and unread inputs; the crossing entries by the netlist's names; then the
  850 MHz revision.
