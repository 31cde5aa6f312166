=========================================================
 run14: trial of a further ECO round on the routed block
=========================================================

run14 ended with setup -22.3 ps on 14 endpoints, hold -5.3 ps in shift on
``scan_in[0]`` and 69 pins over the slew limit. This trial ran one more repair
round on run14's ``6_eco.odb`` with ``flow/eco_round.tcl`` (``make eco-round``):
func with a 15 ps setup margin, hold with setup in view and ``repair_design``,
then shift hold with a 10 ps margin, and the route session of ``flow/eco.tcl``,
which routes every net again from the guides. It ran on 6 threads beside
run14's sign-off. The figures below are our own timing on the extracted
result, which gave the same setup figure as sign-off on run14. Sign-off itself
was not run on the trial.

.. list-table::
   :header-rows: 1

   * - Figure
     - run14
     - after the round
   * - setup at SS, func and capture
     - -22.3 ps, TNS -93 ps
     - -80.3 ps, TNS -345 ps
   * - hold, func and capture
     - +4.5 ps
     - +8.8 ps
   * - hold, shift
     - -5.3 ps (sign-off)
     - +8.6 ps
   * - pins over the slew limit at SS, func
     - 69
     - 48
   * - router markers
     - 0
     - 0

The repair ended at +16.6 ps of setup on the extracted wires of the untouched
nets (465 nets touched in shift, 48 in func). Routing every net again from the
guides then moved the counter paths, and ``count_q[4][31]`` ended at -80.3 ps.
Hold and slew improved as intended, and setup got worse.

The round is therefore not part of ``make signoff``. A repair on a routed block
needs routing that keeps the untouched wires. Our detailed router, started on a
database that holds its wires, routed every net again on top of them
(1,565,014 markers at 30% in this trial as in earlier ECOs), so that stays the
open step. ``flow/eco_round.tcl`` and ``make eco-round`` are kept so that the
trial can be repeated.
