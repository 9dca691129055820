# Barathea-TSU

The TSU is the tile scheduler of an edge camera NPU, implemented in ASAP7. It holds a fused group of up
to six layer slots (`SLOTS = 6`), and for each tile command it walks the group from the last layer to
the first to find every layer's input window, issues one 32-bit address stream per slot, and moves MAC
array data through one 128 x 64 ring buffer per slot while it saves and restores the halos that
neighbouring tiles share in four 256 x 64 overlap caches. The block is flat, with 10 SRAM macros, and
targets 820 MHz for the base revision and 850 MHz after a timing ECO. The ring buffers stand in two rows
west of centre with the lane street between them, and the caches east of them around one channel.

![Routed layout at SLOTS = 6, run 019](runs/019-routed.png)

The specification is in `doc/interface.rst` (ports, registers and behaviour), `doc/plan.rst` (units,
clocking, floorplan and the derived sizes) and `doc/design_review.rst` (faults found in the plan and the
tests that cover them). `doc/integration.rst` is the guide for chip integration. Run records are in
`runs/`.

## Status

The design is not signed off. The figures below come from the commits named in their rows. `make ci` passed
on a clean clone of commit 1a06ca0 with an empty HOME (63 minutes, beside a detailed route); later commits
change only documents, run records and `signoff/pending`.

The RTL was frozen at commit 6cc7517 (`SLOTS = 6`, core 191.376 x 159.570 um, die 195.696 x 163.890 um)
and changed three times since, each for a named report or test (`doc/plan.rst`, RTL freeze): the lane
queues are clock gated (idle power), the read crossbar checks its ordering terms a cycle ahead (setup),
and lane writes to one ring keep acceptance order (a bench case at the overlap controller's limit found
stale restored data). Run 013 routed the frozen RTL and ran `make signoff` whole: SIGNOFF FAIL. Run 017
rebuilt the changed RTL with the closure fixes (grid via spacing, a buffer at every port, a 45 ps setup
margin toward 850 MHz, narrower leaf clusters) through global route, and run 019 rebuilt it from placement
with the port naming fix, with the same placement and tree, and routed it clean (0 markers, 0 antenna
violations) in 4 h 18 min. On sign-off's extraction its routed database reads +26.5 ps of setup at
820 MHz (73 endpoints under 43 ps) and -16.5 ps at 850 MHz, with hold at -17.1 ps (SS) and -7.9 ps (FF). Run 019's routed database has not been through the closure ECO, the final
stage or sign-off.

