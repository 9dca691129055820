# Barathea-TSU

The TSU is the tile scheduler of an edge camera NPU, implemented in ASAP7. It holds a fused group of up
to six layer slots (`SLOTS = 6`), and for each tile command it walks the group from the last layer to
the first to find every layer's input window, issues one 32-bit address stream per slot, and moves MAC
array data through one 128 x 64 ring buffer per slot while it saves and restores the halos that
neighbouring tiles share in four 256 x 64 overlap caches. The block is flat, with 10 SRAM macros, and
targets 820 MHz for the base revision and 850 MHz after a timing ECO. The ring buffers stand in two rows
west of centre with the lane street between them, and the caches east of them around one channel.

![Final routed layout of the base revision, run 021](runs/021-final.png)

The specification is in `doc/interface.rst` (ports, registers and behaviour), `doc/plan.rst` (units,
clocking, floorplan and the derived sizes) and `doc/design_review.rst` (faults found in the plan and the
tests that cover them). `doc/integration.rst` is the guide for chip integration. Run records are in
`runs/`.

## Status

Nothing is signed off, and release 1.0 is not made. The figures below come from the commits and runs named
in their rows; the sign-off figures of the base revision come from run 021 (`signoff run
signoff/tsu.toml --record` on commit dc8789c, recorded in `runs/signoff.csv`). `make ci` passed on a clean
clone of commit e383951 with an empty HOME in about 50 minutes; later commits change only documents and run
records.

Base revision, 820 MHz (run 021). Run 019's routed database went through the closure ECO stage and two
closure rounds (a setup round that swaps threshold-voltage flavours first, which keeps every wire, and a
hold round), then the final stage, the hand-off views and sign-off. Sign-off gave SIGNOFF FAIL with 19
checks passing. Met: setup and hold at SS, TT and FF in every mode (+5.2 ps and +2.9 ps), slew,
capacitance and port buffers, the grid's via DRC of run 013, equivalence, gate simulation, crossings,
structure, constraints, power and the goals; the scan shift, four-state, SLVT, floorplan and pin checks.
Not met, each in `signoff/pending` with its figure:

- Routing, DRC and LVS: the closure ECO stage extracted the routed wires in the session that wrote its
  database, which dropped 171,437 of the router's 176,042 patches; sign-off then read 19,067 M2
  minimum-area and 19,205 V1 enclosure markers, and 15 M2 shapes missing from the GDS. The stage now
  extracts in a session of its own and `make wire-keep` checks every unrouted net's shapes against the
  detailed route (commit d2ef835); the rebuild from the stage (run 022) had not finished at this commit, and
  run 019's plain detailed route passes the deck's DRC.
- Static drop on VSS: 3.40% against 3%, at ring macro 5, on the grid whose M6 to M7 cuts were thinned to
  clear V6 spacing.
- Clock slew at TT: 67 of 15,574 register clock pins over 60 ps (worst 98.8 ps).
- Idle power: 22.59% of the workload's standard-cell power against 15%, after four attempts, with its
  cause (the clock tree ahead of the gates).
- Mutants: 25 of 30 over all modules against 26 (control logic 14 of 20, met).
- Macro models: the ring model cannot be built alone, since its same-word check watches the design's core
  reset by an upward name (`macros`, one of 11 items).

