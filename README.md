# Barathea-TSU

The TSU is the tile scheduler of an edge camera NPU, implemented in ASAP7. It holds a fused group of up
to six layer slots (`SLOTS = 6`), and for each tile command it walks the group from the last layer to
the first to find every layer's input window, issues one 32-bit address stream per slot, and moves MAC
array data through one 128 x 64 ring buffer per slot while it saves and restores the halos that
neighbouring tiles share in four 256 x 64 overlap caches. The block is flat, with 10 SRAM macros, and
targets 820 MHz for the base revision and 850 MHz after a timing ECO. The ring buffers stand in two rows
west of centre with the lane street between them, and the caches east of them around one channel.

![Final routed layout of the base revision, run 026](runs/026-final.png)

The specification is in `doc/interface.rst` (ports, registers and behaviour), `doc/plan.rst` (units,
clocking, floorplan and the derived sizes) and `doc/design_review.rst` (faults found in the plan and the
tests that cover them). `doc/integration.rst` is the guide for chip integration. Run records are in
`runs/`.

## Status

Nothing is signed off. Run 026 rebuilt the base revision from the clock round with two new steps, a
round that holds the port registers near the mean clock arrival (`5_4_skew`) and a repair of the corner
spacing markers that the ECO windows leave (`5_7_corner`), and built the 850 MHz revision again on it.

Base revision, 820 MHz (run 026). The whole sign-off run (`signoff run signoff/tsu.toml --record`, on
commit caa0c64, 03:11 to 04:26 UTC) gave SIGNOFF FAIL with 25 checks passing. Port skew and DRC now pass:
the clocks check puts the latest port register 47.3 ps after the mean at SS against 60.975 ps (58.825 ps at
850 MHz), and the deck finds no marker. Both checks still read as failed in that run only because their
pending rows, which nothing failed under any more, were removed during the run (commit a91781b). Open, each
a listed miss: routing (4 corner-to-corner markers on M3 in the router's checker, down from 459; 3 of them the step
lost through a fault in its marker keys, found after the run) and mutants
(25 of 30 against 26). Met: setup and hold at SS, TT and FF in every mode (+7.8 ps, +3.0 ps), LVS, the
static drop (worst rail 2.20%), clock slew at TT (54.2 ps), equivalence, gate simulation, crossings, structure,
constraints, power and the goals; the scan shift, four-state, SLVT (1.03%), floorplan and pin checks.
The idle power ratio is 23.00% against 15% (not met, a listed miss).

850 MHz revision (run 026). Round 1 repeated run 023's 56 threshold-voltage swaps and 2 sizes (58
instances touched, 0.06% against 4%; +5.7 ps at SS in the flow's report), and the corner step cleared 14 of
the 19 corner markers between two nets that it listed and left 5. The own checks pass on it but for the idle
ratio (22.91%): SLVT 1.08%, scan shift, four-state, floorplan, pin order, and macros and scan order equal to
the base's. Its whole sign-off run (`signoff run signoff/tsu_eco850.toml -j 12 --record`, on commit
5d8eddc, 04:37 to 05:38 UTC) gave SIGNOFF OPEN with 28 checks passing; open: mutants and routing (3
corner-to-corner markers on M3, the 3 that the corner step lost through the fault in its marker keys). Port
skew passes at 850 MHz (47.321 ps against 58.825 ps), the deck finds no marker, frozen passes, and setup and
hold are met at 1176.5 ps in every mode and corner (+5.8 ps, +3.0 ps).

`make ci` passed with an empty HOME on clean clones of commits 7915443 (39 min), 4914f9c (41 min) and
5d8eddc (45 min); the commits after 5d8eddc change documents, records and the pending list only.

Earlier results: run 022 (base) gave SIGNOFF FAIL with 25 checks passing and run 023 (850 MHz) SIGNOFF OPEN
with 26; release 1.0 (`doc/release-1.0.rst`) states those databases, which are not signed off, and its
release runs (run 025) failed on mutants, routing, drc and clocks. `runs/signoff.csv` holds the figures that the
latest whole run of each configuration recorded (run 026 for both).

Detailed routing is the long stage (4 h 18 min on 12 threads in run 019), against a target of 4 h for the
whole `make signoff`, which is not met, and a clean `make signoff` from an empty build folder has not been
run end to end; run 019's record places the cost in the hold and port buffers of the late gated tree and in
the grid's M3 via pads. Run 026's `make signoff` ran on a build folder rebuilt from the clock round.

