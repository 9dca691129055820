# Barathea-TSU

The TSU is the tile scheduler of an edge camera NPU, implemented in ASAP7. It holds a fused group of up
to six layer slots (`SLOTS = 6`), and for each tile command it walks the group from the last layer to
the first to find every layer's input window, issues one 32-bit address stream per slot, and moves MAC
array data through one 128 x 64 ring buffer per slot while it saves and restores the halos that
neighbouring tiles share in four 256 x 64 overlap caches. The block is flat, with 10 SRAM macros, and
targets 820 MHz for the base revision and 850 MHz after a timing ECO. The ring buffers stand in two rows
west of centre with the lane street between them, and the caches east of them around one channel.

![Final routed layout of the base revision, run 033](runs/033-final.png)

The specification is in `doc/interface.rst` (ports, registers and behaviour), `doc/plan.rst` (units,
clocking, floorplan and the derived sizes) and `doc/design_review.rst` (faults found in the plan and the
tests that cover them). `doc/integration.rst` is the guide for chip integration. Run records are in
`runs/`.

## Status

Nothing is signed off. Both revisions of the present RTL, which carries the ring read hold mend of commit
a319364, were laid out and judged in run 033 (`runs/033-read-hold-mend-layout.rst`), on the flow of commit
1dc65da: the base revision's sign-off run on commit f125323 and the 850 MHz revision's on commit 034cb55,
whose committed views they read. Both passed every sign-off check except mutants, which stays a listed miss,
as does the idle power ratio of the own checks.

Run 033's clock tree was late because the flow shrank the tree builder's delay chains, which the builder plans
with BUFx12, to BUFx4: a shrunk chain runs slower than planned, and the longest one set the latency that the
balance step raised every register group to, with buffers ahead of the gates that toggle in idle. The clock
tree stage now takes stages out of each shrunk chain until it arrives at its planned time (commit 03536a8).
Run 034 (`runs/034-delay-chain-trim.rst`) laid the base revision out again from the tree on that flow: the
project's idle power ratio on its final database is 20.03% (1.609 of 8.035 mW at TT; the tree ahead of the
gates 1,027 uW, against 1,462 uW in run 033). That database is not a sign-off candidate: its hold round left
one data net (`_013259_`) without a wire and without listing it for its route, which misses hold at FF by 16.0
ps in the flow's report, and the 850 MHz round stopped on it. The rounds now list every net without a wire for
their route (commit b2f94c8), which no round has run with yet. Run 034 has no sign-off run, and the committed
views and the sign-off figures here stay those of run 033; a rebuild from the present files builds new
databases, whose views the committed ones will not match until they are committed again.

The RTL carries the ring ordering and row tracking mends and the ring read hold mend (*TSU implementation
plan*, section Changes after freeze). Reads of a tile's restored words wait from the edge after its command,
on rings whose slot reuses halos, and for restores ahead of the ring's write port; the bench runs
`ordering` and `rows` cover them.

Base revision, 820 MHz (run 033). From synthesis: 55 min to global route (no overflow), 2 h 6 min for a
clean detailed route, 44 min for the closure stage, 47 min for the rounds and 37 min for the corner step (4
corner markers left). `signoff run signoff/tsu.toml -j 8 --record` (commit f125323, 11:11 to 11:57 UTC)
gave SIGNOFF OPEN with 28 checks passing; open: mutants (25 of 30 against 26). Setup is met at SS, TT and FF
in every mode (+8.332 ps) and hold too (+1.192 ps); routing (0 markers, 0 opens, 0 shorts), DRC (0 markers
in the judged rules), LVS, clocks (port skew 49.574 ps against 60.975 ps at SS, register clock slew
52.028 ps at TT), the static drop (worst rail 2.196%), equivalence, gate simulation, crossings, structure,
constraints, power, the bench and the goals pass. Own checks: scan shift, four-state, SLVT (1.09%),
floorplan and pin checks pass; the idle power ratio is 23.93% against 15% (not met, a listed miss).

