# Isar-SBUF

Isar-SBUF is one slice of a shared-buffer cell switch: eight 64-bit ingress ports and eight
64-bit egress ports of 128-byte cells around a 256-cell buffer, striped over eight 256x128 SRAM
banks. Unicast cells wait in one linked list per output and multicast cells in one shared queue,
released by a window of up to four cells whose port bitmaps do not overlap. APB writes the
multicast group table and reads the counters, and an IEEE 1149.1 TAP or APB starts the memory
BIST. The block is hardened flat as `isar_sbuf` in ASAP7 at 1.06 GHz (0.943 ns) with our own Yosys
and OpenROAD scripts, driven by make.

![Routed block, run31 (release 1.4), with every net hidden: the bank row in R180/MX pairs, the link, descriptor and group macros north of it, the keep-out north-west](runs/run31_final.png)

**Release 1.4 is built from the RTL by `make signoff THREADS=12` in a fresh clone beside the
project's folder with an empty `build/` (run31): the flow ran at `cc9c9eb`, and the hold stage,
the final stage and sign-off at `dbff100`.** The allocator gathers the returned addresses over
the frame in a bitmap, which took the router from a window that did not converge in run29 to 0
markers; the ECO holds the cells of nets near the slew limit so that they keep their wires; the
hold stage times hold at FF as sign-off does, with the SPEF read before the SDC, and falls back to
a full route when its route leaves a marker beside a held net. The recorded sign-off run ended
`SIGNOFF FAIL isar_sbuf (not signed off): 25 passed; failed: routing, ir, clocks`, so release 1.4
is not signed off. Routing and IR failed only because their pending rows, which run28's misses had
put there, no longer matched a failure: the router check finds no violation and the worst static
drop is 1.78%. Those rows are removed at the commit after the run. The clocks check fails: thirteen
leaves of the register tree beside banks 4 and 5 clock their registers about 85 ps before the port
registers' mean on the routed wires, and two port registers among them lie 81 to 83 ps from the mean
against 47.15 ps; five clock pins at the far end of one MBIST leaf reach 82.8 ps of slew at TT
against 60 (design review, R13, `signoff/pending`). Every other check and every goal passes. The
record of the run is `runs/run31_returning.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| setup at SS, every mode | 0.943 ns, 28 ps uncertainty, 5% OCV, extracted | +16.8 ps | run31 |
| hold at SS and FF, every mode | 8 ps uncertainty | +2.5 ps at FF, +32.7 ps at SS | run31 |
| slew | Liberty's 320 ps | no pin over at any corner (worst 313.9 ps at SS) | run31 |
| clock pin slew | 60 ps at TT | **82.8 ps on 5 pins of one MBIST leaf, fails** | run31 |
| clock spread at port registers | 5% of the period (47.15 ps) from the mean | **81.0 ps at SS, 83.1 ps at TT, 82.5 ps at FF on 2 of 1,496, fails** | run31 |
| static IR drop | 2.4% at the workload's power | VSS 1.78% (12.5 mV), VDD 1.54% (10.8 mV) (estimate) | run31 |
| DRC, LVS, routing | clean | pass; 0 router violations | run31 |
| RTL against the netlist | proved | passed (equiv, 6 of 6 items) | run31 |
| global-route overflow | none | 0 | run31 |
| egress throughput, workload | at least 99% | 100.00% in steady state, every beat on each of four seeds | bench `workload` |
| throughput, unicast permutation | 100%, no drop | 100%, no drop | bench `permutation` |
| zero-load cut-through latency | at most 44 cycles | 40 cycles | bench `latency` |
| MBIST, all eleven macros | under 5,000 core cycles | 2,752 cycles | bench `tap_mbist` |
| coverage | 90% of lines and branches | 99.6% of lines, 97.7% of branches | run31 |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | run31 |
| workload power | (input to the IR limit) | 116.0 mW over the last 128 frames of the workload's first steady-state window (146,265 to 148,197 ns) (estimate: typical-only SRAM views) | run31 |
| utilization at the floorplan | 53% | 53.05% of the fixed core (own floorplan rule), within the own rule's 53% +- 0.5; 57.0% placed after routing | run31 |
| outline | 3:2, die at most 39,436 um2 | 240.462 x 160.380 um core, 39,435.8 um2 die | run31 |
| scan chains | 16, longest within 2% of shortest | 16 chains of 639 to 640 flops (0.16%); every chain shifts in the netlist simulation of the routed netlist | run31 |
| SLVT share | at most 35% of cells | 592 of 67,236 cells (0.9%) | run31 |
| standard cells | about 50,000 planned | 67,236 placed in run31's final database; the plan is corrected to about 71,000 | run31 |
| timing models (the plan, Timing models) | within 5 ps optimistic and 20 ps pessimistic | **func at SS: 11 figures at the driver points miss (up to 11.4 ps optimistic, 28.0 ps pessimistic), fails**; the model checks after it did not run | run31 |

On run31 the own checks passed 10 of 10, each with its failing case: the floorplan and scan rules
(netlist cells and macros 53.05% of the core), SLVT share, clock report, scan shift, MBIST and reset
simulations on the routed netlist. views-check failed on the func model at SS, 11 figures at the two
driver points on inputs with long port nets (design review, R6); the netlist, abstract and physical
checks passed, and the model checks after the failing one did not run. The `--release` run beside
them ended `SIGNOFF FAIL isar_sbuf (not signed off): 26 passed; failed: routing, ir, clocks`, on
the same items as the recorded run, with the record check passing 20 of 20 figures.

The outline (240.462 x 160.380 um of core, a 39,436 um2 die) was fixed at RTL freeze from the
scan-inserted cell area and is set in `flow/config.tcl`; `doc/plan.rst` (RTL freeze) derives it,
and the floorplan reports how much of it each netlist fills. The bench figures come from the RTL.
Figures at the macros rest on the kit's typical-only SRAM views and are estimates. Sign-off
feeds each bump as a 16 um landing pad (`scripts/bump_sources.py`), which is our assumption of
the bump size. The runs and their records are in `runs/`.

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

It runs two lanes side by side in `build/ci/`, each on four threads. One runs
`signoff run --only lock,design,bench,coverage,mutants` on the RTL. The other runs synthesis, the
floorplan and a placement for the checks alone (`PLACE_STEP=check`: global placement and
legalization, with no repair or congestion estimate), which fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply. It then stitches the
scan chains, applies the floorplan and scan rules and their failing case, and runs
`signoff run --early` on the stitched database. Once a step of that lane fails, the steps after it
are not run and count as failed. It ends with a table of step times and a line
`ci: N passed, N failed`. A run on this machine at `11cceaf` took 17 min 33 s with an empty `HOME`,
beside a 12-thread flow run, against the 20 minutes that CI aims at.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs its twelve runs, three of which run a second case after a core reset |
| `make model` | runs both Murphi models (outside CI) |
| `make place`, `scan`, `cts`, `route`, `eco`, `vt`, `hold`, `final` | the flow stage by stage into `build/flow/` (`vt`: threshold swaps on the routed block; `hold`: hold buffers before scan-in pins, with a route of only the nets that they touch) |
| `make views` | hand-off views into `build/views/` (LEF, Liberty model pairs per model and corner, SPEF, netlist, flat SDC per mode) |
| `make signoff` | rebuilds everything, runs `signoff/isar_sbuf.toml` with `--record`, then the `--release` run beside the views, views-check and own checks |
| `make views-check` | reads every view back, times every mode and corner on the models against the routed block, runs the two-slice scan case and both failing cases |
| `make own-checks` | floorplan and scan rules, SLVT share, clock report, scan shift, MBIST and reset simulations, each with its failing case |
| `make pin-table RUN=runN` | writes `doc/pin_table.rst` from the final database |
| `make layout-picture` | draws the final database with every net hidden into `build/flow/6_final.png` |
| `make eco-round` | trial: a further repair round on the routed block, routed again (not part of `make signoff`) |

`build/` is created on first use. Each stage is redone when the content of its inputs changes.
To rebuild the block, clone the repository beside the folder that holds the locked limits, link
`build/` to an empty folder and run `make signoff THREADS=12`.

## Earlier releases

Release 1.4 replaces every earlier release. Each of these is rebuilt by cloning the repository at
its commit beside the folder that holds the locked limits, linking `build/` to an empty folder and
running `make signoff THREADS=12`.

| Release | Commit | What it is | Sign-off |
|---|---|---|---|
| 1.3 | `d232533` | each output's unicast share of 28 cells; workload throughput 100.00% (run28, flow at `a45468c`) | `SIGNOFF FAIL` 26 (routing, ir) |
| 1.2 | `c6edf87` | the block from the RTL with the reset-exit repairs; workload throughput 97.68% (run26) | `SIGNOFF OPEN` 27 (goals), `--release` FAIL |
| 1.1.1 | `4677c4c` | release 1.1's block with timing models for every mode at SS and FF (run24) | `SIGNOFF PASS` 28 (1.0.3), 29 and `--release` 30 (1.1) |
| 1.1 | `f24e269` | a functional ECO on release 1.0.3's routed database that shares multicast-queue-full drops over the inputs (run21, run22) | `SIGNOFF PASS` 29, `--release` 30 |
| 1.0.3 | `e93f162` | the first signed-off block (run19; run18 is the same design as 1.0.2) | `SIGNOFF PASS` 28, `--release` 29 |
| 1.0.2 | `d7b1365` | run18, the same design as 1.0.3 | `SIGNOFF PASS` 28, `--release` 29 |
| 1.0.1 | `eef9cda` | run16, not signed off (12 spacing markers near hold buffers) | `SIGNOFF FAIL` |

Releases 1.0.3 to 1.1.1 carry the two reset-exit faults that release 1.2 repairs, and their
throughput figure was taken while the buffer was still filling. Release 1.1 was made by the ECO
scripts and patches in `eco/` (`eco/eco.mk`, `eco/change.tcl`, `eco/rtl.patch` and the rest, with
`signoff/isar_sbuf_eco.toml` and `designs/isar_sbuf_eco.json`). Release 1.2 builds the same rule
from the RTL, so these files are no longer part of the build or of CI; they run at commit
`4677c4c`, where `make signoff` applies them to release 1.0.3's routed database.
