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

Nothing is signed off; in each revision mutants are the one open check of `signoff run`, and the idle
power ratio is the one own check that fails. Run 027 fixed the corner spacing step (`5_7_corner`), which
had lost three corner markers through its marker keys, rebuilt both revisions from the hold round on, and
ran sign-off on each with `--record`.

Runs 028 and 029 changed no database of main. Run 028 split the always-on clock tree of run 027's base by
the sinks below each buffer (`scripts/tree_power.tcl`): the array lane queues, which must take an access in
any cycle, have 697 uW of the tree's 1,735 uW in idle to themselves, and the unit gates only 221 uW, so the
next step that run 027 named (enables registered a cycle ahead) could not reach 15%. Lanes that sleep after
16 quiet edges with ready low, each behind its own gate fed early in the tree, change the array interface
and are held on the branch `idle-lanes` (interface specification, RTL, testbench, tree stage, constraints
and plan; bench, four-state, clock-stop, coverage and mutants run on it give the same verdicts as main).
Run 029 gave each lane gate a tap buffer of its own and put the macros' clock buffers at their feeds, and
the branch's tree then met hold (+9.3 ps) and missed setup by 5.4 ps after repair, with the idle ratio at
11.67% after the tree and 11.73% after global route, against 21.44% for main's design at the same stage
(run 019). Global routing with less held back on M5 to M7 and more on M2 to M4 took 28% off the CPU time
of the detailed router's first pass on run 027's tree, and the branch takes it. The branch then routed with no marker in 3 h 11 min on 12 threads (run 027's base: 4 h 18 min), and its routed database, before the closure rounds, reads +34.9 ps of setup at SS and an idle ratio of 12.95%.
The closure rounds, the 850 MHz ECO and sign-off have not run on the branch, so main keeps run 027's
design (`runs/029-lane-taps-and-routing-layers.rst`; `runs/028-idle-tree-and-lane-sleep.rst` also
rebuilt main's base from a clean clone to global route, identical up to the tree's repair).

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

`make ci` passed with an empty HOME on clean clones of commits 7915443 (39 min), 4914f9c (41 min) and
5d8eddc (45 min). It passed again on commit 172fd35 (55 min, beside a sign-off run); the commits after it change
documents, run records and one comment line of `flow/eco.mk` only.

Release 1.1 (`doc/release-1.1.rst`) states run 027's databases, which are not signed off: their release runs
(`signoff run --release`, on the design files of commit 172fd35) gave SIGNOFF FAIL for the base with 29
checks passing, failed: mutants, and SIGNOFF FAIL with 30 checks passing, failed: mutants, for the 850 MHz revision. It replaces release
1.0 (`doc/release-1.0.rst`, run 022's and run 023's databases, which failed on mutants, routing, drc and
clocks).
`runs/signoff.csv` holds the figures that the latest whole run of each configuration recorded (run 027).

Detailed routing is the long stage (4 h 18 min on 12 threads in run 019), against a target of 4 h for the
whole `make signoff`, which is not met, and a clean `make signoff` from an empty build folder has not been
run end to end. Run 028 ran it from an empty folder to global route in 80 minutes, with the thread counts
that run 027's logs show (8 to the scan stage, 12 after), and every database up to the tree's repair came
out identical; the global route's database differs in its bytes only, and the detailed route was not rerun.
Run 019's record places the cost in the hold and port buffers of the late gated tree and in the grid's M3
via pads. Run 029 found a second term in the global route's layer adjustments, which left M2 and M3 crowded
while M6 and M7 stood at 22% and 10%: with 0.65, 0.55 and 0.35 held back on M2 to M4 and 0.15 above, the first pass of the detailed route on run 027's tree took 7.2 h of CPU time against 10.1 h and left 13% fewer markers, and the branch's whole detailed route took 3 h 11 min (CPU 30.1 h against 41.6 h). The 4 h target for the whole `make signoff` is still not met. Run 027 rebuilt both revisions from the corner step on, and ran their sign-off runs
and own checks by hand in the order that `make signoff` uses (see `make signoff-prepare` below).

| Target | Specification | Base revision, 820 MHz | ECO revision, 850 MHz | Run |
| --- | --- | --- | --- | --- |
| Verdict of `signoff run` | SIGNOFF PASS | SIGNOFF OPEN, 28 checks passed; open: mutants | SIGNOFF OPEN, 29 checks passed; open: mutants | run 027 |
| Verdict of `signoff run --release` | SIGNOFF PASS | SIGNOFF FAIL, 29 checks passed; failed: mutants | SIGNOFF FAIL, 30 checks passed; failed: mutants | run 027 |
| Core outline | 1.2 : 1, fixed at RTL freeze | 191.376 x 159.570 um | same (frozen) | runs 010, 017 |
| Utilization at the floorplan | 53% at freeze | 52.98% at freeze, 53.98% after the RTL changes | same | runs 010, 017 |
| Cells after placement | about 51,000 (estimate) | 81,069 | same | runs 017, 019 |
| Placed WNS at SS | 0 (repair margin 45 ps) | +43.5 ps | +5.0 ps | run 017 |
| Clock skew after the tree, gated group, SS | reported | 65.7 ps (run 013: 100.5 ps) | same (frozen) | run 017 |
| Global route overflow | 0 | 0 | - | runs 017, 019 |
| Detailed route violations | 0 | 0 | 0 (round 1's window) | runs 019, 022, 023 |
| Sign-off setup WNS, every corner and mode | 0 | +7.772 ps | +5.807 ps | run 027 |
| Sign-off hold WNS, every corner and mode | 0 | +3.0 ps | +3.0 ps | run 027 |
| Flow's routed report, SS setup and worst hold | within 5 ps of sign-off | +6.6 ps, +3.0 ps | +5.7 ps, +3.0 ps (round 1) | run 027 |
| Endpoints under 43 ps at 820 MHz (ECO workload) | recorded | 65 of 33,867 (24 fail at 850 MHz) | - | run 027 |
| DRC and routing rules | 0 | deck 0; router's checker 0 (run 026: 4 corner markers; run 022: 124 and 459) | deck 0; router's checker 0 (run 026: 3) | run 027 |
| LVS, GDS against the database | 0 missing | passes | passes | run 027 |
| Static IR drop per rail | 3% | worst rail 2.20% | worst rail 2.25% | run 027 |
| Register clock slew at TT | at most 60 ps | 54.2 ps, 0 pins over | 54.2 ps (frozen tree) | run 027 |
| Port skew, `clk_core`, SS | 5% of the period | 47.318 ps against 60.975 ps, 0 over (run 022: 65.956 ps) | 47.321 ps against 58.825 ps, 0 over | run 027 |
| Idle power ratio (standard cells, TT) | at most 15% | 23.00% (not met); lane sleep on branch `idle-lanes`: 11.67% after the tree, 12.95% routed before the closure rounds, not signed off | 22.91% (not met) | runs 027, 029 |
| SLVT share | at most 32% | 1.03% | 1.08% | run 027 |
| ECO touched share | at most 4% | - | 0.06% (58 of 96,319) | run 027 |
| Detailed route time | part of a `make signoff` within 4 h | 4 h 18 min on 12 threads; not met; branch `idle-lanes`: 3 h 11 min | - | runs 019, 029 |
| Mutants caught | 26 of 30, 14 of 20 | 25 of 30 (not met), 14 of 20 | same RTL | run 027 |
| Line and branch coverage | at least 90% each | 99.2%, 99.3% | same RTL | run 027 |
| Bench figures (`stream_issue_permille`, `cmd_to_addr_cycles`, `ring_grant_permille`) | at least 1000, at most 14, at least 1000 | 1000, 7, 1000 | same RTL | run 027 |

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