850 MHz revision (run 033). Round 1 swapped 60 cells to SLVT on the base (0.06% of the instances touched),
with every wire kept, and took setup at 1176.5 ps from -24.9 ps to +5.2 ps in the flow's routed report.
`signoff run signoff/tsu_eco850.toml -j 12 --record` (commit 034cb55, 11:58 to 12:40 UTC) gave SIGNOFF
OPEN with 29 checks passing; open: mutants (same RTL). Setup and hold are met at 1176.5 ps in every mode and
corner (+5.026 ps, +1.192 ps), and frozen, routing, DRC, LVS, clocks (port skew 49.574 ps against
58.825 ps), the static drop (worst rail 2.244%) and the goals pass. Own checks: SLVT 1.15%, scan shift, pin
order, four-state, floorplan, and macros and scan order equal to the base's pass; the idle ratio is 23.85%
(not met).

In the closure stage, hold repair leaves alone every net whose driver has less setup slack than the hold
mend's 60 ps floor (`flow/setup_guard.tcl`), since the stage times the nets that it adds or changes without
wires until it has routed them, and the windowed route's global route puts the nets under that floor on the
clock nets' layers, M4 and up.

The ECO rounds and the corner step (`eco/`, `flow/eco850.mk`, `flow/corner_patch.py`) name no instance.
The earlier ECO scripts that run 027's layout needed are the ones at commit 172fd35; the present scripts
add the 2.5 um route margin, the hold guard and the critical nets' layers to them.

The idle power ratio is a listed miss (23.93% on run 033's base). Run 028's tree split
(`scripts/tree_power.tcl`) holds: the array lane queues, which must take an access in any cycle, have most
of the tree's idle power to themselves. A lane-sleep design that would meet the ratio is described in
`runs/029-lane-taps-and-routing-layers.rst` and is not in this repository.

`make ci` passed with an empty HOME on a clean clone of commit 03536a8 (35 min, beside run 034's clock
tree and routes), which holds the present RTL, bench, flow and views; the commits after it change
documents, run records, run 034's probe scripts (no part of the build) and the pending list only.

Release 1.1 (`doc/release-1.1.rst`) states run 027's databases, of the RTL before the mends, which are not
signed off; no release run (`signoff run --release`) has been made on run 033's databases. It replaces
release 1.0 (`doc/release-1.0.rst`, run 022's and run 023's databases). `runs/signoff.csv` holds the figures
that the latest whole run of each configuration recorded (run 033).

The detailed route and the base's closure stage and rounds run on 14 pinned threads (`DROUTE_THREADS`,
`CLOSE_THREADS`), since they run alone. Run 033 took, from synthesis, 55 min to global route, 2 h 6 min
for the detailed route, 44 min for the closure stage, 47 min for the rounds, 37 min for the corner step,
7 min for the final reports and 7 min for the base views; then 46 min for the base's sign-off run beside
the 850 MHz views, and 42 min for the 850 MHz sign-off run (its round, 51 min, ran beside the base's final
reports and views). These add up to about 6 h 50 min for a clean `make signoff`, against the target of
4 h, which is not met, and none has run end to end.

The table gives run 033's layout of the present RTL, except where a row names another run.