Closed since run 013: structure and crossings entries (pass on run 013's database), the flow's routed
timing report (within 0.7 ps of sign-off, run 014), the grid's V6 spacing and M6 width markers on the
whole floorplan GDS (run 015), the setup miss of run 013's head_word path (restructured), the bench case
at the overlap controller's limit, and the control-logic mutant bar (14 of 20). Open, each in
`signoff/pending` with its figure: idle power (21.44% after run 019's tree, against 15%, after four
attempts), slack, DRC, electrical and clock slew on a routed database of the new flow, the mutant bar over
all modules (25 of 30, five survivors that cannot show at the ports), record and the rebuilt views.

Detailed routing is the long stage: run 019's first two passes took 68.5 and 90.6 min on 12 threads. Run
019's record places the cost in the crowd of hold and port buffers along the west edge (2.7 times the
router's time per cell of the east logic) and in the grid's M3 via pads, which meet 595 of the M3 spacing
markers; the hold buffers (10,543, three quarters between registers) come from the skew of the late
gated tree, so the fix lies in the tree, not in a router setting. The closure ECO stage now routes only
the changed nets, in a window of the die with every other net held as special wiring (40 hold buffers routed clean on a copy of run 013's database; not yet run on a rebuilt database).
The 850 MHz revision is scripted in `eco/` with `signoff/tsu_eco850.toml`; on run 013's database its two
rounds met 850 MHz setup before routing with 2.32% of the instances touched (limit 4%), and it has not been
routed or signed off.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core outline | 1.2 : 1, fixed at RTL freeze | 191.376 x 159.570 um | runs 010, 017 |
| Utilization at the floorplan | 53% at freeze | 52.98% at freeze, 53.98% after the RTL changes | runs 010, 017 |
| Cells after placement | about 51,000 (estimate) | 81,069 | runs 017, 019 |
| Placed WNS at SS, 820 MHz | 0 (repair margin 45 ps) | +43.5 ps, 0 endpoints under 43 ps | run 017 |
| Placed WNS at SS, 850 MHz | reported | +5.0 ps, 0 violating | run 017 |
| Clock skew after the tree, gated group, SS | reported | 65.7 ps (run 013: 100.5 ps) | run 017 |
| Cells after the tree and hold repair | reported | 96,096 (10,543 hold buffers) | runs 017, 019 |
| Global route overflow | 0 | 0 | runs 017, 019 |
| WNS at SS after global route, 820 MHz | 0 | +44.6 ps | run 019 |
| Idle power ratio (standard cells, TT) | at most 15% | 21.44% after the tree (not met); 24.76% routed in run 013 | runs 019, 013 |
| SLVT share | at most 32% | 0.8% after the tree | run 017 |
| Sign-off setup WNS at SS, 820 MHz | 0 | -20.3 ps on run 013 | run 013, signoff |
| Sign-off hold at SS, TT, FF | 0 | -26.5, -29.3, -35.1 ps on run 013 | run 013, signoff |
| Flow's routed report against sign-off | within 5 ps | 0.0 ps setup, 0.5 ps hold | run 014 |
| Grid DRC (V6.S.1-2-3, M6.W.2) | 0 | 0 on the floorplan GDS (run 013: 17,219 and 283) | run 015 |
| Static IR drop per rail (estimate) | 3% | 1.78% VDD, 2.07% VSS on the new grid (flow's analysis); sign-off read 2.56% and 2.78% on run 013's grid | runs 015, 013 |
| Detailed route violations | 0 | 0 on run 013, 0 on run 019 | runs 013, 019 |
| Routed WNS at SS, flow report on sign-off's extraction | 0 at 820 MHz | +26.5 ps at 820 MHz, -16.5 ps at 850 MHz; hold -17.1 ps (SS), -7.9 ps (FF), before the closure ECO | run 019 |
| Detailed route time | part of a `make signoff` within 4 h | 2 h 52 min on 14 threads (run 013), 4 h 18 min on 12 threads (run 019); not met | runs 013, 019 |
| ECO touched share at 850 MHz | at most 4% | 2.32% before routing, on run 013's database | run 020 |
| `stream_issue_permille` | at least 1000 | 1000 | bench, commit 518d320 |
| `cmd_to_addr_cycles` | at most `SLOTS + 8` (14) | 7 | bench, commit 518d320 |
| `ring_grant_permille` | at least 1000 | 1000 | bench, commit 518d320 |
| `tile_gap_cycles` | recorded | 149 | bench, commit 518d320 |
| Mutants caught | 26 of 30, 14 of 20 | 25 of 30 (not met), 14 of 20 | mutants, commit 8b4321d |
| Line and branch coverage | at least 90% each | passes | CI, commit 0981940 |

Runs are listed in `runs/runs.csv` with the commit of each, and each has a record in `runs/`. The bench
figures come from `signoff run signoff/tsu.toml --only lock,design,bench` on the named commit.

## Hand-off views

`make views VIEWS_DB=build/flow/6_final.odb VIEWS_TAG=base` writes the views for chip integration into
`build/views/base`: the GDS, a LEF abstract, timing models at SS, TT and FF, the netlist with and without
supply pins, SPEF and the SDC of each mode. `make views-update` copies the small ones into `views/base`,
with the sizes and SHA-256 checksums of the large ones in `views/base/manifest.csv`. The views committed
now come from the routed database of run 013, which is not signed off. `flow/tsu_pin_order.csv` is the
block's pin order, which the floorplan's pin placement reads.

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
| `make signoff` | The rebuild to GDS, the hand-off views, and side by side `signoff run signoff/tsu.toml --record`, the scan shift, four-state and own checks, with their logs in `build/signoff-logs` |
| `make flow-eco` | The closure ECO stage on the routed database (repair on the extraction, incremental route), which `make flow-final` runs before the final views |
| `make views VIEWS_DB=... VIEWS_TAG=base`, `make views-update` | Hand-off views of a routed database into `build/views/TAG`, and the small ones with the manifest of the large ones into `views/TAG` |
| `make eco850`, `make eco850-table` | The 850 MHz ECO rounds of `eco/` on a copy of `ECO_BASE_DB` (default `build/flow/6_final.odb`), each routed incrementally, into `build/eco850`, with the table of rounds |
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
