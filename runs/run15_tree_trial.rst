==================================================
 run15: clock tree trial on run14's scan database
==================================================

run14 missed setup by 22.3 ps, hold in shift by 5.3 ps and the port register
spread at TT and FF (56.9 and 61.0 ps against 47.15 ps). All three rest on the
clk tree, whose mean arrival at the port registers was 560.1 ps at SS after
the tree stage (618.0 ps at SS on the routed block).

What the tree looked like
=========================

A script walked every leaf of run14's ``5_1_tree.odb`` up to the clk pin and
printed its buffers with their places, the wire between them and the leaf's
mean sink arrival at SS on placement estimates.

* The clk pin (89.8, 0 um) drove about 80 um of wire to the first buffer
  ``clkbuf_regs_0_clk`` at (102, 81): the pin arrived at 79.6 ps with 157 ps
  of slew, and that buffer took 78.5 ps. The trunk began at 158 ps.
* The builder's 32 last-level buffers (its taps) were bunched at about ten
  places beside the macros, for instance eight of them at x 85 to 93, y 19 to
  22 below the bank row. No tap stood in the west channel.
* The 20 leaves behind the builder's long-wire buffer ``wire20002`` ran from
  a tap at (87, 19) to leaves at x 4 to 18, y 44 to 86, with 300 to 325 um of
  wire from the pin. They were the latest leaves, at 545 to 575 ps, and set
  the balancing target (the 98th percentile, 554.4 ps) for every other leaf:
  1,013 balancing buffers. ``clkbuf_leaf_77_clk_regs``, the leaf that sign-off
  found late at TT and FF, is one of them.
* Before balancing, most leaves arrived at 460 to 500 ps, and 32 leaves with
  270 to 300 um of wire at 520 to 560 ps.

Change (flow/cts.tcl)
=====================

* Taps near their leaves: each leaf goes to its nearest tap and each tap to the
  middle of its leaves, in six rounds, with at most 20 leaves a tap; the
  builder's buffers left without loads are removed (one, ``wire20002``).
* A BUFx16f at the clk pin drives the wire to the tree.
* The tree's buffers are LVT (trial B) in place of RVT (trial A). The
  balancing and macro buffers stay RVT.

Trial
=====

The tree, functional repair, shift repair and global-route sessions ran from
run14's ``4_scan.odb`` with the changed scripts, 6 threads each, A and B side by
side. Arrivals are from each trial's ``cts_clocks.rpt`` (SS late, FF early, on
placement estimates after the shift repair); cells and delay cells were
counted in each ``6_grt.odb``.

.. list-table::
   :header-rows: 1

   * - Figure
     - run14
     - A (RVT tree)
     - B (LVT tree)
   * - leaves before balancing, SS
     - 284.0 to 559.5 ps
     - 260.4 to 478.3 ps
     - 206.1 to 397.5 ps
   * - balancing target, buffers
     - 554.4 ps, 1,013
     - 477.2 ps, 550
     - 378.1 ps, 445
   * - port registers, SS late (min, mean, max)
     - 540.8, 560.1, 577.9
     - 463.5, 474.0, 495.4
     - 363.5, 375.5, 397.2
   * - port registers, FF early (min, mean, max)
     - 249.3, 263.6, 279.7
     - 228.0, 235.1, 244.2
     - 191.9, 203.7, 213.2
   * - hold buffers: func, shift, global route
     - see run14's logs
     - 2,256, 453, 16
     - 2,267, 320, 23
   * - global route: setup, hold (ps)
     - +5.2, +9.7
     - +4.7, +10.2
     - +4.8, +10.0
   * - cells, delay cells, clock cells in 6_grt.odb
     - 67,705, 3,803, 1,568
     - 66,037, 2,725, 1,093
     - 65,818, 2,609, 990

B went into the full pass run15. Global-route slack is at the repair margins
in all three, so what the shorter tree gains in setup and hold on the routed
block is left to run15 to show; the trial shows 1,194 fewer delay cells and
185 ps less insertion at SS.

ECO slew step
=============

run14's ECO repaired slew with ``repair_design``, which judges the nets that
it adds on its own wire estimate, and with none made uses wire-load models
(EST-0027 in its log). Its func session added the BUFx3 ``wire25264`` (absent
from ``6_route.odb``) about 120 um from the 8 loads of its net, and sign-off
then found 69 pins over the 320 ps limit on 14 such nets. In a session on
run14's final database with its SPEF, the placement estimate saw none of them,
and the global-route estimate cannot be made inside an incremental route
(EST-0005; a ``repair_design`` on it in a second round stopped with RSZ-0074).

Each ECO mode now ends with a second round: once the incremental route has
ended, the slew misses are read on the global-route estimate, and each net
that has one gets a BUFx4f halfway between its driver and the middle of its
loads, followed by detailed placement and an incremental route of the touched
nets. On run14's ``6_route.odb`` (func session, 3 threads) the round split 3
nets and left no slew miss on the global-route estimate, where run14's func
session had left 24 pins:

.. code-block:: text

   [INFO FLW-0080] ECO func, repair round: 792 nets touched, 731 wires removed.
   [INFO FLW-0082] 3 nets over the slew limit on the global-route estimate split halfway.
   [INFO FLW-0080] ECO func, slew round: 19 nets touched, 13 wires removed.

That the routed block passes slew is left to run15. run15 was started from
``ae3a573``, whose ECO split nets on the extracted wires before the repair
round ended; the clone was moved to the commit with the second round before
its ECO stage began, and no earlier stage's inputs changed.