| Target | Specification | Base revision, 820 MHz | ECO revision, 850 MHz | Run |
| --- | --- | --- | --- | --- |
| Verdict of `signoff run` | SIGNOFF PASS | SIGNOFF FAIL, 25 checks passed; failed: drc, clocks (only on their pending rows, removed during the run); open: mutants, routing | SIGNOFF OPEN, 28 checks passed; open: mutants, routing | run 026 |
| Verdict of `signoff run --release` | SIGNOFF PASS | SIGNOFF FAIL, 26 checks passed; failed: mutants, routing, drc, clocks | SIGNOFF FAIL, 27 checks passed; failed: mutants, routing, drc, clocks | run 025 |
| Core outline | 1.2 : 1, fixed at RTL freeze | 191.376 x 159.570 um | same (frozen) | runs 010, 017 |
| Utilization at the floorplan | 53% at freeze | 52.98% at freeze, 53.98% after the RTL changes | same | runs 010, 017 |
| Cells after placement | about 51,000 (estimate) | 81,069 | same | runs 017, 019 |
| Placed WNS at SS | 0 (repair margin 45 ps) | +43.5 ps | +5.0 ps | run 017 |
| Clock skew after the tree, gated group, SS | reported | 65.7 ps (run 013: 100.5 ps) | same (frozen) | run 017 |
| Global route overflow | 0 | 0 | - | runs 017, 019 |
| Detailed route violations | 0 | 0 | 0 (round 1's window) | runs 019, 022, 023 |
| Sign-off setup WNS, every corner and mode | 0 | +7.772 ps | +5.807 ps | run 026 |
| Sign-off hold WNS, every corner and mode | 0 | +3.0 ps | +3.0 ps | run 026 |
| Flow's routed report, SS setup and worst hold | within 5 ps of sign-off | +6.6 ps, +3.0 ps | +5.7 ps, +3.1 ps | run 026 |
| Endpoints under 43 ps at 820 MHz (ECO workload) | recorded | 65 of 33,867 (24 fail at 850 MHz) | - | run 026 |
| DRC and routing rules | 0 | deck 0; router's checker 4 corner-to-corner markers on M3 (run 022: 124 and 459) | deck 0; router's checker 3 on M3 | run 026 |
| LVS, GDS against the database | 0 missing | passes | passes | run 026 |
| Static IR drop per rail | 3% | worst rail 2.20% | worst rail 2.25% | run 026 |
| Register clock slew at TT | at most 60 ps | 54.2 ps, 0 pins over | 54.2 ps (frozen tree) | run 026 |
| Port skew, `clk_core`, SS | 5% of the period | 47.318 ps against 60.975 ps, 0 over (run 022: 65.956 ps) | 47.321 ps against 58.825 ps, 0 over | run 026 |
| Idle power ratio (standard cells, TT) | at most 15% | 23.00% (not met) | 22.91% (not met) | run 026 |
| SLVT share | at most 32% | 1.03% | 1.08% | run 026 |
| ECO touched share | at most 4% | - | 0.06% (58 of 96,319) | run 026 |
| Detailed route time | part of a `make signoff` within 4 h | 4 h 18 min on 12 threads; not met | - | run 019 |
| Mutants caught | 26 of 30, 14 of 20 | 25 of 30 (not met), 14 of 20 | same RTL | run 026 |
| Line and branch coverage | at least 90% each | 99.2%, 99.3% | same RTL | run 026 |
| Bench figures (`stream_issue_permille`, `cmd_to_addr_cycles`, `ring_grant_permille`) | at least 1000, at most 14, at least 1000 | 1000, 7, 1000 | same RTL | run 026 |

Runs are listed in `runs/runs.csv` with the commit of each, and each has a record in `runs/`. The bench
figures are those of the whole sign-off runs, in `runs/signoff.csv`.

## Hand-off views

`make views VIEWS_DB=build/flow/6_final.odb VIEWS_TAG=base` writes the views for chip integration into
`build/views/base`: the GDS, a LEF abstract, timing models at SS, TT and FF, the netlist with and without
supply pins, SPEF and the SDC of each mode. `make views-update` copies the small ones into `views/base`,
with the sizes and SHA-256 checksums of the large ones in `views/base/manifest.csv`. `VIEWS_TAG=eco850` does
the same for the 850 MHz database into `views/eco850`. The committed views come from the final databases of
run 026, which are not signed off. `flow/tsu_pin_order.csv` is the block's pin order, which the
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
| `make flow-eco` | The closure ECO stage on the routed database (repair on sign-off's extraction, windowed route), which `make flow-final` runs, followed by the clock slew round `5_4_clock`, the port skew round `5_4_skew`, the setup round `5_5_setup`, the hold round `5_6_hold` and the corner spacing repair `5_7_corner` (`flow/corner_patch.py`), before the final views |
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
