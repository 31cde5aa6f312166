=====================================================================
 run21: release 1.1 to its sign-off run, beside release 1.0.3's
=====================================================================

run21 started on a new machine with an empty ``build/``. ``make final
THREADS=12`` rebuilt release 1.0.3 from synthesis to the final stage at commit
``cb3b8c3`` (flow inputs as at ``e93f162``) in 2 h 14 min; its final report
gives setup +17.1 ps and hold +5.2 ps, as run19. Release 1.1's rule was then
changed (design review, E3), and the ECO stage (``make eco-change``, 8 threads)
and both sign-off runs were made from that build:

* ``make release-lane SIGNOFF_THREADS=6`` at ``32c0b65``: release 1.0.3's
  sign-off run with ``--record``, its views and own checks;
* ``make eco-change``, with the stage's inputs as committed at ``6a361b5``, then
  ``make eco-lane SIGNOFF_THREADS=6`` at ``afd4dab``: the ECO's first sign-off
  run with ``--record``, which failed routing and drc (below);
* ``make eco-change`` again at ``f0ed026``, with the new ECO route, then
  ``make eco-lane SIGNOFF_THREADS=8`` and ``make eco-signoff-release
  SIGNOFF_THREADS=5`` side by side: the ECO's second sign-off run, its
  ``--release`` run, views and own checks.

The lanes ran as separate make calls, not as one ``make signoff``, and not
in a fresh clone: the chain that ``make signoff`` now runs (both lanes side
by side after the final stage) was not run as one command in this session.
The first ``--release`` run on the ECO configuration was stopped once the
ECO's first sign-off run had shown the spacing faults below.

Rule and function
=================

The E3 fix holds entries back only for lower places whose push still comes
later under the same r (``doc/interface.rst``, Drops; ``doc/plan.rst``,
Rule). ``make eco-function`` and the ECO's sign-off run pass lock, design,
bench (17 of 17 items: the twelve runs and the share bench at 64 and 512
frames), coverage (lines 99.6%, branches 97.6%) and mutants (28 of 30, control
20 of 20); ``make eco-model`` passes (qm_pipeline 479,956 states). Share
bench, drops for a full multicast queue:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.0.3 (``make bench-mcast-share``, frozen RTL)
     - Release 1.1 (patched copy, ECO sign-off's extra bench)
   * - group {3}, 64 frames
     - input 6: 0 of 416; NOT FAIR
     - 51 to 53 of 417 an input; fair
   * - groups of 2 to 4, 64 frames
     - input 6: 0 of 388; NOT FAIR
     - 46 to 53 of 390 an input; fair
   * - buffer full, 160 frames
     - 74 to 104 of 710; fair
     - 74 to 104 of 710; fair
   * - cells taken in, 512 frames (``mcast_share_long``)
     - not run
     - group {3}: 67 to 69 of 543; groups of 2 to 4: 91 to 106 of 808;
       every input over 80% of an even share

The 512-frame run fails on the E3 rule (input 5 took 72 of 816 cells, input 6
164). Its first entry in the ECO configuration ran 64 frames, because
sign-off passes only the test plusarg to an extra bench; the test name now
sets the length, and the sign-off run above is the second.

Gate change
===========

The compare maps from its shallow form (``eco/queue_room.sv``) to 24 cells,
against 71 for the sum as written. ``eco/find_change.py`` found the old
compare's two nets (15 loads) on ``build/flow/6_final.v``, and
``eco/change.tcl`` made the change: 37 cells added (24 and 13 buffers at the
flop outputs), 2 removed, 15 loads moved, no release cell moved, 138 fill
cells under new cells, 36,689 fill cells lifted in the window 64.49 to
147.76 by 114.23 to 145.50 um. Both sign-off runs below share this change;
they differ in the route and so in the timing round.

First route and sign-off: spacing faults against held wires
=============================================================

The first route (``flow/eco_route.tcl``, the release's hold-stage route)
held every untouched net as special wiring: 55 nets routed, 72 held nets that
crossed a new cell's pin released and routed again, 68,271 held unchanged,
0 router markers. Timing, from the global-route estimate of the change stage
(+52.3 ps on the touched paths) to the routed change's extraction (-31.0 ps
on 208 endpoints within 65 ps), was wrong again: the estimate covers every
net of the block, not the release's extraction plus new wires. The worst
path ran from ``u_qm.push_src_q[1]`` (QN 158.4 ps, fanout 13) through the
source buffer, four new gates, ``_097323_`` (AND4x1), ``place13090``,
``fanout18577`` (BUFx2, fanout 32, 91.4 ps) and the entry logic into
``u_qm.u_multicast.addr_q[25][1]``. The new timing round (``eco/tune.tcl``)
extracts the routed change and swaps, on the worst touched path, the stage
of largest delay to SLVT until the path meets 5 ps:

* ``repair_timing -sequence vt_swap`` stopped with a segmentation fault in
  ``VTSwapSpeedMove::doMove``, so the round swaps by itself.
* Its first database was written from the extracting session, and sign-off's
  frozen check counted 44,191 nets as rerouted: OpenRCX re-encodes every
  wire. ``eco/apply_swaps.tcl`` applies the swaps in a session without
  extraction, and the count fell to 128.

Five swaps took the touched paths to +12.7 ps, and the first sign-off run
(``afd4dab``) ended:

.. code-block:: text

   SIGNOFF FAIL isar_sbuf-eco (not signed off): 27 passed; failed: routing, drc
   FAIL  drc      rule/M2.S.6: 1, rule/M3.S.6: 7, rule/M4.S.2: 2 (85 of 425 windows)
   FAIL  routing  Corner_Spacing M2 13, M3 38, M4 4, M5 1; Lef58EolKeepOut M4 3; Lef58SpacingEndOfLine M4 1

Every fault lay between a wire of the ECO route and a held wire, and the
router's count had been 0, so the router does not check its wires against
special wiring for these rules. The router's checker (``drt::check_drc``)
over the change's window and 40 um around it found 60 faults that release
1.0.3's database has not, among them each of the deck's markers. A hand-run
trial released the nets at each such fault and routed them again with the
same route: 61, then 46, then 81 faults over three rounds, so it does not
converge, and its script was not kept.

Second route: held nets stay regular
====================================

``eco/route.tcl`` routes the change with every untouched net keeping its
wire and guides as a regular net, so that the router checks its new wires
against them. It routed the 54 nets without wires, routed again 14 held nets
to clear its own faults beside them, kept 68,329 nets unchanged (wire shapes
compared before and after) and ended with 0 markers. The router's checker
over the same area finds no fault that the release has not (218 in both).
The route took 17 minutes on 8 threads, against 4 for the first.

The timing round read -23.7 ps on 200 endpoints within 65 ps and made four
swaps, all of release cells on the touched paths (``fanout18577`` BUFx2,
``_098269_`` and ``_097354_`` AND2x2, ``_097339_`` OR4x1, each L to SL), to
+6.0 ps.

Sign-off
========

.. code-block:: text

   SIGNOFF PASS isar_sbuf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS isar_sbuf-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS isar_sbuf-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The third line is ``make eco-signoff-release`` (``--release``) on the same
ECO build. The first line is release 1.0.3's run (``--record``; ``runs/signoff.csv``
written again identical for it), the second the ECO's second run at
``f0ed026`` (``--record``; its 18 figures in ``runs/signoff.csv`` replace
those of the first run). Slack in ps, release 1.0.3 / release 1.1 (TT read,
not shown):

