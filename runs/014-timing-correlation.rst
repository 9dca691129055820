Routed timing of the flow against sign-off
==========================================

This run built no new database. It timed the routed database of run 013 with the flow's own routed report
(``flow/report.tcl``) and with sign-off's timing session, found why the two disagreed by 215 ps of setup,
and changed the report so that it reads sign-off's figures. The timing setup is now a sourced piece of its
own, ``flow/routed_timing.tcl``, so that the ECO scripts on the routed database time it the same way. The
same run made the structure and crossings checks pass on that database.

The disagreement
----------------

The flow's report of run 013 (``6_final_820.summary`` and its log) read::

   report: 6_final_820 at 1219.5 ps: worst slack 195.1 ps, tns 0.0 ps, hold -83.1 ps

Sign-off, on the same database, read at SS and FF in functional mode (items of its ``report.json``)::

   fail setup/func/SS -0.020324 ns (at least 0), u_xbar_rd.head_word[2]_reg/QN to ring_rd_addr[18]_reg/D; 3 of 32495 endpoints miss, by 0.032 ns in all
   fail hold/func/SS -0.02653 ns (at least 0), arr_wr_addr[4] to u_xbar_rd.wr_queue_addr[4]_reg/D; 26 of 32442 endpoints miss, by 0.3479 ns in all
   fail hold/func/FF -0.03508 ns (at least 0), cmd_data[30] to u_cmd.walk_y0[14]_reg/D; 132 of 32442 endpoints miss, by 1.354 ns in all

Causes
------

``extract_parasitics`` in this OpenROAD extracts the routed wires but does not annotate the timer with
them. The old report therefore timed every net on pin capacitance alone. Right after the extraction the
timer held nothing::

   Found 92832 unannotated drivers.
   Net clknet_leaf_7_clk_core_regs
    Wire capacitance: 0.000

With the extracted parasitics written by ``write_spef`` and read back by ``read_spef``, the same session
gave -20.3 ps of setup, as sign-off does. 1,139 drivers stay unannotated with sign-off's SPEF as well,
and sign-off's parasitics check finds no loaded net without parasitics.

Two further differences moved hold. The report read the flow's SDC (``sdc/tsu_flow.sdc``), which leaves
``scan_en`` and ``test_mode`` free so that the implementation repairs shift paths too. Sign-off reads the
mode's SDC, whose case analysis holds both at 0 in functional mode. The flow's SDC also times scan paths
and the test-mode reset bypass in the functional clock, with 50,164 endpoints against 34,169. The report
also read only the SS libraries, while sign-off's worst hold is at FF.

The extraction itself was never at fault. Sign-off gives each cut layer the kit's resistance before it
extracts. Done the same way in the flow's session, this gave a SPEF that differed from sign-off's
``SS.spef`` only in its date line, and so did the flow's own extraction without the cut resistances. Sign-off's
``SS.spef`` and ``FF.spef`` are identical, since ASAP7 has one set of extraction rules. The new piece
therefore sets no cut resistance.

Sign-off's session reads the SPEF, sources the SDC with ``::clock_tree_built`` set, propagates the clocks,
and reads the SPEF again. The second read is needed because the SDC asks for clock arrivals (the port
budgets count from the mean arrival) before its ``set_load`` lines reach the reduced net models. The new
piece follows the same order.

Each step was timed in a scratch session on the same database:

=================================================================  ===========  ==========  ==========
Session                                                            Setup SS     Hold SS     Hold FF
=================================================================  ===========  ==========  ==========
Old report: extraction not annotated, flow SDC, SS                 +195.1 ps    -83.1 ps    not timed
Extraction written and read back, flow SDC, SS                     -20.3 ps     -41.3 ps    not timed
Functional SDC in sign-off's order, SS alone                       -20.3 ps     -26.5 ps
Functional SDC in sign-off's order, FF alone                                                -35.1 ps
Functional SDC in sign-off's order, SS and FF in one session       -20.3 ps     -26.7 ps    -35.6 ps
Sign-off, run 013                                                  -20.3 ps     -26.5 ps    -35.1 ps
=================================================================  ===========  ==========  ==========

One corner per session reproduces sign-off to the last digit (FF setup +311.2 ps as well). With both
corners in one session, the hold figures of port paths move by up to 0.5 ps. ``at_mean_arrival`` then
picks one reference register that lies nearest the mean at both corners, while sign-off's sessions pick
one for each corner (for ``cmd_data[30]``, ``slot_stride[150]_reg/CLK`` at SS and
``u_overlap.g_ring[1].g_halo.queue_data[98]_reg/CLK`` at FF).

The fix
-------

``flow/routed_timing.tcl`` holds the routed timing setup. It expects ``flow/common.tcl`` to have read the
libraries of ``$corners`` and the routed database to be loaded. It extracts with the platform's
``rcx_patterns.rules``, writes the SPEF to ``$timing_spef_file`` (default ``$out/routed.spef``) and reads it
back for every corner. When ``FLOW_SPEF_DIR`` names a folder of ``CORNER.spef`` files, such as sign-off's
``parasitics/``, it reads those instead. It then sources the mode's SDC (``FLOW_TIMING_MODE``, default
``func``) with ``::clock_tree_built`` set, propagates every clock, turns on OCV analysis and the recovery,
removal and clock gating checks as sign-off does, and reads the parasitics again. The derates and
uncertainties come from the SDC itself (5% on cells and nets, 10% on the SRAMs, 35 ps and 8 ps). An ECO
script sets ``FLOW_CORNERS="SS FF"``, sources ``flow/common.tcl``, reads its database and sources the piece.
Note that SPEF from before an edit no longer describes the edited database.

