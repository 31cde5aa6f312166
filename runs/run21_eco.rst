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
  ``make eco-lane SIGNOFF_THREADS=6`` at ``afd4dab``: the ECO's sign-off run
  with ``--record``, its views and own checks.

The two lanes ran as separate make calls, not as one ``make signoff``, and
not in a fresh clone: the chain that ``make signoff`` now runs (both lanes
side by side after the final stage) was not run as one command in this
session. The ``--release`` run on the ECO configuration was started and
stopped once the ECO's first sign-off run had shown the spacing faults below.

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
147.76 by 114.23 to 145.50 um. The route stage routed 55 nets without wires
and 72 held nets that crossed a new cell's pin, and held 68,271 nets
unchanged; the router reported 0 markers.

Timing: the estimate was wrong again
====================================

The change stage's repair on the global-route estimate read +52.3 ps on the
touched paths. The routed change's extraction read -31.0 ps on 208 endpoints
within 65 ps, worst ``u_qm.push_src_q[1]`` (QN 158.4 ps, fanout 13) through
the source buffer, four new gates, ``_097323_`` (AND4x1), ``place13090``,
``fanout18577`` (BUFx2, fanout 32, 91.4 ps) and the entry logic into
``u_qm.u_multicast.addr_q[25][1]``. The estimate covers every net of the
block, so it is not the release's extraction plus new wires. The new timing
round (``eco/tune.tcl``) extracts the routed change and swaps, on the worst
touched path, the stage of largest delay to SLVT until the path meets 5 ps:

* ``repair_timing -sequence vt_swap`` stopped with a segmentation fault in
  ``VTSwapSpeedMove::doMove``, so the round swaps by itself.
* Its first database was written from the extracting session, and sign-off's
  frozen check counted 44,191 nets as rerouted: OpenRCX re-encodes every
  wire. ``eco/apply_swaps.tcl`` now applies the swaps in a session without
  extraction, and the count is 128.

Five swaps, ``eco_room_24_`` (new) and release cells ``fanout18577``,
``_098269_``, ``_097354_`` and ``_097339_``, took the touched paths to
+12.7 ps. Sign-off (SS, FF, and TT read but not shown; slack in ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - setup SS, 1.0.3 / 1.1
     - setup FF, 1.0.3 / 1.1
     - hold SS, 1.0.3 / 1.1
     - hold FF, 1.0.3 / 1.1
   * - func
     - +17.1 / +12.7
     - +208.3 / +208.3
     - +35.1 / +35.1
     - +6.5 / +6.5
   * - mbist
     - +17.1 / +12.7
     - +208.3 / +208.3
     - +35.1 / +35.1
     - +6.5 / +6.5
   * - shift
     - +516.6 / +516.6
     - +730.9 / +730.9
     - +32.3 / +32.3
     - +0.9 / +0.9
   * - capture
     - +17.1 / +12.7
     - +240.3 / +240.3
     - +35.1 / +35.1
     - +6.5 / +6.5

Slew: no pin over at any corner in either, worst 318.3 ps at SS in both.
Static IR drop 1.81% (1.0.3) and 1.84% (1.1); workload power 106.11 and
106.17 mW (estimates, on the typical-only SRAM views). Clock skew 78.3 ps and
clock slew 53.4 ps in both.

Frozen and goals
================

Frozen against ``build/flow/6_final.odb``: ports, pins, pin order, outline
and clock tree, 0 changes each. Figures: cells_added 37 (bound 37),
cells_removed 2 (2), cells_moved 0 (0), nets_rerouted 128 (129),
cells_resized 4 (no bound). The bounds and their derivation are in
``doc/plan.rst`` (Release 1.1, Gate change). The first bound for
nets_rerouted, 127, left out the two removed nets and was set to 129 before
the sign-off run, from the count of this run's frozen check.

Sign-off
========

.. code-block:: text

   SIGNOFF PASS isar_sbuf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL isar_sbuf-eco (not signed off): 27 passed; failed: routing, drc; not applicable: antenna, rebuilt, levels, faults, record

``runs/signoff.csv``: release 1.0.3's figures written again and identical;
the ECO's 18 figures added. Failures of the ECO run:

.. code-block:: text

   FAIL  drc      rule/M2.S.6: 1, rule/M3.S.6: 7, rule/M4.S.2: 2 (85 of 425 windows)
   FAIL  routing  Corner_Spacing M2 13, M3 38, M4 4, M5 1; Lef58EolKeepOut M4 3; Lef58SpacingEndOfLine M4 1

All lie around the change, between a wire of the ECO route and a held wire.
The route holds each untouched net as special wiring and routes the others,
and the router's own count was 0, so it does not see these faults against
special wiring. A trial (``make eco-drc-trial``) released the nets at each
new fault of the router's checker and routed them again: 61, then 46, then
81 faults over three rounds, so it does not converge and stays out of the
stage. Both checks stand as ``isar_sbuf-eco`` rows in ``signoff/pending``.

Attempts at release 1.1's layout
================================

1. run20: the first form of the rule, repair on the estimate only: setup
   -42.4 ps on extraction.
2. run21: shallow compare, timing round on extraction: setup met (+12.7 ps),
   every check but routing and drc passes; 10 deck markers, 60 router faults.
3. run21 trial: release-and-reroute rounds on the spacing faults: 61, 46, 81.

Not run or not checked
======================

``make signoff`` as one command and a fresh clone were not run. The
``--release`` run on the ECO configuration was stopped. The ECO's views and
own checks ran in the ECO lane after its sign-off run; their result is in
``runs/runs.rst``. The picture is ``runs/run21_eco_final.png`` (16 colours).
