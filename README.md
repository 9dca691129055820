# Barathea-TSU

The TSU is the tile scheduler of an edge camera NPU, implemented in ASAP7. It holds a fused group of up
to six layer slots (`SLOTS = 6`), and for each tile command it walks the group from the last layer to
the first to find every layer's input window, issues one 32-bit address stream per slot, and moves MAC
array data through one 128 x 64 ring buffer per slot while it saves and restores the halos that
neighbouring tiles share in four 256 x 64 overlap caches. The block is flat, with 10 SRAM macros, and
targets 820 MHz for the base revision and 850 MHz after a timing ECO. The ring buffers stand in two rows
west of centre with the lane street between them, and the caches east of them around one channel.

![Final routed layout of the base revision, run 022](runs/022-final.png)

The specification is in `doc/interface.rst` (ports, registers and behaviour), `doc/plan.rst` (units,
clocking, floorplan and the derived sizes) and `doc/design_review.rst` (faults found in the plan and the
tests that cover them). `doc/integration.rst` is the guide for chip integration. Run records are in
`runs/`.

## Status

Nothing is signed off. Release 1.0 is stated in `doc/release-1.0.rst`, and it is not signed off: both
revisions fail the release bars of `signoff run --release` (base: SIGNOFF FAIL, 26 checks passed; 850 MHz:
SIGNOFF FAIL, 27 checks passed; both failed on mutants, routing, drc and clocks, each a listed miss). The
figures below come from the runs named in their rows. The base revision's come from run 022, whose whole
sign-off run (`signoff run signoff/tsu.toml --record`) ran on commit 9ffc8c5; the 850 MHz revision's from
run 023, whose whole run (`signoff/tsu_eco850.toml --record`, SIGNOFF OPEN) ran on commit 151d6cf. Both
release runs (run 025) ran on commit 405f436. These three commits build the same databases, views and
checks: between them, 151d6cf widened the pending rows to both configurations, and commits 225c942 and
e223daf held run 024's trial of the clock round, which 405f436 reverted. Later commits change documents,
records, the probe of run 024 and the wire-keep check's entry point. Both whole runs are in
`runs/signoff.csv`. `make ci` passed on clean clones of commits e223daf (44 min), af4c280 (45 min) and
b7ce965 (41 min) with an empty HOME; the commits after af4c280 change documents and records only.

Base revision, 820 MHz (run 022). Run 019's routed database went through the closure ECO stage, which
keeps the router's patches, and three closure rounds: a clock slew round that gives far registers a buffer
of their own, a setup round of threshold-voltage swaps (which keep every wire) and sizes, and a hold
round. Sign-off gave SIGNOFF FAIL with 25 checks passing (failed: routing, drc, clocks, whose pending rows
were added after the run; open: mutants). Met: setup and hold at SS, TT and FF in every mode (+5.6 ps, +2.6
ps), LVS, the static drop (VSS 2.20%, VDD 1.51%), clock slew at TT (54.2 ps worst), the macro models,
equivalence, gate simulation, crossings, structure, constraints, power and the goals; the scan shift,
four-state, SLVT, floorplan and pin checks. Not met, each in `signoff/pending` with its figure and cause:

- DRC and routing rules: 91 M3 and 33 M2 corner-to-corner spacing markers in the deck (338 M3, 119 M2, 1
  M4 and 1 M5 in the router's checker). 448 of the router's 459 lie between a net that an ECO window routed
  and one that it held as special wiring, and run 024 showed that the router's checker does not apply its
  corner rule against special wiring, so the windows cannot see them.
- Port skew: 2 of 2,639 port registers over 60.975 ps (65.956 ps, `u_xbar_rd.head_valid[0]`). The late
  port registers sit at the south edge at the end of long tree branches (run 024).
- Mutants: 25 of 30 over all modules against 26 (control logic 14 of 20, met). No legal input shows any of
  the five survivors at the ports.
- Idle power: 22.83% of the workload's standard-cell power against 15%, after four attempts, with its cause
  (the clock tree ahead of the gates).

850 MHz revision (run 023). One ECO round of 56 threshold-voltage swaps and 2 sizes took the base from
-19.2 ps (24 endpoints, all in the read crossbar) to +5.7 ps at SS, touching 58 instances (0.06% against
the 4% limit); the swaps are made by the round's own script, because `repair_timing`'s swap crashed
OpenROAD on run 021's base. Hold stayed met, so the hold round was not needed. Its whole sign-off run gave
SIGNOFF OPEN with 26 checks passing: setup and hold are met at 1176.5 ps in every mode and corner (+4.8 ps,
+2.7 ps), and frozen (logic, tree, pins, pin order, outline), LVS, power, the drop and the goals pass. Open,
all inherited from the base: corner spacing (125 deck markers, 461 router markers), port skew (65.96 ps
against 58.825 ps, 14 registers, since the frozen tree must meet the tighter 850 MHz limit) and mutants.
The project's comparison holds macros and scan order to the base. The idle ratio is 22.75%.

Run 024 probed the two layout misses and tried two fixes for port skew. Hanging the clock round's buffers
one level up moved the worst port register by 1.7 ps and was reverted; SLVT swaps of nine tree buffers on
the late registers' paths brought the latest port register 11.4 ps nearer the mean in a session that wrote no
database. Neither fix is in the
databases.

Detailed routing is the long stage (4 h 18 min on 12 threads in run 019), against a target of 4 h for the
whole `make signoff`, which is not met, and a clean `make signoff` has not been run end to end; run 019's
record places the cost in the hold and port buffers of the late gated tree and in the grid's M3 via pads.

| Target | Specification | Base revision, 820 MHz | ECO revision, 850 MHz | Run |
| --- | --- | --- | --- | --- |
| Verdict of `signoff run` | SIGNOFF PASS | SIGNOFF FAIL, 25 checks passed (before the pending rows) | SIGNOFF OPEN, 26 checks passed | runs 022, 023 |
| Verdict of `signoff run --release` | SIGNOFF PASS | SIGNOFF FAIL, 26 checks passed; failed: mutants, routing, drc, clocks | SIGNOFF FAIL, 27 checks passed; failed: mutants, routing, drc, clocks | run 025 |
| Core outline | 1.2 : 1, fixed at RTL freeze | 191.376 x 159.570 um | same (frozen) | runs 010, 017 |
| Utilization at the floorplan | 53% at freeze | 52.98% at freeze, 53.98% after the RTL changes | same | runs 010, 017 |
| Cells after placement | about 51,000 (estimate) | 81,069 | same | runs 017, 019 |
| Placed WNS at SS | 0 (repair margin 45 ps) | +43.5 ps | +5.0 ps | run 017 |
| Clock skew after the tree, gated group, SS | reported | 65.7 ps (run 013: 100.5 ps) | same (frozen) | run 017 |
| Global route overflow | 0 | 0 | - | runs 017, 019 |
| Detailed route violations | 0 | 0 | 0 (round 1's window) | runs 019, 022, 023 |
| Sign-off setup WNS, every corner and mode | 0 | +5.582 ps | +4.8 ps | runs 022, 023 |
| Sign-off hold WNS, every corner and mode | 0 | +2.627 ps | +2.702 ps | runs 022, 023 |
| Flow's routed report, SS setup and worst hold | within 5 ps of sign-off | +6.6 ps, +3.1 ps | +5.7 ps, +3.1 ps | runs 022, 023 |
| Endpoints under 43 ps at 820 MHz (ECO workload) | recorded | 65 of 33,867 (24 fail at 850 MHz) | - | run 022 |
| DRC and routing rules | 0 | 124 corner-spacing markers (deck), 459 (router) | 125 (deck), 461 (router) | runs 022, 023 |
| LVS, GDS against the database | 0 missing | passes | passes | runs 022, 023 |
| Static IR drop per rail | 3% | VDD 1.51%, VSS 2.20% | VDD 1.54%, VSS 2.25% | runs 022, 023 |
| Register clock slew at TT | at most 60 ps | 54.2 ps, 0 pins over | 54.2 ps (frozen tree) | runs 022, 023 |
| Port skew, `clk_core`, SS | 5% of the period | 65.956 ps against 60.975 ps, 2 registers over | 65.96 ps against 58.825 ps, 14 over | runs 022, 023 |
| Idle power ratio (standard cells, TT) | at most 15% | 22.83% (not met) | 22.75% (not met) | runs 022, 023 |
| SLVT share | at most 32% | 1.01% | 1.07% | runs 022, 023 |
| ECO touched share | at most 4% | - | 0.06% (58 of 96,326) | run 023 |
| Detailed route time | part of a `make signoff` within 4 h | 4 h 18 min on 12 threads; not met | - | run 019 |
| Mutants caught | 26 of 30, 14 of 20 | 25 of 30 (not met), 14 of 20 | same RTL | run 022 |
| Line and branch coverage | at least 90% each | passes | same RTL | runs 022, 023 |
| Bench figures (`stream_issue_permille`, `cmd_to_addr_cycles`, `ring_grant_permille`) | at least 1000, at most 14, at least 1000 | 1000, 7, 1000 | same RTL | run 022 |

Runs are listed in `runs/runs.csv` with the commit of each, and each has a record in `runs/`. The bench
figures are those of the whole sign-off runs, in `runs/signoff.csv`.

## Hand-off views

`make views VIEWS_DB=build/flow/6_final.odb VIEWS_TAG=base` writes the views for chip integration into
`build/views/base`: the GDS, a LEF abstract, timing models at SS, TT and FF, the netlist with and without
supply pins, SPEF and the SDC of each mode. `make views-update` copies the small ones into `views/base`,
with the sizes and SHA-256 checksums of the large ones in `views/base/manifest.csv`. `VIEWS_TAG=eco850` does
the same for the 850 MHz database into `views/eco850`. The committed views come from the final databases of
runs 022 and 023, which are not signed off. `flow/tsu_pin_order.csv` is the block's pin order, which the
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
| `make flow-eco` | The closure ECO stage on the routed database (repair on sign-off's extraction, windowed route), which `make flow-final` runs, followed by the clock slew round `5_4_clock`, the setup round `5_5_setup` and the hold round `5_6_hold`, before the final views |
| `make wire-keep` | Check that every net which no ECO step routed again keeps the detailed route's shapes, patches included (part of `make flow-final`) |
| `make views VIEWS_DB=... VIEWS_TAG=base`, `make views-update` | Hand-off views of a routed database into `build/views/TAG`, and the small ones with the manifest of the large ones into `views/TAG` |
| `make eco850`, `make eco850-table` | The 850 MHz ECO rounds of `eco/` on a copy of `ECO_BASE_DB` (default `build/flow/6_final.odb`), each routed incrementally, into `build/eco850`, with the table of rounds; round 1 (`eco/swap.tcl`) by default, and `ECO850_ROUNDS="round1 round2"` adds the hold round |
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