``flow/report.tcl`` sources the piece at the routed stage and loads SS and FF in one session unless
``FLOW_CORNER`` or ``FLOW_CORNERS`` is given. Setup is taken at SS and hold at the worse corner, and the
summary gains ``setup_ps_CORNER`` and ``hold_ps_CORNER`` for each corner loaded. The placement, clock tree
and global route stages keep the flow's SDC and estimates, and gave the same figures as before on
``3_place.odb`` (21.5 ps, hold 10.0 ps, 35 endpoints under 43 ps).

The report, run by hand with the flow's environment on the routed database of run 013 and a scratch out
folder (two threads, 11 min 22 s, 4.4 GB)::

   routed_timing: parasitics extracted into build/exp/r/6_final_820.spef
   routed_timing: func mode at SS, FF, tsu_func.sdc
   report: 6_final_820 by corner: SS setup -20.3 ps, hold -26.7 ps; FF setup 310.5 ps, hold -35.6 ps
   report: 6_final_820 at 1219.5 ps: worst slack -20.3 ps, tns -32.0 ps, hold -35.6 ps
   report: 497483 cells, 24968.6 um2, SLVT 0.6%, 104 of 34169 endpoints under 43 ps

Before and after
----------------

===============================  ===========  =============  ============  =============
Figure, 820 MHz, run 013         Sign-off     Report before  Report after  Difference
===============================  ===========  =============  ============  =============
Setup WNS at SS                  -20.3 ps     +195.1 ps      -20.3 ps      0.0 ps
Setup TNS at SS                  -32.0 ps     0.0 ps         -32.0 ps      0.0 ps
Setup endpoints missing          3            0              3             0
Worst hold at SS                 -26.5 ps     -83.1 ps       -26.7 ps      0.2 ps
Setup WNS at FF                  +311.2 ps    not timed      +310.5 ps     0.7 ps
Worst hold at FF                 -35.1 ps     not timed      -35.6 ps      0.5 ps
Endpoints under 43 ps            not given    0              104
===============================  ===========  =============  ============  =============

The 104 endpoints under 43 ps of setup slack at 820 MHz replace the 0 of the old report. They set what the
850 MHz ECO has to recover. The same report at 1176.5 ps, read from sign-off's SPEF through
``FLOW_SPEF_DIR`` (four threads, 7 min 13 s), gave the first routed figure at 850 MHz::

   report: 6_final_850 by corner: SS setup -63.3 ps, hold -26.7 ps; FF setup 284.7 ps, hold -35.6 ps
   report: 6_final_850 at 1176.5 ps: worst slack -63.3 ps, tns -1855.5 ps, hold -35.6 ps

Structure and crossings
-----------------------

The structure check failed on ``done_data[15:8]``, which are constant, and ``apb_paddr[1:0]``, which are
not read. Both are as the TSU interface specification states (sections Done status, Ports and Registers),
and both are now listed under ``[[allow]]`` with that reason. The ``[[crossing]]`` entries named the RTL's
registers (``u_apb.req``, ``u_regs.rdata_hold`` and the rest), while synthesis names them after the top
level's nets (``req_reg``, ``ack_rdata[*]_reg``). The entries now give those names, which are the same in
``1_synth.v`` and ``6_final.v``, and the core's synchronized reset into ``pclk`` by its register
``u_core_reset_sync.reset_out_reg``. Their reasons are unchanged. With ``--only structure,crossings`` on the
routed database of run 013, every item passed except the pending rows, which no longer cover a failure::

   FAIL  structure    7 of 8 items passed, 79 s
           fail pending/*: nothing fails under the pending row tsu:structure: remove the row
   FAIL  crossings    8 of 9 items passed, 224 s
           fail pending/*: nothing fails under the pending row tsu:crossings: remove the row

In its ``report.json`` the item ``synchroniser/req_reg`` takes 3 crossings and ``qualified/req_write_reg``
takes 79, and no crossing stands unlisted in functional or capture mode (82 and 81 in run 013).

What was not done
-----------------

- ``make flow-final`` was not run, since no routed database was rebuilt. The report was run by hand on run
  013's database, at 820 MHz on the flow's own extraction and at 850 MHz on sign-off's SPEF.
- Only functional mode was compared. Shift and capture were not timed by the report, and TT was not loaded.
- The make rule of ``6_final_%.summary`` does not yet list ``flow/routed_timing.tcl`` or the mode SDC among
  its prerequisites, so a change to either alone does not remake the report.
- The rows ``tsu:structure`` and ``tsu:crossings`` in ``signoff/pending`` must be removed. ``runs/runs.csv``
  has no row for this run.
- The report's cell count at the routed stage includes the 405,773 filler cells.