.. list-table::
   :header-rows: 1

   * - Mode
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - func
     - +17.1 / +6.0
     - +208.3 / +208.3
     - +35.1 / +35.1
     - +6.5 / +6.5
   * - mbist
     - +17.1 / +6.0
     - +208.3 / +208.3
     - +35.1 / +35.1
     - +6.5 / +6.5
   * - shift
     - +516.6 / +516.6
     - +730.9 / +730.9
     - +32.3 / +32.3
     - +0.9 / +0.9
   * - capture
     - +17.1 / +6.0
     - +240.3 / +240.3
     - +35.1 / +35.1
     - +6.5 / +6.5

Release 1.1's worst setup path is the one named above, ``u_qm.push_src_q[1]``
to ``u_qm.u_multicast.addr_q[25][1]``, at +6.0 ps; the final stage's own
report gave the same figure. Slew: no pin over at any corner in either,
worst 318.3 ps at SS. Static IR drop 1.81% and 1.84%; workload power 106.11
and 106.17 mW (estimates, on the typical-only SRAM views). Clock skew 78.3 ps
and clock slew 53.4 ps in both. DRC 0 markers on the 85 of 425 windows that
the deck ran on, routing 0 faults, LVS, equiv and rtl pass. Mutants 28 of 30
(release 1.0.3: 27 of 30), lines 99.6%, branches 97.6%.

Frozen against ``build/flow/6_final.odb``: ports, pins, pin order, outline
and clock tree, 0 changes each. Goals: cells_added 37 (bound 37),
cells_removed 2 (2), cells_moved 0 (0), nets_rerouted 70 (70), and
cells_resized 4 (no bound). Each bound is derived in ``doc/plan.rst``
(Release 1.1, Gate change); the nets_rerouted bound counts the 14 nets that
this route took again, so it rests on the route stage's own count.

Own checks and views
====================

Release 1.0.3's lane: views and ``make views-check`` pass, own checks 10 of
10. The ECO lane (second route): ``make eco-views`` and ``make
eco-views-check`` pass (nine sessions without an error or a warning; the SS
and FF models agree with the block within 5 ps in 93 figures each), and the
ECO's abstract is byte-identical to release 1.0.3's. ``make eco-own-checks``:
9 passed, 1 failed:

* pass: scan shift through all 16 chains on the ECO's netlist and its broken
  chain case; MBIST of all eleven macros and its fault case; the reset
  simulation on the patched RTL and its bad case; SLVT share (374 of 66,437
  cells, 0.6%); the clock report; the floorplan rules' spoiled case.
* fail: ``eco-check-floorplan``, rule ``utilization`` only (every other
  floorplan rule passes on the ECO's final database). The rule holds the
  netlist's share of the core to the plan's 53% at the floorplan, and
  release 1.0.3 judges it on the stitched database (53.01%). On the ECO's
  final database it read 55.68% placed as netlist.

  Correction (run22): the cause given here at first, clock and repair cells
  without a repair mark, was wrong. The release's final database reads
  53.01% by the same rule; the ECO's differs by 36,551 fill cells (1,028
  um2) that ``eco/change.tcl`` lifted from the change's window and created
  again without the fill step's source type, so that the rule counted them
  as netlist cells. The stage now gives them back their source type; on
  the changed database of this build the rule reads 53.02% and passes.
  run22 is the full pass with that fix.

Attempts at release 1.1's layout
================================

1. run20: the first form of the rule, repair on the estimate only: setup
   -42.4 ps on extraction.
2. run21, first route: shallow compare and timing round on extraction: setup
   met, routing and drc fail on spacing faults against held special wiring;
   a release-and-reroute trial did not converge.
3. run21, second route: held nets kept as regular nets: SIGNOFF PASS.

Not run or not checked
======================

``make signoff`` as one command and a fresh clone were not run: the release
stages and each lane ran as separate make calls in this checkout, whose
``build/`` was empty at the start. The picture is ``runs/run21_eco_final.png``
(16 colours), drawn with every net hidden from the ECO's final database of
the second route.
