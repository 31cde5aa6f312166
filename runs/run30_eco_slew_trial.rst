============================================
 run30: trial of the ECO slew mark on run28
============================================

run30 ran the ECO of ``e237b11`` (all four sessions, then the func threshold
swaps) on run28's routed database, outside make, in a folder of its own
under /var/cache. It tried the mark that run29 added to the ECO: pins from
80% of the slew limit (256 ps) on the route's extraction are noted, and a
noted net that the repair round leaves without a wire is repaired on the
placement estimate with a margin that aims its extracted slew at 75% of the
limit. The mark is not kept.

Result
======

.. list-table::
   :header-rows: 1

   * - Figure
     - run28's ECO
     - run30
   * - pins noted on the route's extraction
     - 965 (at 288 ps)
     - 2,639 (at 256 ps)
   * - nets repaired in the func slew round
     - 170
     - 178, 68 of them noted nets that lost their wires
   * - markers after the ECO route
     - 0
     - 0
   * - setup and hold after the func swaps, SS
     - +19.0 ps, +3.9 ps
     - +14.8 ps, +6.7 ps
   * - pins over the 320 ps limit after the func swaps
     - 16 on 2 nets, worst 339.7 ps
     - 60 on 9 nets, worst 383.0 ps

The worst net in run30, ``net18216`` (a BUFx5 driving eight loads), was at
260.2 ps on the route's extraction, was noted, lost its wire when the repair
round moved its driver by one row, and was repaired on the placement
estimate, which found nothing to do. The ECO route then laid it at 383.0 ps;
run28's ECO route had laid the same net at 276.6 ps. The slew of a long net
that the ECO routes again varies by more than the mark allows for, and the
placement estimate does not see it, so the mark was taken out of the flow.

Next
====

A net near the limit keeps its slew only if it keeps its wire. Holding its
driver and loads in place through the ECO's legalisation, as the ECO already
holds the cells on clock nets, would do that; it has not been tried.
