# Barathea-TSU

The TSU is the tile scheduler of an edge camera NPU, implemented in ASAP7. It holds a fused group of up
to six layer slots (`SLOTS = 6`), and for each tile command it walks the group from the last layer to
the first to find every layer's input window, issues one 32-bit address stream per slot, and moves MAC
array data through one 128 x 64 ring buffer per slot while it saves and restores the halos that
neighbouring tiles share in four 256 x 64 overlap caches. The block is flat, with 10 SRAM macros, and
targets 820 MHz for the base revision and 850 MHz after a timing ECO. The ring buffers stand in two rows
west of centre with the lane street between them, and the caches east of them around one channel.

![Final routed layout of the base revision, run 027](runs/027-final.png)

The specification is in `doc/interface.rst` (ports, registers and behaviour), `doc/plan.rst` (units,
clocking, floorplan and the derived sizes) and `doc/design_review.rst` (faults found in the plan and the
tests that cover them). `doc/integration.rst` is the guide for chip integration. Run records are in
`runs/`.

## Status

Nothing is signed off. The RTL now carries the ring ordering and row tracking mends (*TSU implementation
plan*, section Changes after freeze). Reads of a tile's restored words wait from the edge after its command,
and for restores ahead of the ring's write port. A tile whose rows are all restored no longer hangs the
block, a plain write queued across a command stays plain, and the write port no longer refuses a cycle
after each row end. The bench runs `ordering` and `rows`, and the sustained workload with one lane per
ring, fail on the RTL before the mends and pass on it now.

This RTL has not been laid out to the end. The last layout of both revisions is run 027's, of the RTL
before the mends (commit 1c11526 for the base, 172fd35 for the 850 MHz revision), and the committed
views, release 1.1, `runs/signoff.csv` and the sign-off figures below are that layout's. Both revisions must
be rebuilt from synthesis and signed off again, the 850 MHz revision by its ECO rounds on the new base.
`make signoff` does both. The ECO rounds and the corner step (`eco/`, `flow/eco850.mk`,
`flow/corner_patch.py`) name no instance, and are the scripts that ran at commit 172fd35, except that
the rounds' windowed routes now keep 2.5 um around their nets' guides (1.5 um then).

Run 031 (`runs/031-mended-rtl-route-and-closure.rst`) rebuilt the present RTL from an empty build folder
and took it through the detailed route and the closure rounds, but not to a final database. Synthesis,
placement, tree and global route repeat run 030's figures exactly (83,408 cells after synthesis; +24.9 ps
and no overflow at global route). The detailed route, now on 14 pinned threads, ended with no marker in
1 h 37 min (run 029's branch: 3 h 11 min), and its database reads +28.2 ps at SS and 820 MHz on sign-off's
extraction, and -1.5 ps on one endpoint at 850 MHz. The closure stage then lost the setup margin of the
read crossbar's write row flags (`u_xbar_rd.wr_row_end[*]`, fed from `arr_wr_addr` through 12 cells, whose
budget counts from a register's late clock edge, so that the 5% OCV on the tree's insertion delay takes
about 80 ps from them): its hold repair put two buffers on
the port's shared input net, the port buffer's net came out of the windowed route 46 ps slower, and the
setup round could bring the flags back only to -17.1 ps. A setup margin on that hold repair changed
nothing, since the stage times new and changed nets without wires until it has routed them, and was taken
back. The base does not meet 820 MHz on this RTL yet, and the corner step, the final
database, the 850 MHz ECO, the views and both sign-off runs have not run on it. On the function side,
`make ci` on a clean clone of commit 7b1c229 ran `signoff run --only lock,design,bench,mutants,coverage`,
which passes design, bench (12 runs) and coverage, and mutants stay at 25 of 30 against 26, with the same
five survivors (control logic 14 of 20).

