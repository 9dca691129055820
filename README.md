# Barathea-TSU

The TSU is the tile scheduler of an edge camera NPU, implemented in ASAP7. It holds a fused group of up
to six layer slots (`SLOTS = 6`), and for each tile command it walks the group from the last layer to
the first to find every layer's input window, issues one 32-bit address stream per slot, and moves MAC
array data through one 128 x 64 ring buffer per slot while it saves and restores the halos that
neighbouring tiles share in four 256 x 64 overlap caches. The block is flat, with 10 SRAM macros, and
targets 820 MHz for the base revision and 850 MHz after a timing ECO. The ring buffers stand in two rows
west of centre with the lane street between them, and the caches east of them around one channel.

![Final routed layout of the base revision, run 035](runs/035-final.png)

The specification is in `doc/interface.rst` (ports, registers and behaviour), `doc/plan.rst` (units,
clocking, floorplan and the derived sizes) and `doc/design_review.rst` (faults found in the plan and the
tests that cover them). `doc/integration.rst` is the guide for chip integration. Run records are in
`runs/`.

## Status

Nothing is signed off. Both revisions of the present RTL were laid out on the flow of commit b308e14: the
clock tree, global route and detailed route in run 034 (`runs/034-delay-chain-trim.rst`) on run 033's
placement, and the closure rounds, the corner step, the final databases, the views and the sign-off runs in
run 035 (`runs/035-closure-rounds-again.rst`). The figures below are run 035's unless a row names another run,
and its sign-off runs read the views of commit 128d1ad. The base revision's sign-off run gave SIGNOFF OPEN
with 28 checks passing and the 850 MHz revision's SIGNOFF OPEN with 29; in both only mutants is open, a listed
miss, as is the idle power ratio of the own checks.

The RTL carries the ring ordering and row tracking mends and the ring read hold mend (*TSU implementation
plan*, section Changes after freeze). Reads of a tile's restored words wait from the edge after its command,
on rings whose slot reuses halos, and for restores ahead of the ring's write port; the bench runs
`ordering` and `rows` cover them.

The bench of commit cbf2905 adds two parts to the run `core_reset` (run 036, `runs/036-reset-bench-parts.rst`):
every ring is read first after a core reset, with the crossbar clocks stopped, and must return the word
written before the reset at the minimum latency; and `STATUS.SLOT_ERR` must read 0 after a core reset that
falls while absent-slot accesses are taken in every cycle. On that bench, `signoff run --only
lock,design,bench,mutants,coverage` passes design, bench and coverage (99.2% of lines, 99.4% of branches)
and leaves mutants open at 25 of 30, with the same five survivors. Run 035's sign-off runs read the bench
before these parts, and gate simulation has not run with them, since run 035's databases were not rebuilt
on the machine of run 036.

The clock tree stage shrinks the tree builder's delay buffers from BUFx12 to BUFx4, since the tree ahead of
the clock gates toggles in idle, and then takes stages out of each shrunk chain until it arrives at the time
that the builder planned (`flow/cts.tcl`), so that no chain sets a later latency for the balance step.

Base revision, 820 MHz. `signoff run signoff/tsu.toml -j 8 --record` (commit 128d1ad, 02:24 to 02:55 UTC) gave
SIGNOFF OPEN with 28 checks passing; open: mutants (25 of 30 against 26). Setup is met at SS, TT and FF in
every mode (+9.967 ps) and hold too (+0.907 ps); routing (0 markers, 0 opens, 0 shorts), DRC (0 markers in the
judged rules), LVS, clocks (port skew 48.548 ps against 60.975 ps at SS, register clock slew 54.981 ps at TT),
the static drop (worst rail 2.195%), equivalence, gate simulation, crossings, structure, constraints, power,
the bench and the goals pass. Own checks: scan shift, four-state, SLVT (0.93%), floorplan and pin checks
pass; the idle power ratio is 20.03% against 15% (not met, a listed miss).