| Target | Specification | Base revision, 820 MHz | ECO revision, 850 MHz | Run |
| --- | --- | --- | --- | --- |
| Verdict of `signoff run` | SIGNOFF PASS | SIGNOFF OPEN, 28 checks passed; open: mutants | SIGNOFF OPEN, 29 checks passed; open: mutants | run 033 |
| Verdict of `signoff run --release` | SIGNOFF PASS | not run on run 033's database; run 027's: SIGNOFF FAIL, 29 checks passed; failed: mutants | not run on run 033's database; run 027's: SIGNOFF FAIL, 30 checks passed; failed: mutants | run 027 |
| Core outline | 1.2 : 1, fixed at RTL freeze | 191.376 x 159.570 um | same (frozen) | runs 010, 017 |
| Utilization at the floorplan | 53% at freeze | 52.98% at freeze, 54.48% for the present RTL | same | runs 010, 030 |
| Cells after placement | about 51,000 (estimate) | 82,225 | same | run 033 |
| Placed WNS at SS | 0 (repair margin 45 ps) | +47.5 ps | +6.4 ps | run 033 |
| Clock skew, gated group of `clk_core`, SS | reported | 165.8 ps on the final database (15,423 sinks, 638.7 to 804.5 ps; `make flow-final`'s clock report) | same (frozen tree) | run 033 |
| Global route overflow | 0 | 0 | - | run 033 |
| Detailed route violations | 0 | 0, and +23.5 ps at SS before the closure stage | 0 (no net routed again) | run 033 |
| Sign-off setup WNS, every corner and mode | 0 | +8.332 ps | +5.026 ps | run 033 |
| Sign-off hold WNS, every corner and mode | 0 | +1.192 ps | +1.192 ps | run 033 |
| Flow's routed report, SS setup and worst hold | within 5 ps of sign-off | +8.5 ps, +1.5 ps | +5.2 ps, +1.5 ps (round 1) | run 033 |
| Endpoints under 43 ps at 820 MHz (ECO workload) | recorded | 31 of 34,090 (25 fail at 850 MHz) | - | run 033 |
| DRC and routing rules | 0 | deck 0 in the judged rules; router's checker 0 | deck 0; router's checker 0 | run 033 |
| LVS, GDS against the database | 0 missing | passes | passes | run 033 |
| Static IR drop per rail | 3% | worst rail 2.196% (VSS; VDD 1.509%) | worst rail 2.244% (VSS; VDD 1.543%) | run 033 |
| Register clock slew at TT | at most 60 ps | 52.028 ps, 0 pins over | 52.028 ps (frozen tree) | run 033 |
| Port skew, `clk_core`, SS | 5% of the period | 49.574 ps against 60.975 ps, 0 of 2,645 over | 49.574 ps against 58.825 ps, 0 over | run 033 |
| Idle power ratio (standard cells, TT) | at most 15% | 23.93% (not met; 2.054 of 8.584 mW) | 23.85% (not met; 2.122 of 8.897 mW) | run 033 |
| SLVT share | at most 32% | 1.09% | 1.15% | run 033 |
| ECO touched share | at most 4% | - | 0.06% (60 of 98,003) | run 033 |
| Detailed route time | part of a `make signoff` within 4 h | 2 h 6 min on 14 threads; the whole `make signoff` is estimated at about 6 h 50 min from run 033's stages (not met) | - | run 033 |
| Mutants caught | 26 of 30, 14 of 20 | 25 of 30 (not met), 14 of 20 | same RTL | runs 030, 033 |
| Line and branch coverage | at least 90% each | 99.2%, 99.4% | same RTL | run 033 |
| Bench figures (`stream_issue_permille`, `cmd_to_addr_cycles`, `ring_grant_permille`) | at least 1000, at most 14, at least 1000 | 1000, 7, 1000 with the workload of one lane per ring | same RTL | run 033 |

Runs are listed in `runs/runs.csv` with the commit of each, and each has a record in `runs/`. The bench
figures are those of the whole sign-off runs, in `runs/signoff.csv`.

## Hand-off views

`make views VIEWS_DB=build/flow/6_final.odb VIEWS_TAG=base` writes the views for chip integration into
`build/views/base`: the GDS, a LEF abstract, timing models at SS, TT and FF, the netlist with and without
supply pins, SPEF and the SDC of each mode. `make views-update` copies the small ones into `views/base`,
with the sizes and SHA-256 checksums of the large ones in `views/base/manifest.csv`. `VIEWS_TAG=eco850` does
the same for the 850 MHz database into `views/eco850`. The committed views come from the final databases of
run 033, of the present RTL (commits f125323 and 034cb55), which are not signed off (SIGNOFF OPEN on
mutants). `flow/tsu_pin_order.csv` is the block's pin order, which the floorplan's pin placement reads, and both revisions give it exactly.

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