Run 029's lane-sleep design (branch `idle-lanes`) was not landed, and it is not in this repository. Its
record (`runs/029-lane-taps-and-routing-layers.rst`) describes it. The flow has taken from it the global
route's layer adjustments (0.65, 0.55 and 0.35 held back on M2 to M4 and 0.15 on M5 to M7), which took
28% off the CPU time of the first detailed route pass on run 027's tree. The idle power ratio stays a
listed miss (23.00% on run 027's base), and run 028's tree split (`scripts/tree_power.tcl`) still holds:
the array lane queues, which must take an access in any cycle, have 697 uW of the tree's 1,735 uW in idle
to themselves, and the unit gates only 221 uW.

Run 027's layout, of the RTL before the mends, is described below.

Base revision, 820 MHz (run 027). The whole sign-off run (`signoff run signoff/tsu.toml -j 8 --record`, on
commit 1c11526, 07:49 to 08:43 UTC) gave SIGNOFF OPEN with 28 checks passing; open: mutants (25 of 30
against 26, a listed miss). Routing now passes (0 router markers; run 026: 4), as do DRC (deck 0 markers),
clocks (port skew 47.318 ps against 60.975 ps at SS), setup and hold at SS, TT and FF in every mode (+7.772
ps, +3.0 ps), LVS, the static drop (worst rail 2.20%), clock slew at TT (54.2 ps), equivalence, gate
simulation, crossings, structure, constraints, power and the goals. Own checks: scan shift, four-state, SLVT
(1.03%) and the floorplan and pin checks pass; the idle power ratio is 23.00% against 15% (not met, a listed
miss).

850 MHz revision (run 027). Round 1 repeated its 56 threshold-voltage swaps and 2 sizes (58 instances
touched, 0.06% against 4%), and the corner step cleared the 12 corner markers at the nets that it routed.
The whole sign-off run (`signoff run signoff/tsu_eco850.toml -j 12 --record`, on commit 172fd35, 08:51 to
10:00 UTC) gave SIGNOFF OPEN with 29 checks passing; open: mutants (same RTL as the base). Routing (0
markers; run 026: 3), DRC, clocks (port skew 47.321 ps against 58.825 ps), frozen and the goals pass, and
setup and hold are met at 1176.5 ps in every mode and corner (+5.807 ps, +3.0 ps). Own checks: SLVT 1.08%,
scan shift, four-state, floorplan, pin order, and macros and scan order equal to the base's pass; the idle
ratio is 22.91% (not met).

`make ci` passed with an empty HOME on a clean clone of commit 7b1c229, the flow and RTL of the present
design (26 min, beside a power run and timing probes). The commits after it change documents and run
records only.

Release 1.1 (`doc/release-1.1.rst`) states run 027's databases, which are not signed off: their release runs
(`signoff run --release`, on the design files of commit 172fd35) gave SIGNOFF FAIL for the base with 29
checks passing, failed: mutants, and SIGNOFF FAIL with 30 checks passing, failed: mutants, for the 850 MHz revision. It replaces release
1.0 (`doc/release-1.0.rst`, run 022's and run 023's databases, which failed on mutants, routing, drc and
clocks).
`runs/signoff.csv` holds the figures that the latest whole run of each configuration recorded (run 027).

The detailed route and the base's closure stage and rounds, which ran on `FLOW_THREADS` (8 by default),
are now pinned at 14 threads (`DROUTE_THREADS`, `CLOSE_THREADS`), since they run alone. Run 031 took 45 min to global route, 1 h 37 min
for the detailed route, 30 min for the closure stage and 29 min for rounds `5_4_clock` to `5_5_setup`. With
the corner step, final database and views at run 027's times (about 1.5 h) and about 2.7 h for the 850 MHz
rounds beside the base's sign-off run and then the 850 MHz sign-off run, a clean `make signoff` takes about
7.5 to 8 h against the target of 4 h, which is not met. No clean `make signoff` has run end to end.
Run 019's record places the detailed route's cost in the
hold and port buffers of the late gated tree and in the grid's M3 via pads, and run 029's in the layer
adjustments. Run 027 rebuilt both revisions from the corner step on, and ran their sign-off runs and own
checks by hand in the order that `make signoff` uses (see `make signoff-prepare` below).

The table gives run 027's layout, of the RTL before the mends, except where a row names run 030 or 031.

| Target | Specification | Base revision, 820 MHz | ECO revision, 850 MHz | Run |
| --- | --- | --- | --- | --- |
| Verdict of `signoff run` | SIGNOFF PASS | SIGNOFF OPEN, 28 checks passed; open: mutants | SIGNOFF OPEN, 29 checks passed; open: mutants | run 027 |
| Verdict of `signoff run --release` | SIGNOFF PASS | SIGNOFF FAIL, 29 checks passed; failed: mutants | SIGNOFF FAIL, 30 checks passed; failed: mutants | run 027 |
| Core outline | 1.2 : 1, fixed at RTL freeze | 191.376 x 159.570 um | same (frozen) | runs 010, 017 |
| Utilization at the floorplan | 53% at freeze | 52.98% at freeze, 53.98% after the RTL changes of run 017, 54.48% with the ordering mends | same | runs 010, 017, 030 |
| Cells after placement | about 51,000 (estimate) | 81,069; 82,040 with the ordering mends | same | runs 017, 019, 030 |
| Placed WNS at SS | 0 (repair margin 45 ps) | +43.5 ps | +5.0 ps | run 017 |
| Clock skew after the tree, gated group, SS | reported | 65.7 ps (run 013: 100.5 ps) | same (frozen) | run 017 |
| Global route overflow | 0 | 0; 0 with the ordering mends | - | runs 017, 019, 031 |
| Detailed route violations | 0 | 0; 0 with the ordering mends, whose routed database reads +28.2 ps at SS before the closure rounds | 0 (round 1's window) | runs 019, 022, 023, 031 |
| Sign-off setup WNS, every corner and mode | 0 | +7.772 ps | +5.807 ps | run 027 |
| Sign-off hold WNS, every corner and mode | 0 | +3.0 ps | +3.0 ps | run 027 |
| Flow's routed report, SS setup and worst hold | within 5 ps of sign-off | +6.6 ps, +3.0 ps | +5.7 ps, +3.0 ps (round 1) | run 027 |
| Endpoints under 43 ps at 820 MHz (ECO workload) | recorded | 65 of 33,867 (24 fail at 850 MHz) | - | run 027 |
| DRC and routing rules | 0 | deck 0; router's checker 0 (run 026: 4 corner markers; run 022: 124 and 459) | deck 0; router's checker 0 (run 026: 3) | run 027 |
| LVS, GDS against the database | 0 missing | passes | passes | run 027 |
| Static IR drop per rail | 3% | worst rail 2.20% | worst rail 2.25% | run 027 |
| Register clock slew at TT | at most 60 ps | 54.2 ps, 0 pins over | 54.2 ps (frozen tree) | run 027 |
| Port skew, `clk_core`, SS | 5% of the period | 47.318 ps against 60.975 ps, 0 over (run 022: 65.956 ps) | 47.321 ps against 58.825 ps, 0 over | run 027 |
| Idle power ratio (standard cells, TT) | at most 15% | 23.00% (not met); 21.67% on the detailed route's database with the ordering mends, before the closure rounds, and the workload of one lane per ring (run 031; 20.32% at global route, run 030); lane sleep on the unlanded branch of run 029: 11.67% after the tree, 12.95% routed before the closure rounds, not signed off | 22.91% (not met) | runs 027, 029, 030, 031 |
| SLVT share | at most 32% | 1.03% | 1.08% | run 027 |
| ECO touched share | at most 4% | - | 0.06% (58 of 96,319) | run 027 |
| Detailed route time | part of a `make signoff` within 4 h | 4 h 18 min on 12 threads; 1 h 37 min on 14 threads with the ordering mends; the whole `make signoff` is still estimated at 7.5 to 8 h (not met) | - | runs 019, 031 |
| Mutants caught | 26 of 30, 14 of 20 | 25 of 30 (not met), 14 of 20, also with the ordering mends | same RTL | runs 027, 030 |
| Line and branch coverage | at least 90% each | 99.2%, 99.3%; 99.2%, 99.4% with the ordering mends | same RTL | runs 027, 030 |
| Bench figures (`stream_issue_permille`, `cmd_to_addr_cycles`, `ring_grant_permille`) | at least 1000, at most 14, at least 1000 | 1000, 7, 1000; with the ordering mends and the workload of one lane per ring, 1000, 7, 1000 (979 before the mends) | same RTL | runs 027, 030 |

Runs are listed in `runs/runs.csv` with the commit of each, and each has a record in `runs/`. The bench
figures are those of the whole sign-off runs, in `runs/signoff.csv`.

## Hand-off views

`make views VIEWS_DB=build/flow/6_final.odb VIEWS_TAG=base` writes the views for chip integration into
`build/views/base`: the GDS, a LEF abstract, timing models at SS, TT and FF, the netlist with and without
supply pins, SPEF and the SDC of each mode. `make views-update` copies the small ones into `views/base`,
with the sizes and SHA-256 checksums of the large ones in `views/base/manifest.csv`. `VIEWS_TAG=eco850` does
the same for the 850 MHz database into `views/eco850`. The committed views come from the final databases of
run 027, which are not signed off. `flow/tsu_pin_order.csv` is the block's pin order, which the
floorplan's pin placement reads, and both revisions give it exactly.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off.
It also needs OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3 and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | The test command that CI runs: the model check, the four-state check, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement, the floorplan check and `signoff run --early` on the placed database |
| `make flow-place` | Synthesis, floorplan, power grid, global placement, scan stitching and placement repair into `build/flow` |
| `make flow-groute`, `make flow-ir` | Global route and the grid's static drop on the placed database |
| `make flow-cts`, `make flow-route`, `make flow-final` | Clock tree, global and detailed route, and the final database, netlist, DEF, GDS and reports |
| `make signoff` | The rebuild of the base revision to GDS and its hand-off views, then side by side `signoff run signoff/tsu.toml --record`, the scan shift, four-state and own checks, and the 850 MHz revision's rounds and views; when the base's sign-off run has ended, `signoff run signoff/tsu_eco850.toml --record` with the 850 MHz revision's own checks (`make signoff-eco850` does the 850 MHz part alone). Two sign-off runs at once do not fit in 48 GB. Logs in `build/signoff-logs` |
| `make signoff-prepare` | Both revisions to GDS and their hand-off views, without the sign-off runs. Where the flow or the ECO has changed, run it, then `make views-update` and `make views-update VIEWS_TAG=eco850`, and commit the views before `make signoff`, whose `rebuilt` checks compare the built views with the committed ones; the 850 MHz run reads them within seconds of its start |
| `make flow-eco` | The closure ECO stage on the routed database (repair on sign-off's extraction, windowed route), which `make flow-final` runs, followed by the clock slew round `5_4_clock`, the port skew round `5_4_skew`, the setup round `5_5_setup`, the hold round `5_6_hold` and the corner spacing repair `5_7_corner` (`flow/corner_patch.py`), before the final views |
| `make corner-fault` | The corner step's failure path: the step with one pass on the hold round's database must fail on the markers that the pass leaves, without writing its result (run 027: 53 min with two tile sessions beside a sign-off run, where the step itself reached the end of its first pass in 25 min with four; each session takes up to 7 GB) |
| `make wire-keep` | Check that every net which no ECO step routed again keeps the detailed route's shapes, patches included (part of `make flow-final`) |
| `make views VIEWS_DB=... VIEWS_TAG=base`, `make views-update` | Hand-off views of a routed database into `build/views/TAG`, and the small ones with the manifest of the large ones into `views/TAG` |
| `make eco850`, `make eco850-table` | The 850 MHz ECO rounds of `eco/` on a copy of `ECO_BASE_DB` (default `build/flow/6_final.odb`), each routed incrementally and followed by the corner spacing repair, into `build/eco850`, with the table of rounds; round 1 (`eco/swap.tcl`) by default, and `ECO850_ROUNDS="round1 round2"` adds the hold round |
| `make eco850-frozen`, `make eco850-frozen-fault` | Compare the ECO database's macros and scan chain order with the base, and show the comparison failing on a copy with a moved macro |
| `make eco850-signoff`, `make eco850-own-checks` | `signoff run signoff/tsu_eco850.toml` and the own checks on the ECO database |
| `make pin-order-check` | Write the pin order from a database and compare it with `flow/tsu_pin_order.csv` |
| `make clock-stop` | Run the bench again inside a wrapper that checks that every unit clock stops while the block is idle |
| `make flow-floorplan-gds` | Stream a GDS of the floorplan stage, for the grid's DRC |
| `make scan-shift` | Flush a pattern through all 17 scan chains of `SCAN_DB` at gate level |
| `make model-check`, `make cases` | Check the reference model against an untiled walk, and regenerate the bench cases |
| `make sim BENCH_TEST=halos` | Build and run one bench run with Verilator |
| `make own-checks` | The SLVT share, the floorplan and pin check, and the idle power ratio on `SIGNOFF_DB` (default `build/flow/6_final.odb`) |

`build/` is the build folder. Every stage saves a database and is redone only when the content of its
inputs changes.