850 MHz revision. Round 1 swapped 30 cells to SLVT on the base (0.03% of the instances touched), with every
wire kept, and took setup at 1176.5 ps from -16.1 ps to +5.2 ps in the flow's routed report.
`signoff run signoff/tsu_eco850.toml -j 12 --record` (commit 128d1ad, 03:00 to 03:34 UTC) gave SIGNOFF OPEN
with 29 checks passing; open: mutants (same RTL). Setup and hold are met at 1176.5 ps in every mode and corner
(+5.398 ps, +0.907 ps), and frozen (30 cells resized, none added, removed or moved, no net rerouted), routing,
DRC, LVS, clocks (port skew 48.548 ps against 58.825 ps, clock slew 54.981 ps), the static drop (worst rail
2.243%) and the goals pass. Own checks: SLVT 0.96%, scan shift, pin order, four-state, floorplan, macros and
scan order equal to the base's, and kept and open wires pass; the idle ratio is 19.94% (not met).

In the closure stage, hold repair leaves alone every net whose driver has less setup slack than the hold
mend's 60 ps floor (`flow/setup_guard.tcl`), since the stage times the nets that it adds or changes without
wires until it has routed them, and the windowed route's global route puts the nets under that floor on the
clock nets' layers, M4 and up. Each ECO round lists for its route every signal net that its edit left without
a wire, and `make wire-keep` (part of `make flow-final`) and `make eco850-own-checks` fail on any signal net
without a wire in a final database.

The ECO rounds and the corner step (`eco/`, `flow/eco850.mk`, `flow/corner_patch.py`) name no instance.
No ECO script or metal patch was set aside for this layout; the earlier ECO scripts that run 027's layout
needed are the ones at commit 172fd35, and run 033's layout was built by the flow of commit 1dc65da.

The idle power ratio is a listed miss. Run 028's tree split (`scripts/tree_power.tcl`) holds: the array lane
queues, which must take an access in any cycle, keep most of the tree's idle power on the running clock. A
lane-sleep design that would meet the ratio is described in `runs/029-lane-taps-and-routing-layers.rst` and
is not in this repository.

`make ci` passed with an empty HOME on a clean clone of commit cbf2905 (35 min), which holds the present RTL,
bench, flow and views; the commits after it change documents, run records, `runs/runs.csv` and the pending
list only.

Release 1.1 (`doc/release-1.1.rst`) states run 027's databases, of the RTL before the mends, which are not
signed off; no release run (`signoff run --release`) has been made on run 035's databases. It replaces
release 1.0 (`doc/release-1.0.rst`, run 022's and run 023's databases). `runs/signoff.csv` holds the figures
that the latest whole run of each configuration recorded (run 035).

The detailed route and the base's closure stage and rounds run on 14 pinned threads (`DROUTE_THREADS`,
`CLOSE_THREADS`), since they run alone. Synthesis to global route took 55 min in run 033 (from the tree, 26
min in run 034), the detailed route 1 h 59 min and the closure stage 43 min in
run 034; in run 035 the rounds took 27 min, the corner step 20 min, the final reports 4 min and the base
views 4 min, the 850 MHz round and views 35 min beside the base's sign-off run, then 31 min for the base's
sign-off run and 34 min for the 850 MHz one. These add up to
about 5 h 40 min for a clean `make signoff`, against the target of 4 h, which is not met, and none has run end to end.

The table gives run 035's layout of the present RTL, except where a row names another run.

