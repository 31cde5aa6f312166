# Isar-SBUF

Isar-SBUF is one slice of a shared-buffer cell switch: eight 64-bit ingress ports and eight
64-bit egress ports of 128-byte cells around a 256-cell buffer, striped over eight 256x128 SRAM
banks. Unicast cells wait in one linked list per output and multicast cells in one shared queue,
released by a window of up to four cells whose port bitmaps do not overlap. APB writes the
multicast group table and reads the counters, and an IEEE 1149.1 TAP or APB starts the memory
BIST. The block is hardened flat as `isar_sbuf` in ASAP7 at 1.06 GHz (0.943 ns) with our own Yosys
and OpenROAD scripts, driven by make.

![Placed block, run03: keep-out north-west, bank row in R180/MX pairs, north-strip macros](runs/run03_place.png)

**The block is not signed off.** No run has finished detailed routing yet: the first back-end run
(run06) stopped at the global-route timing gate, and run07, `make signoff` from a clean clone, passed
that gate but was still in detailed routing, with 46,140 markers after the first pass, when this
session ended. The table gives each
target of the specification against the best measured figure and the run that measured it, from
the sources as committed at the end of this session. Items not yet met are listed in
`signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at SS, placed | 0.943 ns, 28 ps uncertainty, 5% OCV | WNS +4.4 ps, TNS 0 (ideal clocks) | run03 |
| core clock, setup and hold after the tree | as above, hold at SS and FF | +10.3 ps setup, +15.0 ps hold (estimated wires) | run06 |
| core clock, at global route | as above | +4.5 ps setup, +9.9 ps hold (run06: -76.6 ps, not met) | run07 |
| global-route overflow | none | 0, 31.5% usage | run07 |
| egress throughput, workload | at least 99% | 99.71% | bench `workload` |
| throughput, unicast permutation | 100%, no drop | 100%, no drop | bench `permutation` |
| zero-load cut-through latency | at most 44 cycles | 40 cycles | bench `latency` |
| MBIST, all eleven macros | under 5,000 core cycles | 2,752 cycles | bench `tap_mbist` |
| coverage | 90% of lines and branches | 99.6% of lines, 97.6% of branches | `make ci` |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 | `make ci` |
| utilization at the floorplan | 53% | 53.0% | run03 |
| outline | 3:2 | 239.868 x 160.380 um core | run07 |
| SLVT share | at most 35% of cells | 2 of 60,076 cells after placement | run03 |
| scan chains | 16, longest within 2% of shortest | 16 of 609 to 610 flops (0.16%), 2 lockup latches | run06 |
| clock spread at port registers | within 5% of the period or 30 ps of the mean | 542.0 to 581.9 ps at SS, mean 562.9 ps (run06: 84.6 ps of spread) | run07 |
| static IR drop | 2.4% at the workload's power | not measured (no routed block) | - |
| DRC, LVS, antenna | clean | not measured (no routed block; 46,140 router markers after the first pass of run07) | run07 |
| standard cells | about 50,000 planned | 70,572 after the clock tree; the plan is corrected to about 71,000 | run06 |

The RTL is frozen at commit `71ebbfd`; `doc/plan.rst` (RTL freeze) gives the scan-inserted cell
area, 8,244.0 um2, that fixes the outline at 53%. The bench figures come from the RTL. Figures at the macros rest on the kit's typical-only SRAM
views and are estimates. The runs and their records are in `runs/`.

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

It runs `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement and
scan stitching (which fails on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), `signoff run --early` on the placed database, and the
floorplan and scan rules with their failing case. It ends with a line `ci: N passed, N failed`.
A run on this machine with 4 threads took 45 minutes, against the 20 that CI aims at; the
placement stage is most of it.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs the twelve cases |
| `make model` | runs both Murphi models (outside CI) |
| `make place`, `scan`, `cts`, `route`, `final` | the flow stage by stage into `build/flow/` |
| `make views` | hand-off views into `build/views/` (LEF, Liberty per corner, SPEF, netlist, flat SDC per mode) |
| `make signoff` | rebuilds everything, runs `signoff run signoff/isar_sbuf.toml` and the project's own checks |

`build/` is created on first use. Each stage is redone when the content of its inputs changes.
