# Isar-SBUF

Isar-SBUF is one slice of a shared-buffer cell switch: eight 64-bit ingress ports and eight
64-bit egress ports of 128-byte cells around a 256-cell buffer, striped over eight 256x128 SRAM
banks. Unicast cells wait in one linked list per output and multicast cells in one shared queue,
released by a window of up to four cells whose port bitmaps do not overlap. APB writes the
multicast group table and reads the counters, and an IEEE 1149.1 TAP or APB starts the memory
BIST. The block is hardened flat as `isar_sbuf` in ASAP7 at 1.06 GHz (0.943 ns) with our own Yosys
and OpenROAD scripts, driven by make.

![Routed block, run28 (release 1.3), with every net hidden: the bank row in R180/MX pairs, the link, descriptor and group macros north of it, the keep-out north-west](runs/run28_final.png)

**Release 1.3 is built from the RTL by `make signoff THREADS=12` in a fresh clone beside the
project's folder with an empty `build/` (run28): the flow ran at `a45468c`, and the hold stage,
the final stage and sign-off at `d232533`.** It gives each output a unicast share of 28 cells of
the buffer, and a unicast cell for an output that holds 28 is dropped for no buffer. Without the
share the lists' lengths wandered over the whole buffer under overload, and an output whose list
had run empty idled wherever multicast missed it, so release 1.2 gave 97.68% in the workload run.
With the share every seed sends every beat (100.00%). The hold stage now also upsizes a buffer
that drives a net over the slew limit after the ECO route, which left two such nets in run28.
The recorded sign-off run ended `SIGNOFF FAIL isar_sbuf (not signed off): 26 passed; failed:
routing, ir`, so release 1.3 is not signed off. The throughput goal now passes, with every
other goal. Two checks fail. The static drop on VDD is 2.46% (17.2 mV at
`clkbuf_leaf_168_clk_regs`) against the 2.4% locked at the workload's power, where run26 gave
2.38% at nearly the same power (115.34 mW against 115.56). The router check finds 17 spacing
markers on M2 to M4 (corner spacing and end of line). At least seven of them name the nets of
the two buffers that the hold stage upsized and routed again beside held wires, where the flow's
own router check had reported 0 markers; the rest were not traced. Our floorplan rule also fails: the share's counters take
the netlist cells and macros to 53.52% of the fixed core, against the plan's 53% +- 0.5, and the
outline cannot grow, since the die is at its locked limit, so the own checks pass 9 of 10 on run28.
views-check fails on run28's views: the func model at SS misses the tolerance in 2 figures, and
the checks after it did not run. These are open, and the record of the
run is `runs/run28_share.rst`.

**The RTL here differs from run28's in one respect: each share count is 5 bits wide, since a
count never passes 28, which removes 24 flops.** With it the netlist cells and macros fill 53.39%
of the core, and the floorplan rule passes (run29, and the flow lane of `make ci`). run29 laid
out this RTL with the core grid crossing the first rail above and below each macro, which had
no via to M5 under the abutting banks 3 and 4 and gave the worst VDD drop in run26 and run28
(design review, R10); that fix has not yet been through sign-off. run29 stopped in detailed
routing, which did not converge on one window of the allocator's returned-address decode (R11,
`runs/run29_route.rst`), so no layout of this RTL has reached the final stage. A mark in the ECO
against run28's slew misses was tried on run28's routed block and left more of them (run30,
R8), so it is not in the flow. The table gives each target of the specification against run28's
figure where run28 measured it, on run28's 8-bit share counts. Rows that name run26 were not read
again on run28, and the bench figures come from the RTL.

| Target | Specification | Measured | Run |
|---|---|---|---|
| setup at SS, every mode | 0.943 ns, 28 ps uncertainty, 5% OCV, extracted | +19.0 ps | run28 |
| hold at SS and FF, every mode | 8 ps uncertainty | +5.3 ps | run28 |
| slew | Liberty's 320 ps | no pin over at any corner (electrical passes) | run28 |
| clock pin slew | 60 ps at TT | 53.8 ps worst | run26 |
| clock spread at port registers | 5% of the period (47.15 ps) from the mean | 46.7 ps at SS, 39.1 ps at TT, 42.6 ps at FF | run26 |
| static IR drop | 2.4% at the workload's power | **VDD 2.46% (17.2 mV), fails** (estimate) | run28 |
| DRC, LVS, routing | clean | DRC and LVS pass; **17 router spacing markers on M2 to M4, fails** | run28 |
| RTL against the netlist | proved | passed (equiv, 6 of 6 items) | run28 |
| global-route overflow | none | 0 | run28 |
| egress throughput, workload | at least 99% | 100.00% in steady state, every beat on each of four seeds | bench `workload` |
| throughput, unicast permutation | 100%, no drop | 100%, no drop | bench `permutation` |
| zero-load cut-through latency | at most 44 cycles | 40 cycles | bench `latency` |
| MBIST, all eleven macros | under 5,000 core cycles | 2,752 cycles | bench `tap_mbist` |
| coverage | 90% of lines and branches | 99.6% of lines, 97.7% of branches | run28 |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | run28 |
| workload power | (input to the IR limit) | 115.34 mW over the last 128 frames of the workload's first steady-state window (146,265 to 148,197 ns) (estimate: typical-only SRAM views) | run28 |
| utilization at the floorplan | 53% | 53.39% of the fixed core, within the own rule's 53% +- 0.5; 56.1% placed (run28, 8-bit counts: 53.52%, failed) | run29 |
| outline | 3:2, die at most 39,436 um2 | 240.462 x 160.380 um core, 39,435.8 um2 die | run28 |
| scan chains | 16, longest within 2% of shortest | 16 of 629 to 630 flops (0.16%), 2 lockup latches (flow report); netlist shift on run28 not yet read | run28 |
| SLVT share | at most 35% of cells | 300 of 67,762 cells (0.4%) | run28 |
| standard cells | about 50,000 planned | 67,762 in the final database; the plan is corrected to about 71,000 | run26 |
| timing models (the plan, Timing models) | within 5 ps optimistic and 20 ps pessimistic | every model and corner but shift at SS, 69 figures 5.1 ps optimistic; open | run26 |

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
`ci: N passed, N failed`. A run on this machine took 8 min 35 s, beside a 12-thread flow run, against
the 20 minutes that CI aims at.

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

Release 1.3 replaces every earlier release. Each of these is rebuilt by cloning the repository at
its commit beside the folder that holds the locked limits, linking `build/` to an empty folder and
running `make signoff THREADS=12`.

| Release | Commit | What it is | Sign-off |
|---|---|---|---|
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
