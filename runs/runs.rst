====
Runs
====

One row for each run of the flow that decided something. Times are UTC on the
day of the run. WNS and TNS are setup at the SS corner in ``func``, hold is the
worst hold slack at SS and FF where it was measured, overflow is the global
router's total, and area is the standard-cell and macro area. A dash means the
stage was not reached. From run13 on, WNS also gives our own final report's
figure, which from run14 on extracts with the same via resistances as sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Decided
   * - `run01 <run01_first_pass.rst>`_
     - placement, trial global route
     - +2.9
     - 0
     - -
     - 1
     - -
     - 21,843
     - ``MCQ_DEPTH`` 64 gives 64,915 placed cells, so the queue goes to 32
   * - `run02 <run01_first_pass.rst>`_
     - placement
     - +1.1
     - 0
     - -
     - -
     - -
     - not recorded
     - queue manager in, no path misses for an RTL reason
   * - `run03a <run03a_channel_regions.rst>`_
     - global placement (failed)
     - -
     - -
     - -
     - -
     - -
     - -
     - no placement regions over the bank channels
   * - `run03 <run03_mcq32.rst>`_
     - placement, congestion route
     - +4.4
     - 0
     - -
     - 113
     - -
     - 21,157
     - depth 32 placement is the base of the back end
   * - `run04 <run04_final_scripts.rst>`_
     - placement, congestion route
     - +0.6
     - 0
     - -
     - 0
     - -
     - 21,179
     - pin order and checks as they stand; reset gating to the egress pins is the thinnest path
   * - `run05 <run04_final_scripts.rst>`_
     - placement, congestion route
     - +1.6
     - 0
     - -
     - 0
     - -
     - 21,179
     - port buffers at test_mode and scan_en
   * - `run06 <run06_backend.rst>`_
     - global route (stopped by the timing gate)
     - -76.6
     - -890.7
     - +8.5
     - 0
     - -
     - 22,342
     - late ingress subtree over-repaired for hold: balance the tree to the 98th percentile
   * - `run07 <run07_clean_signoff.rst>`_
     - detailed route, first repair pass (not finished)
     - +4.5
     - 0
     - +9.9
     - 0
     - 46,140 after the first pass
     - 22,052
     - the tree balanced to the 98th percentile passes the global-route gate
   * - `run08 <run08_routed.rst>`_
     - detailed route, sign-off
     - -57.4
     - -721
     - -38.6
     - 0
     - 0
     - 22,085
     - routes clean from an empty build; routed misses need repair on extracted parasitics
   * - `run09 <run09_hold_cells.rst>`_
     - detailed route, third pass (stopped)
     - -0.6
     - -0.6
     - +9.4
     - 0
     - 12,484 after the second pass
     - 21,849
     - delay cells cut hold buffers from 8,251 to 3,278 at equal timing; kept for the next pass
   * - `run10 <run10_eco.rst>`_
     - ECO on run08's routed block, sign-off
     - -22.1
     - -160
     - +1.5
     - 0
     - 0
     - 22,116
     - hold met in every mode; setup, slew, clock slew and skew, VDD drop and the RTL register match stay open
   * - `run11 <run11_clean_clone.rst>`_
     - ``make signoff`` from a fresh clone of ``fa728f4``, stopped in the ECO's routing
     - -57.4 before the ECO
     - -716
     - -5.0 before the ECO
     - 0
     - 0 after detailed routing
     - -
     - the whole flow from a clean checkout repeats run08 and run10 stage by stage
   * - `run12 <run12_trials.rst>`_
     - trials of single stages on run08's databases
     - -
     - -
     - -
     - -
     - -
     - -
     - synthesis that keeps flops apart passes the RTL register match; scan tails on the register tree; split long leaves and own macro clock buffers; ECO slew repair in shift
   * - `run13 <run13_next_pass.rst>`_
     - ``make signoff`` from a fresh clone of ``afb22d2``
     - -56.8 (own -47.1)
     - -1,035
     - -1.8 (shift, FF)
     - 0
     - 0
     - 21,988
     - RTL register match and clock checks pass; delay cells cost setup on input paths; scan-enable and tie-high slew, VDD drop stay open
   * - `run14 <run14_closure.rst>`_
     - ``make signoff`` from a fresh clone of ``9609047`` beside the project
     - -22.3 (own -22.3)
     - -93
     - -5.3 (shift, SS)
     - 0
     - 0
     - 22,101
     - hold repair with setup in view takes the delay cells off the failing paths; ties, scan enable and the narrow-macro grid pass slew and IR; setup and shift hold stay open on clock spread
   * - `run14 ECO round <run14_eco_round_trial.rst>`_
     - trial: one more repair round on run14's routed block, routed again from the guides
     - -80.3 (own)
     - -345
     - +8.6 (shift)
     - -
     - 0
     - 22,108
     - hold and slew improve, but routing every net again undoes the setup repair; the round stays out of ``make signoff``
   * - `run15 tree trial <run15_tree_trial.rst>`_
     - trial: clock tree, both repairs and global route from run14's scan database
     - +4.8 (global route)
     - 0
     - +10.0
     - 0
     - -
     - not recorded
     - taps moved to their leaves, a pin buffer and LVT tree buffers take the port registers from 560.1 to 375.5 ps and the delay cells from 3,803 to 2,609; into run15
   * - `run14 incremental route <run14_incremental_route_trial.rst>`_
     - trial: the ECO round's nets routed alone, every other wire held as special wiring
     - -82.2 (own)
     - -389
     - +7.8
     - -
     - 0
     - not recorded
     - routing only the changed nets keeps the other wires but not the setup, so the loss lies in the changed nets' own wires; ``make eco-round`` routes that way
   * - `run15 VT trial <run15_vt_trial.rst>`_
     - trial: threshold swaps on run14's ECO block, no wire changed
     - -9.8 (own)
     - -14
     - -0.2 (shift)
     - -
     - -
     - not recorded
     - swaps through the resizer drop wires, and path pins run back into the clock tree; own swaps of data-path cells only; into run15 as ``make vt``
   * - `run15 <run15_closure.rst>`_
     - ``make signoff`` from a fresh clone beside the project, ending at ``e028759``
     - met (own +11.0)
     - 0
     - +2.9
     - 0
     - fails (wires changed by extraction)
     - 21,933
     - the shorter tree and the threshold-swap stage meet setup and hold in every mode; slew stays open on the routed wires; the stage's database lost the wires' patches to extraction, which fails DRC, LVS and routing, fixed in ``69d0973``
   * - `run16 slew trial <run16_slew_trial.rst>`_
     - trial: faster drivers, and a repair of the nets near the slew limit on the extraction, on run15's blocks
     - +11.0 (own)
     - 0
     - +2.9
     - -
     - -
     - not recorded
     - repair_design never acts on SPEF-timed nets, and the global-route estimate reads 0.70 to 0.93 of the extracted slew; the ECO repairs every net at 90% of the limit on the extraction with its own margin; into run16
   * - `run16 <run16_closure.rst>`_
     - ``make signoff`` from a fresh clone beside the project, ending at ``eef9cda``
     - met (own +15.6)
     - 0
     - +2.9 (shift, FF)
     - 0
     - fails (3 markers, 9 router rule markers, hold stage)
     - 21,956
     - the ECO's slew repair clears every slew miss; the new hold stage mends four scan hops in shift but its route breaks corner spacing in 12 places; the scan-in hold buffers go into the ECO next
   * - `run16 patch trial <run16_patch_trial.rst>`_
     - trial: the hold stage's route with the held wires' patches in the router's copy, on run16's block
     - met (own +15.6)
     - 0
     - -
     - -
     - 3 markers (2 M3.S.6 at run16's sites, 1 new M2.S.6)
     - 21,956
     - the patches are not the whole cause; the router keeps no corner spacing to special wiring, so the scan-in hold buffers go into the ECO ahead of its full route; change not kept
   * - `run17 <run17_closure.rst>`_
     - ``make signoff`` from a fresh clone beside the project, ECO onward at ``f258484``
     - met (own +9.5)
     - 0
     - +0.5 (shift, FF)
     - 0
     - fails (1 marker, 1 router rule marker, both on a net of the hold stage's route)
     - 21,956
     - clock cells held in place keep every clock net wired through the ECO (run16's four hold misses came from a clock net timed with no wire); the ECO route still moves scan-in hold by up to 12.4 ps, so the hold stage ran again and its route left one spacing marker; the shift session's 15 ps scan-in margin goes into run18
   * - `run18 <run18_closure.rst>`_
     - ``make signoff`` in a fresh clone, ECO onward at ``25ed815`` on run17's routed block, sign-off at ``d7b1365``
     - +17.1 (own +17.1)
     - 0
     - +0.9 (shift, FF)
     - 0
     - clean
     - 21,964
     - SIGNOFF PASS (28 passed) and ``--release`` PASS (29 passed): with 126 scan-in pins buffered in the ECO's shift session the hold stage has nothing to route, and no spacing marker is left; release 1.0.2
   * - `run19 <run19_closure.rst>`_
     - ``make signoff`` from a fresh clone beside the project at ``e93f162``, empty ``build/``, every stage
     - +17.1 (own +17.1)
     - 0
     - +0.9 (shift, FF)
     - 0
     - clean
     - 21,964
     - SIGNOFF PASS (28 passed) and ``--release`` PASS (29 passed) from an empty ``build/`` in 2 h 38 min; every database byte-identical to run18's, so the flow repeats exactly at 12 threads; release 1.0.3
   * - `run20 <run20_eco.rst>`_
     - release 1.1 gate change, routed and extracted
     - -42.4 (own)
     - -1,136.2
     - +5.1
     - -
     - clean
     - 21,966
     - the change routes with every other wire held and no release cell moved; the new compare misses setup as placed, so the ECO does not go to sign-off yet
   * - `run21 <run21_eco.rst>`_
     - release 1.0.3 rebuilt from an empty ``build/`` and signed off again; release 1.1's gate change, timing round on extraction, second ECO route, sign-off
     - +6.0 (own +6.0)
     - 0
     - +0.9 (shift, FF)
     - -
     - clean
     - 21,967
     - release 1.0.3: SIGNOFF PASS (28 passed); release 1.1: SIGNOFF PASS (29 passed) once the ECO route kept held nets as regular nets; the first route, with held nets as special wiring, failed routing and drc on spacing faults against them
   * - `run22 <run22_clean_clone.rst>`_
     - ``make signoff THREADS=12`` from a fresh clone beside the project at ``f24e269``, empty ``build/``: release 1.0.3 rebuilt, both lanes side by side
     - +17.1 / +6.0
     - 0
     - +0.9 (shift, FF)
     - 0
     - clean
     - 21,964 / 21,967
     - release 1.0.3: SIGNOFF PASS (28 passed); release 1.1: SIGNOFF PASS (29 passed) and ``--release`` PASS (30 passed); own checks 10 of 10 and views on both routed netlists, in one command in 4 h 18 min; every release database byte-identical to run21's
   * - `run23 <run23_timing_models.rst>`_
     - views of releases 1.0.3 and 1.1 on run22's databases
     - +17.1 / +6.0
     - 0
     - +0.9 (shift, FF)
     - 0
     - clean
     - as run22
     - release 1.1.1 timing models: min and max pairs for func, shift and capture; every mode and corner within +2.5 / -7.9 ps of the block under the block's OCV; the writer's models fail
   * - `run24 <run24_clean_clone.rst>`_
     - ``make signoff THREADS=12`` from a fresh clone, empty ``build/``, at ``3192d47`` (cloned at ``9e56554`` and fast-forwarded during detailed routing; the commit changes only the model scripts and documents)
     - +17.1 / +6.0
     - 0
     - +0.9 (shift, FF)
     - 0
     - clean
     - as run22
     - release 1.1.1: SIGNOFF PASS (28, 29 and ``--release`` 30 passed), own checks 10 of 10 and views on both releases; every database byte-identical to run22's; every model within +2.5 / -8.0 ps of the block, the shift model with ``rst_n`` and ``apb_presetn`` as combinational arcs; chains within 0.35 ps; the writer's models fail
   * - `run25 <run25_counters.rst>`_
     - ``make final`` from a fresh clone at ``d20918b`` (release 1.2's first RTL), stopped at global route
     - -105.6 (global route)
     - -1,134.1
     - -7.9 (FF, global route)
     - -
     - -
     - -
     - ABC rippled the cell-out counters' carry behind the events' long wires; the counters take a registered upper-half carry (``e472d49``), and run26 starts again from synthesis
   * - `run26 <run26_release.rst>`_
     - ``make signoff THREADS=12`` from a fresh clone, empty ``build/``, flow at ``e472d49``, sign-off at ``c6edf87``: release 1.2
     - +23.0
     - 0
     - +0.02 (shift, FF)
     - 0
     - clean
     - 21,929
     - release 1.2 from the RTL in 1 h 51 min to the final stage; ``SIGNOFF OPEN`` (27 passed; open: the steady-state throughput goal, 97.68%) and ``--release`` FAIL on that goal; own checks 10 of 10; views-check misses on the shift model at SS (5.1 ps optimistic, 69 figures), which a fault of its recipe first hid; not signed off
   * - run27
     - ``make final THREADS=12`` from a fresh clone at ``6e093fb`` (unicast share of 24), stopped in detailed routing
     - +9.9 (clock tree)
     - 0
     - +14.6 (clock tree)
     - -
     - -
     - -
     - stopped once the share went to 28, since 24 left the buffer short of full (design review, R7); run28 starts again from synthesis
   * - `run28 <run28_share.rst>`_
     - ``make final THREADS=12`` from a fresh clone at ``a45468c``, then ``make signoff THREADS=12`` at ``d232533`` (hold stage with the slew repair): release 1.3
     - +19.0
     - 0
     - +5.3
     - 0
     - 17 router markers
     - -
     - workload throughput 100.00%; ``SIGNOFF FAIL`` (26 passed; failed: routing with 17 spacing markers near the hold stage's upsized buffers, and IR at 2.46% on VDD); the floorplan rule fails at 53.52%; not signed off
   * - `run29 <run29_route.rst>`_
     - ``make final THREADS=12`` from a fresh clone at ``ba7af87`` (5-bit share counts, grid halo 0.5 um above and below macros, ECO slew mark at 80%), stopped in detailed routing
     - +4.9 (global route)
     - 0
     - +10.4 (global route)
     - 0
     - 171 router markers after 16 iterations, then 478
     - 20,238.9 (synthesis)
     - the floorplan rule passes at 53.39%; the route did not converge on a window of the allocator's returned-address decode (264 AO222x2 and 226 AO32x1 in 20 x 20 um); no ECO or sign-off
   * - run29b
     - run29's floorplan placed again with two sites of padding on masters of six or more signal pins, stopped in detailed routing
     - +5.2 (global route)
     - 0
     - -4.0 (global route)
     - -
     - 826 router markers after 7 iterations (run29: 778)
     - -
     - the global placer did not follow the padding (the window kept 1,336 cells against 1,332); not kept
   * - `run30 <run30_eco_slew_trial.rst>`_
     - the ECO of ``e237b11`` (slew mark at 80%) and the func threshold swaps on run28's routed database, outside make
     - +14.8
     - 0
     - +6.7 (SS, func)
     - -
     - 0 ECO route markers
     - -
     - 60 pins on 9 nets over the slew limit after the swaps (worst 383.0 ps) against run28's 16 on 2 nets; the mark was taken out of the flow
   * - `run31 <run31_returning.rst>`_
     - ``make final`` and ``make signoff THREADS=12`` from an empty ``build/`` at ``cc9c9eb`` (returning bitmap, near-limit nets held in the ECO, hold-stage check), then ``make signoff`` at ``dbff100`` (hold pins timed at FF with the SPEF first), which redid the hold stage, the final stage and sign-off
     - +16.8 (sign-off, SS)
     - 0
     - +2.5 (sign-off, FF)
     - 0
     - 0 router violations; the hold stage's full route 0 markers after 36 iterations
     - 21,811.6 (cells and macros, sign-off)
     - hold misses from the SDC read before the SPEF mended (R12); routing, IR drop and slew pass; clocks fail on early register-tree leaves (R13), ``SIGNOFF FAIL`` 25 passed
