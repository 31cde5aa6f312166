# Isar-SBUF

Isar-SBUF is one slice of a shared-buffer cell switch: eight 64-bit ingress ports and eight
64-bit egress ports of 128-byte cells around a 256-cell buffer, striped over eight 256x128 SRAM
banks. Unicast cells wait in one linked list per output and multicast cells in one shared queue,
released by a window of up to four cells whose port bitmaps do not overlap. APB writes the
multicast group table and reads the counters, and an IEEE 1149.1 TAP or APB starts the memory
BIST. The block is hardened flat as `isar_sbuf` in ASAP7 at 1.06 GHz (0.943 ns) with our own Yosys
and OpenROAD scripts, driven by make.

![Routed block, run19, with every net hidden: the bank row in R180/MX pairs, the link, descriptor and group macros north of it, the keep-out north-west](runs/run19_final.png)

**Release 1.1, a functional ECO on release 1.0.3, and release 1.0.3 are both signed off by one
`make signoff THREADS=12` at commit `f24e269` (run22), in a fresh clone beside the project's
folder with an empty `build/`.** It rebuilt release 1.0.3 from synthesis to its final stage in
2 h 16 min, then signed off both releases side by side: `SIGNOFF PASS isar_sbuf: 28 passed`,
`SIGNOFF PASS isar_sbuf-eco: 29 passed` and, on the ECO's configuration with `--release`,
`SIGNOFF PASS isar_sbuf-eco: 30 passed`; every own check and the views passed on both routed netlists
(`runs/run22_clean_clone.rst`). The whole pass took 4 h 18 min. Each database of release 1.0.3 is
byte-identical to run21's, and the ECO's equals run21's but for the source attribute
of restored fill, so the flow repeats exactly at a pinned thread count; the figures of run18 are
release 1.0.3's and those of run21 release 1.1's. Release 1.0.3 was first signed off in run19 at
commit `e93f162` (`--release`: 29 passed, `runs/run19_closure.rst`). The one item in `signoff/pending` is the planned cell count (`cells_planned`), a known miss of
the plan and not of the specification's targets. The table gives each target of the
specification against the figure of the latest pass that measured it, and names the run.

