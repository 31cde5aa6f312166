===========================================================================
 run29: 5-bit share counts, the grid over macro rows and the ECO slew mark
===========================================================================

run29 lays out the RTL of ``c122877`` with the flow of ``ba7af87``.
``make final THREADS=12`` ran in a fresh clone beside the project's folder,
with ``build/`` linked to an empty folder under /var/cache. It was stopped
in detailed routing, which was not converging. It reached no ECO, final or
sign-off stage, so none of its three changes has been through a sign-off run.

What changed
============

- **Share counts.** Each output's unicast share count is 5 bits wide
  (``UC_W``), since a count rises only while its full flag is clear and the
  flag is set in the cycle that the count reaches 28. 24 flops fewer. The
  function lane of ``make ci`` on that commit passed (bench, coverage,
  mutants), and so did its flow lane, whose floorplan rule had failed on
  release 1.3.
- **Grid beside macros.** The core grid's halo is 0.5 um above and below
  each macro and 1.0 um beside its pin edges (design review, R10).
- **ECO slew mark.** The ECO noted pins from 80% of the slew limit, and
  repaired a noted net that its repair round left without a wire with a
  margin that aimed its extracted slew at 75% of the limit (design review,
  R8). run30 tried it on run28's routed block, where it left more slew
  misses than before, and it was taken out (``runs/run30_eco_slew_trial.rst``).

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished (UTC)
     - Result
   * - synthesis
     - 19:34
     - 63,177 cells (run28: 63,646), 20,238.9 um2 with the macros
       (run28: 20,287.8)
   * - floorplan, power grid
     - 19:35
     - own floorplan rules 11 of 11 on the scan database: netlist cells and
       macros 53.39% of the core (run28: 53.52%, failed); 21 M2-M5 vias on
       the VDD rail of the row above banks 3 and 4 (run28: none)
   * - placement, scan, clock tree
     - 19:40, 19:45, 19:57
     - placement +1.5 ps, tree +1.8 ps setup and +14.6 ps hold (run28:
       +3.1, +11.0 and +14.6)
   * - global route
     - 20:03
     - +4.9 ps setup, +10.4 ps hold, no overflow (run28: +3.9, +9.9, 0)
   * - detailed route
     - stopped at 22:15, in its 18th iteration
     - markers after each iteration: 40,875, 14,826, 14,030, 2,508, 1,355,
       1,111, 892, 778, 658, 544, 459, 368, 305, 233, 194, 171, then 478.
       run28 had 269 after the 4th iteration and 0 after the 13th.

Cause of the slow route
=======================

After the 13th iteration every marker lay between x 150 and 163 um and
y 112 and 128 um, north of bank 5. The 20 x 20 um window from (150, 110)
holds 264 AO222x2 and 226 AO32x1 of run29's global-route database, against
124 and 122 in run28's, with about the same cell area (167.5 against
184.4 um2). Traced forward from that window, those cells feed the
allocator's ``pending_q``: they are the decode of the sixteen returned
addresses into the 256-bit returned set. The RTL of that decode is the same
in both runs. Synthesis mapped it into more AO222x2 (870 in the netlist
against 824), and the placer drew them into one window of high pin density,
where the router's markers were mostly end-of-line keep-outs and shorts on
M2 to M4.

Trial run29b: padding
=====================

run29b took run29's floorplan and placed again with two sites of padding on
each side of every master with six or more signal pins
(``set_placement_padding`` before the global placement). The window held
1,336 cells and 165.2 um2 against run29's 1,332 and 164.6 um2, so the global
placer did not follow the padding, and the route had 826 markers after its
7th iteration against run29's 778. It was stopped there, and the change was
not kept.

Not done
========

The grid halo is in the flow and has not been through a sign-off run. Release 1.3's recorded figures are still
run28's, whose RTL had 8-bit share counts. The route's hot spot is open:
the decode's structure or its placement has to change before the next
layout.