850 MHz revision. On run 021's base the clock raised to 1176.5 ps reads -20.4 ps (22 endpoints). The ECO's
first round stopped twice at its first threshold-voltage swap with a crash inside OpenROAD (signal 11 in
the global router's callback on `swapMaster`), so the revision was not built and
`signoff/tsu_eco850.toml` has not judged it. On run 019's database the same round met 850 MHz with 139
instances touched (0.14%, limit 4%) before routing.

Detailed routing is the long stage (4 h 18 min on 12 threads in run 019), against a target of 4 h for the
whole `make signoff`; run 019's record places the cost in the hold and port buffers of the late gated
tree and in the grid's M3 via pads.

| Target | Specification | Base revision, 820 MHz | ECO revision, 850 MHz | Run |
| --- | --- | --- | --- | --- |
| Verdict of `signoff run` | SIGNOFF PASS | SIGNOFF FAIL, 19 checks passed | not run (revision not built) | run 021 |
| Core outline | 1.2 : 1, fixed at RTL freeze | 191.376 x 159.570 um | same (frozen) | runs 010, 017 |
| Utilization at the floorplan | 53% at freeze | 52.98% at freeze, 53.98% after the RTL changes | same | runs 010, 017 |
| Cells after placement | about 51,000 (estimate) | 81,069 | same | runs 017, 019 |
| Placed WNS at SS | 0 (repair margin 45 ps) | +43.5 ps | +5.0 ps | run 017 |
| Clock skew after the tree, gated group, SS | reported | 65.7 ps (run 013: 100.5 ps) | same (frozen) | run 017 |
| Cells after the tree and hold repair | reported | 96,096 (10,543 hold buffers) | same | runs 017, 019 |
| Global route overflow | 0 | 0 | - | runs 017, 019 |
| Detailed route violations | 0 | 0 | - | run 019 |
| Sign-off setup WNS, every corner and mode | 0 | +5.2 ps (SS, `func`) | -20.4 ps on the base before the ECO (flow report) | run 021 |
| Sign-off hold WNS, every corner and mode | 0 | +2.9 ps | not judged | run 021 |
| Flow's routed report against sign-off | within 5 ps | 0.0 ps setup, 0.5 ps hold (run 014); +5.1 ps against +5.2 ps setup (run 021) | - | runs 014, 021 |
| Endpoints under 43 ps at 820 MHz (ECO workload) | recorded | 69 of 33,867 | - | run 021 |
| DRC and routing rules | 0 | 19,205 V1.M2.EN.2 and more, from patches lost in the closure ECO stage (fixed in commit d2ef835, not yet rerun) | - | run 021 |
| LVS, GDS against the database | 0 missing | 15 M2 shapes missing from the GDS | - | run 021 |
| Static IR drop per rail | 3% | VDD 2.95%, VSS 3.40% | - | run 021 |
| Register clock slew at TT | at most 60 ps | 98.8 ps, 67 of 15,574 pins over | - | run 021 |
| Idle power ratio (standard cells, TT) | at most 15% | 22.59% (not met) | not built | run 021 |
| SLVT share | at most 32% | 1.0% | not built | run 021 |
| ECO touched share | at most 4% | - | 0.14% before routing on run 019's database; not built on run 021's | runs 021, 020 |
| Detailed route time | part of a `make signoff` within 4 h | 4 h 18 min on 12 threads; not met | - | run 019 |
| `stream_issue_permille` | at least 1000 | 1000 | same RTL | run 021 |
| `cmd_to_addr_cycles` | at most `SLOTS + 8` (14) | 7 | same RTL | run 021 |
| `ring_grant_permille` | at least 1000 | 1000 | same RTL | run 021 |
| `tile_gap_cycles` | recorded | 149 | same RTL | run 021 |
| Mutants caught | 26 of 30, 14 of 20 | 25 of 30 (not met), 14 of 20 | same RTL | mutants, commit 8b4321d |
| Line and branch coverage | at least 90% each | passes | same RTL | run 021 |

Runs are listed in `runs/runs.csv` with the commit of each, and each has a record in `runs/`. The bench
figures of run 021 are those of its whole sign-off run, in `runs/signoff.csv`.

## Hand-off views

`make views VIEWS_DB=build/flow/6_final.odb VIEWS_TAG=base` writes the views for chip integration into
`build/views/base`: the GDS, a LEF abstract, timing models at SS, TT and FF, the netlist with and without
supply pins, SPEF and the SDC of each mode. `make views-update` copies the small ones into `views/base`,
with the sizes and SHA-256 checksums of the large ones in `views/base/manifest.csv`. The views committed
now come from the final database of run 021, which is not signed off; `views/eco850` does not exist yet. `flow/tsu_pin_order.csv` is the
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
| `make signoff` | The rebuild of the base revision to GDS and its hand-off views, then side by side `signoff run signoff/tsu.toml --record`, the scan shift, four-state and own checks, and the 850 MHz revision (`make signoff-eco850`: its rounds, views and `signoff run signoff/tsu_eco850.toml --record` with its own checks), with their logs in `build/signoff-logs` |
| `make flow-eco` | The closure ECO stage on the routed database (repair on sign-off's extraction, windowed route), which `make flow-final` runs, followed by the clock slew round `5_4_clock`, the setup round `5_5_setup` and the hold round `5_6_hold`, before the final views |
| `make wire-keep` | Check that every net which no ECO step routed again keeps the detailed route's shapes, patches included (part of `make flow-final`) |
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