**Release 1.1.1** is release 1.1's block with new timing models and nothing else changed: a pair
of Liberty files (earliest and latest arcs) for each of the models func (func and mbist), shift
and capture at SS and FF, indexed on the chip's edge and load, written by `flow/timing_model.tcl`
(`doc/handoff.rst`, Timing models); the shift model also carries `rst_n` and `apb_presetn` to the
outputs as combinational arcs. **run24, one `make signoff THREADS=12` from a fresh clone with an
empty `build/`, started at the beginning of a session, gave `SIGNOFF PASS isar_sbuf: 28 passed`, `SIGNOFF PASS isar_sbuf-eco: 29 passed` and, with `--release`, `SIGNOFF PASS isar_sbuf-eco: 30 passed`, with own checks 10 of 10 and the views and model checks passing on both routed netlists,** in 4 h 56 min at commit `3192d47`
(the clone was made at `9e56554` and fast-forwarded to `3192d47` during detailed routing; the
commit changes only the model scripts and documents, which no stage before the views reads).
Every database and netlist of both releases is byte-identical to run22's. Every model agreed with
the routed block as the chip times it within 2.5 ps optimistic and 8.0 ps pessimistic in every mode
and corner of both releases, the two-slice scan case within 0.4 ps on every chain, and the old
writer's models fail both checks (`runs/run24_clean_clone.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| setup at SS, every mode | 0.943 ns, 28 ps uncertainty, 5% OCV, extracted | +17.1 ps in func, mbist and capture, +516.6 ps in shift | run19 |
| hold at SS and FF, every mode | 8 ps uncertainty | +0.9 ps at FF in `shift`, +6.5 ps at FF in func | run19 |
| slew | Liberty's 320 ps | no pin over at any corner, worst 318.3 ps at SS (run15: 99 over) | run19 |
| clock pin slew | 60 ps at TT | 53.4 ps worst | run19 |
| clock spread at port registers | 5% of the period (47.15 ps) from the mean | 29.8 ps at SS, 25.8 ps at TT, 23.4 ps at FF | run19 |
| static IR drop | 2.4% at the workload's power | VDD 1.81% (12.7 mV), VSS 1.51% (10.6 mV) | run19 |
| DRC, LVS, routing | clean | clean (run16: 3 DRC and 9 routing markers, run17: 1 and 1, all on the hold stage's route); router markers 0 | run19 |
| RTL against the netlist | proved | passed; 1 of 32,542 compare points (`u_control.access[41]`) rests on 20,000 random cycles, as since run13 | run19 |
| global-route overflow | none | 0 | run19 |
| egress throughput, workload | at least 99% | 99.71% | bench `workload` |
| throughput, unicast permutation | 100%, no drop | 100%, no drop | bench `permutation` |
| zero-load cut-through latency | at most 44 cycles | 40 cycles | bench `latency` |
| MBIST, all eleven macros | under 5,000 core cycles | 2,752 cycles | bench `tap_mbist` |
| coverage | 90% of lines and branches | 99.6% of lines, 97.6% of branches | `make ci` |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 | `make ci` |
| workload power | (input to the IR limit) | 106.11 mW (estimate: typical-only SRAM views) | run19 |
| utilization at the floorplan | 53% | 53.0% of the fixed core; 55.7% placed, 57% after routing | run19 |
| outline | 3:2, die at most 39,436 um2 | 240.462 x 160.380 um core, 39,435.8 um2 die | run19 |
| scan chains | 16, longest within 2% of shortest | 16 of 621 to 622 flops (0.16%), 2 lockup latches; netlist shift passes on all 16 | run19 |
| SLVT share | at most 35% of cells | 370 of 66,402 cells (0.6%) | run19 |
| standard cells | about 50,000 planned | 66,402 in the final database; the plan is corrected to about 71,000 | run19 |

The RTL is frozen at commit `71ebbfd`; `doc/plan.rst` (RTL freeze) gives the scan-inserted cell
area, 8,244.0 um2, that set the outline at 53%. Synthesis that keeps every RTL register as a
flop of its own (run12) brings it to 8,291.1 um2. The outline derived from that (240.462 x
160.380 um of core, a 39,436 um2 die) is now fixed in `flow/config.tcl`, and the floorplan
reports how much of it each netlist fills. The bench figures come from the RTL. Figures at
the macros rest on the kit's typical-only SRAM views and are estimates. Sign-off feeds each bump
as a 16 um landing pad (`scripts/bump_sources.py`), which is our assumption of the bump size.
The runs and their records are in `runs/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `design.json` lists the files |
| `tb/` | the self-checking testbench and its reference model |
| `sim/models/` | our own simulation models of the kit macros and cells |
| `model/` | Murphi models of buffer ownership and the queue manager pipeline |
| `flow/` | synthesis, floorplan, placement, scan, clock tree, routing, finishing and view scripts; `flow/sdc/` holds the constraints by mode |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `scripts/` | own checks: floorplan and scan rules, SLVT share, clock report, scan shift, MBIST and reset simulations |
| `doc/` | the specification (`plan.rst`), `interface.rst`, `design_review.rst`, `integration.rst`, `handoff.rst` |
| `runs/` | the runs table and the record of each run that decided something |
| `tests/cases/` | inputs that the own checks must reject |

## Tools

The project needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, rumur for `make model`,
and the `signoff` command, which is the project's sign-off: only its SIGNOFF PASS signs the block
off.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs three lanes side by side in `build/ci/`, each on four threads. One runs
`signoff run --only lock,design,bench,coverage,mutants` on the RTL, and one runs the same checks
with `signoff/isar_sbuf_eco.toml` on release 1.1's patched copy under `build/eco/src`. The third runs synthesis, the
floorplan and a placement for the checks alone (`PLACE_STEP=check`: global placement and
legalization, with no repair or congestion estimate), which fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply. It then stitches the
scan chains, applies the floorplan and scan rules and their failing case, and runs
`signoff run --early` on the stitched database. Once a step of that lane fails, the steps after it
are not run and count as failed. It ends with a table of step times and a line
`ci: N passed, N failed`. A run on this machine took 11 minutes, against the 20 that CI aims at
(21 minutes with a full placement; `runs/ci_timing.rst`).

Other targets:

| Target | What it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs the twelve cases |
| `make model` | runs both Murphi models (outside CI) |
| `make place`, `scan`, `cts`, `route`, `eco`, `vt`, `hold`, `final` | the flow stage by stage into `build/flow/` (`vt`: threshold swaps on the routed block; `hold`: hold buffers before scan-in pins, with a route of only the nets that they touch) |
| `make views` | hand-off views into `build/views/` (LEF, Liberty model pairs per model and corner, SPEF, netlist, flat SDC per mode) |
| `make signoff` | rebuilds everything, then signs off release 1.0.3 (`signoff/isar_sbuf.toml`, views, own checks) and release 1.1 (`make eco-change`, `signoff/isar_sbuf_eco.toml` with and without `--release`, its views and own checks) in two lanes side by side |
| `make release-lane`, `eco-lane` | one lane of `make signoff` each |
| `make eco-signoff-release` | the `--release` run on the ECO's configuration |
| `make views-check` | reads every view back, times every mode and corner on the models against the routed block, runs the two-slice scan case and both failing cases |
| `make pin-table RUN=runN` | writes `doc/pin_table.rst` from the final database |
| `make layout-picture` | draws the final database with every net hidden into `build/flow/6_final.png` |
| `make eco-src`, `eco-synth`, `eco-model` | release 1.1: the patches in `eco/` applied to a copy of the RTL, bench and models, its synthesis and its models |
| `make eco-change` | release 1.1's gate change on release 1.0.3's final database into `build/eco/` |
| `make eco-own-checks`, `eco-views`, `eco-views-check` | the own checks and the views on `build/eco/` |
| `make eco-round` | trial: a further repair round on the routed block, routed again (not part of `make signoff`) |

`build/` is created on first use. Each stage is redone when the content of its inputs changes.

## Release 1.1 (the ECO)

Release 1.1 changes one rule: entries that a release frees in the multicast queue are offered in
place order from the allocator's rotating first input, each push holding back an entry for each
lower place still to push, so drops for a full queue are shared over the inputs
(`doc/interface.rst`, Drops; `doc/plan.rst`, Release 1.1). It is a functional ECO on release
1.0.3's routed database: the RTL, bench and model changes are patches in `eco/`, applied to a copy
under `build/eco/src`; `make eco-change` makes the gate change on `build/flow/6_final.odb`
(37 cells added, 2 removed, no release cell moved, 70 nets new, removed or routed again, four
threshold swaps on the touched paths after extraction) and writes `build/eco/6_final.*`.

**Release 1.1 is signed off in run22 at commit `f24e269`** (`runs/run22_clean_clone.rst`; the
ECO's design and figures as first signed off in run21 at `f0ed026`, `runs/run21_eco.rst`): `signoff
run signoff/isar_sbuf_eco.toml` ended `SIGNOFF PASS isar_sbuf-eco: 29 passed`, and the `--release`
run on the same build `SIGNOFF PASS isar_sbuf-eco: 30 passed`. The share bench that fails on release 1.0.3 passes on the
patched copy (W1 of the design review, fixed in 1.1), and `make eco-model` passes. On the ECO's
netlist the views and views-check pass, and the own checks pass 10 of 10: the floorplan rules
(utilization 53.02%) with their spoiled case, scan shift on all 16 chains, MBIST of all eleven
macros, the reset simulation and SLVT share (374 of 66,437 cells), each with its failing case.
In run21 the floorplan's utilization rule had failed on the ECO (55.68%), because the ECO stage put
lifted fill back without its source type; `eco/change.tcl` now restores it.

![Release 1.1's routed block, run21 (run22's differs only in the fill's source attribute), with every net hidden](runs/run21_eco_final.png)

| Target | Specification | Release 1.1, run21 and run22 |
|---|---|---|
| setup at SS, every mode | 0.943 ns, 28 ps uncertainty, 5% OCV, extracted | +6.0 ps in func, mbist and capture, +516.6 ps in shift |
| hold at SS and FF, every mode | 8 ps uncertainty | +0.9 ps at FF in shift, +6.5 ps at FF in func |
| slew | Liberty's 320 ps | no pin over, worst 318.3 ps at SS |
| static IR drop | 2.4% | 1.84% (estimate: typical-only SRAM views) |
| DRC, routing, LVS | clean | clean |
| equiv and RTL against the netlist | proved | pass |
| frozen against release 1.0.3 | ports, pins, pin order, outline, clock tree | 0 changes each |
| cells added, removed, moved; nets rerouted | at most 37, 2, 0; 70 (`doc/plan.rst`) | 37, 2, 0; 70 |
| coverage, mutants | 90%; 85% of 30 | 99.6% of lines, 97.6% of branches; 28 of 30 |
| share of multicast-queue-full drops | each input at least half of an even share | 46 to 53 of 390 and 51 to 53 of 417 an input; 512 frames: each input over 80% of an even share of cells taken |

To rebuild either release: clone the repository beside the folder that holds the locked limits,
link `build/` to an empty folder and run `make signoff THREADS=12`, which builds release 1.0.3 to
its final stage and then runs release 1.0.3's lane and the ECO's lane side by side (`make
release-lane`, `make eco-lane`); the ECO's lane runs the ECO stage, its recorded sign-off run, and
then its `--release` run beside its views and own checks.

## Release 1.0.3

Release 1.0.3 is run19 at commit `e93f162`, signed off: `make signoff THREADS=12` from a fresh
clone beside the folder that holds the locked limits, with an empty `build/`, ended `SIGNOFF
PASS isar_sbuf: 28 passed`, and `signoff run signoff/isar_sbuf.toml --release` ended `SIGNOFF
PASS isar_sbuf: 29 passed`. It holds the routed block (`build/flow/6_final.gds`, `.odb`,
`.def`), the scan-inserted netlist (`build/flow/6_final.v`) and the hand-off views of `make
views` in `build/views/` (LEF abstract, Liberty at SS and FF, SPEF, logical and physical
netlists, flat SDC for each mode), with the pin order, scan chains and MBIST described in
`doc/handoff.rst` and the chip-level notes in `doc/integration.rst`. None of these files is
committed. To rebuild it, clone the repository at `e93f162` beside the folder that holds the
locked limits, link `build/` to an empty folder and run `make signoff THREADS=12`: about 2 h
40 min on 15 cores, and the `--release` run about 45 minutes more. The design is that of
release 1.0.2: run19's databases, netlist and views are byte-identical to run18's, and its GDS
differs only in the date records. doc/ gives run18's figures, which are therefore the
release's.

## Release 1.0.2

Release 1.0.2 (the same design, rebuilt from an empty `build/` as 1.0.3) is run18 at commit `d7b1365`, signed off: `make signoff` ended `SIGNOFF PASS
isar_sbuf: 28 passed` and `signoff run signoff/isar_sbuf.toml --release` ended `SIGNOFF PASS
isar_sbuf: 29 passed`. It holds the routed block (`build/flow/6_final.gds`, `.odb`, `.def`), the
scan-inserted netlist (`build/flow/6_final.v`) and the hand-off views of `make views` in
`build/views/` (LEF abstract, Liberty at SS and FF, SPEF, logical and physical netlists, flat SDC
for each mode), with the pin order, scan chains and MBIST described in `doc/handoff.rst` and the
chip-level notes in `doc/integration.rst`. None of these files is committed. To rebuild it,
clone the repository at `d7b1365` beside the folder that holds the locked limits, link `build/`
to an empty folder and run `make signoff THREADS=12`. The stages up to the detailed route of
run18 came from run17's empty-`build/` pass with the same inputs; run19 then rebuilt the whole
design from an empty `build/` at `e93f162` (release 1.0.3) with byte-identical databases.

## Release 1.0.1

Release 1.0.1 (replaced by 1.0.2 and 1.0.3) is run16, built by `make signoff` at commit `eef9cda` from a fresh clone beside
the project's folder. It holds the routed block (`build/flow/6_final.gds`, `.odb`, `.def`), the
scan-inserted netlist (`build/flow/6_final.v`) and the hand-off views of `make views` in
`build/views/` (LEF abstract, Liberty at SS and FF, SPEF, logical and physical netlists, flat SDC
for each mode), with the pin order, scan chains and MBIST described in `doc/handoff.rst` and the
chip-level notes in `doc/integration.rst`. None of these files is committed. To rebuild it,
clone the repository at `eef9cda` beside the folder that holds the locked limits, link `build/`
to an empty folder and run `make signoff THREADS=12`; the pass takes about four hours on 15
cores. Its sign-off ended `SIGNOFF FAIL isar_sbuf (not signed off): 26 passed; failed: routing,
drc`. `signoff run signoff/isar_sbuf.toml --release` on that build ended `SIGNOFF FAIL isar_sbuf (not signed off): 27 passed; failed: routing, drc`, with the same markers. Release 1.0.1 is not signed off. Its 12 spacing markers sit on a few nets
near six hold buffers; a chip team must clear them (or take the block without the hold stage,
which is DRC clean and misses hold in `shift` by 4.1 ps) before the GDS goes into a chip layout.
Every miss stands in `signoff/pending`.

Release 1.0 was run15 at `e028759` (`runs/run15_closure.rst`). Its GDS, DEF and SPEF carry wiring
that extraction changed in the threshold-swap stage and must not be used; 1.0.1 replaces it.
