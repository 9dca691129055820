# Barathea-TSU

The TSU is the tile scheduler of an edge camera NPU, implemented in ASAP7. It holds a fused group of up
to six layer slots (`SLOTS = 6`), and for each tile command it walks the group from the last layer to
the first to find every layer's input window, issues one 32-bit address stream per slot, and moves MAC
array data through one 128 x 64 ring buffer per slot while it saves and restores the halos that
neighbouring tiles share in four 256 x 64 overlap caches. The block is flat, with 10 SRAM macros, and
targets 820 MHz for the base revision and 850 MHz after a timing ECO. The ring buffers stand in two rows
west of centre with the lane street between them, and the caches east of them around one channel.

![Placed cells and macros at SLOTS = 6, run 011](runs/011-placement-cells.png)

The specification is in `doc/interface.rst` (ports, registers and behaviour), `doc/plan.rst` (units,
clocking, floorplan and the derived sizes) and `doc/design_review.rst` (faults found in the plan and the
tests that cover them). Run records are in `runs/`.

## Status

The design is not signed off. The RTL is frozen at commit 6cc7517 (`SLOTS = 6`, core 191.376 x 159.570
um, die 195.696 x 163.890 um, see `doc/plan.rst`, RTL freeze). Run 013 (flow scripts of commit 8e425e3)
took the design to a routed database with no router or antenna violations and a GDS, and `make signoff`
ran whole on it: SIGNOFF FAIL, with 20 checks passed (lvs, ir, gatesim, equiv, rtl, power and the rest),
failed structure, crossings, routing (a stale pending row, now removed), drc, clocks, electrical and
record, and open mutants and slack. Each miss stands in `signoff/pending` with its figure. Closed: RTL and
bench (14 items), coverage, CI, floorplan, scan chains and the scan shift simulation on the routed
database, LVS and static drop. Open: the pending rows and the 850 MHz revision.

![Routed layout, run 013](runs/013-routed.png)

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Instances after placement | about 51,000 | 77,609 | run 010 |
| Placed WNS at SS, 820 MHz, ideal clocks | within 5% of the period (-61 ps) | +17.2 ps, TNS 0 | run 010 |
| Placed WNS at SS, 850 MHz, ideal clocks | reported | -25.8 ps, TNS -359.9 ps | run 010 |
| Endpoints under 43 ps at 820 MHz | recorded | 33 | run 008 |
| Utilization at the floorplan | 53% | 52.98% | run 010 |
| Core outline | 1.2 : 1 | 191.376 x 159.570 um | run 010 |
| Global route overflow | 0 | 0 after the clock tree and hold repair | run 012 |
| WNS at SS after the clock tree, 820 MHz | 0 | -0.3 ps, TNS -0.3 ps | run 012 |
| Worst hold at SS after the clock tree | 0 | -85.8 ps (hold repair left misses) | run 012 |
| Cells after the clock tree and repair | about 51,000 | 98,600 | run 012 |
| Clock skew at SS after the tree (gated, ungated, macro) | reported | 87, 54, 95 ps | run 012 |
| Static IR drop per rail (estimate) | 3% | VDD 1.55%, VSS 1.42% | run 010 |
| SLVT share | at most 32% | 0% placed, 0.6% after the clock tree | runs 010 and 012 |
| `stream_issue_permille` | at least 1000 | 1000 | bench, commit 050c402 |
| `cmd_to_addr_cycles` | at most `SLOTS + 8` (14) | 7 | bench, commit 050c402 |
| `ring_grant_permille` | at least 1000 | 1000 | bench, commit 050c402 |
| `tile_gap_cycles` | recorded | 149 | bench, commit 050c402 |
| Mutants caught | 26 of 30, 14 of 20 | 25 of 30, 13 of 20 | mutants, commit 6f86daf |
| Line and branch coverage | at least 90% each | 99.17%, 99.33% | coverage, commit 6f86daf |
| Idle power ratio (standard cells, TT) | at most 15% | 24.76% on the routed database (not met) | run 013, `make signoff` own checks |
| Cells after the clock tree and repair, run 013 | about 51,000 | 91,701 (10,150 hold buffers) | run 013 |
| Detailed route violations | 0 | 0 after eight passes, 0 antenna | run 013 |
| Sign-off setup WNS at SS, 820 MHz | 0 | -20.3 ps, 3 endpoints | run 013, signoff |
| Sign-off hold at SS, TT, FF | 0 | -26.5, -29.3, -35.1 ps (26, 49, 132 endpoints) | run 013, signoff |
| DRC (KLayout deck) | 0 | 17,219 V6 spacing, 283 M6 width in grid vias | run 013, signoff |
| SLVT share | at most 32% | 0.72% routed | run 013, own checks |

Runs are listed in `runs/runs.csv` with the commit of each, and each has a record in `runs/`. The bench
figures come from `signoff run signoff/tsu.toml --only design,bench` on commit 050c402, and the mutant
and coverage figures from `--only mutants` and `--only design,bench,coverage` on commit 6f86daf. The
bench still gives the same four figures there.

Open items stand in `signoff/pending` with their figures.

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
| `make signoff` | The rebuild to GDS, `signoff run signoff/tsu.toml` whole, and the project's own scripts (scan shift, four-state, own checks) |
| `make scan-shift` | Flush a pattern through all 17 scan chains of `SCAN_DB` at gate level |
| `make model-check`, `make cases` | Check the reference model against an untiled walk, and regenerate the bench cases |
| `make sim BENCH_TEST=halos` | Build and run one bench run with Verilator |
| `make own-checks` | The SLVT share, the floorplan and pin check, and the idle power ratio on `SIGNOFF_DB` (default `build/flow/6_final.odb`) |

`build/` is the build folder. Every stage saves a database and is redone only when the content of its
inputs changes.