| Target | Specification | Base revision, 820 MHz | ECO revision, 850 MHz | Run |
| --- | --- | --- | --- | --- |
| Verdict of `signoff run` | SIGNOFF PASS | SIGNOFF OPEN, 28 checks passed; open: mutants | SIGNOFF OPEN, 29 checks passed; open: mutants | run 035 |
| Verdict of `signoff run --release` | SIGNOFF PASS | not run on run 035's database; run 027's: SIGNOFF FAIL, 29 checks passed; failed: mutants | not run on run 035's database; run 027's: SIGNOFF FAIL, 30 checks passed; failed: mutants | run 027 |
| Core outline | 1.2 : 1, fixed at RTL freeze | 191.376 x 159.570 um | same (frozen) | runs 010, 017 |
| Utilization at the floorplan | 53% at freeze | 52.98% at freeze, 54.52% for the present RTL | same | runs 010, 035 |
| Cells after placement | about 51,000 (estimate) | 82,225 | same | run 033 |
| Placed WNS at SS | 0 (repair margin 45 ps) | +47.5 ps | - | run 033 |
| Clock skew, gated group of `clk_core`, SS | reported | 130.8 ps on the final database (15,423 sinks, 521.6 to 652.4 ps; `make flow-final`'s clock report) | same (frozen tree) | run 035 |
| Global route overflow | 0 | 0 | - | run 034 |
| Detailed route violations | 0 | 0, and +21.2 ps at SS before the closure stage | 0 (no net routed again) | runs 034, 035 |
| Sign-off setup WNS, every corner and mode | 0 | +9.967 ps | +5.398 ps | run 035 |
| Sign-off hold WNS, every corner and mode | 0 | +0.907 ps | +0.907 ps | run 035 |
| Flow's routed report, SS setup and worst hold | within 5 ps of sign-off | +9.8 ps, +0.9 ps | +5.2 ps, +0.9 ps (round 1) | run 035 |
| Endpoints under 43 ps at 820 MHz (ECO workload) | recorded | 13 of 34,090 (flow's routed report) | - | run 035 |
| DRC and routing rules | 0 | deck 0 in the judged rules; router's checker 0 | deck 0; router's checker 0 | run 035 |
| LVS, GDS against the database | 0 missing | passes | passes | run 035 |
| Static IR drop per rail | 3% | worst rail 2.195% (VSS; VDD 1.509%) | worst rail 2.243% (VSS; VDD 1.542%) | run 035 |
| Register clock slew at TT | at most 60 ps | 54.981 ps, 0 pins over | 54.981 ps (frozen tree) | run 035 |
| Port skew, `clk_core`, SS | 5% of the period | 48.548 ps against 60.975 ps, 0 of 2,645 over | 48.548 ps against 58.825 ps, 0 over | run 035 |
| Idle power ratio (standard cells, TT) | at most 15% | 20.03% (not met; 1.609 of 8.035 mW) | 19.94% (not met; 1.660 of 8.327 mW) | run 035 |
| SLVT share | at most 32% | 0.93% | 0.96% | run 035 |
| ECO touched share | at most 4% | - | 0.03% (30 of 94,628 cells resized; none added, removed or moved) | run 035 |
| Detailed route time | part of a `make signoff` within 4 h | 1 h 59 min on 14 threads (run 034); the whole `make signoff` is estimated at about 5 h 40 min from the stages of runs 033 to 035 (not met) | - | runs 034, 035 |
| Mutants caught | 26 of 30, 14 of 20 | 25 of 30 (not met), 14 of 20 | same RTL | runs 030, 035, 036 |
| Line and branch coverage | at least 90% each | 99.2%, 99.4% | same RTL | runs 035, 036 |
| Bench figures (`stream_issue_permille`, `cmd_to_addr_cycles`, `ring_grant_permille`) | at least 1000, at most 14, at least 1000 | 1000, 7, 1000 with the workload of one lane per ring | same RTL | run 035 |

Runs are listed in `runs/runs.csv` with the commit of each, and each has a record in `runs/`. The bench
figures are those of the whole sign-off runs, in `runs/signoff.csv`.

## Hand-off views

`make views VIEWS_DB=build/flow/6_final.odb VIEWS_TAG=base` writes the views for chip integration into
`build/views/base`: the GDS, a LEF abstract, timing models at SS, TT and FF, the netlist with and without
supply pins, SPEF and the SDC of each mode. `make views-update` copies the small ones into `views/base`,
with the sizes and SHA-256 checksums of the large ones in `views/base/manifest.csv`. `VIEWS_TAG=eco850` does
the same for the 850 MHz database into `views/eco850`. The committed views come from the final databases of
run 035, of the present RTL (commit 128d1ad), which are not signed off (SIGNOFF OPEN on mutants).
`flow/tsu_pin_order.csv` is the block's pin order, which the floorplan's pin placement reads, and both
revisions give it exactly.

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
| `make wire-keep` | Check that every net which no ECO step routed again keeps the detailed route's shapes, patches included, and that no signal net of the final database is without a wire (part of `make flow-final`; `make eco850-wire-keep` does the same for the 850 MHz database) |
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
