======================================================
run10: ECO on run08's routed block, and its sign-off
======================================================

run08 routed clean, but its last timing repair had run on global-route
estimates, and sign-off found setup, hold and slew misses on the extracted
wires. run10 adds the scripted stage ``flow/eco.tcl`` between routing and the
final database and runs it on run08's ``6_route.odb``, then ``make signoff``
with 14 cores. The four ECO sessions were started by hand with the commands of
the make rule (after ``make build/flow/eco.stamp``), while run08's sign-off was
still running, and the routing session was run again after the change below.

ECO stage
=========

Each mode gets a session of its own on the extracted parasitics, whose SPEF is
read for both corners. In run08's database this reproduces sign-off's slack
exactly (setup -57.4 ps, hold -5.0 ps at FF in ``func``).

.. list-table::
   :header-rows: 1

   * - Session
     - Before
     - Repair
     - After (extracted wires, then estimates for changed nets)
   * - ``func``
     - setup -57.4 ps (78 endpoints), hold -5.0 ps, 84 slew nets
     - 85 buffers for slew, 62 cells resized (41 to a faster Vt), 28 hold buffers
     - setup +5.2 ps, hold +5.1 ps
   * - ``shift``
     - hold -38.4 ps (135 endpoints)
     - 282 hold buffers
     - hold met with 5 ps margin
   * - ``capture``
     - setup -18.4 ps (1 endpoint), hold -10.7 ps
     - 25 hold buffers
     - met
   * - routing
     - 0 markers after 8 passes, 22,116 um2
     -
     -

The first routing attempt kept the routed wires and removed only those of the
2,517 nets that the repairs had touched. The router then laid every net again
from its guide on top of the old wires and reported 3,977,367 markers in its
first pass, so it was stopped. The stage now removes every signal wire and
routes the block again from the guides, which the incremental global route
kept up to date. That took 32 minutes on 14 threads::

    45545 12030 10659 766 108 11 3 3 0
    [INFO FLW-0081] ECO routing left 0 markers.

Sign-off
========

.. list-table::
   :header-rows: 1

   * - Check
     - run08
     - run10
   * - setup, ``func``, ``mbist``, ``capture`` at SS
     - -57.4 ps (59 endpoints)
     - -22.1 ps (19 endpoints, TNS -0.16 ns)
   * - hold, every mode at SS and FF
     - -38.6 ps in ``shift``, -5.0 ps in the others
     - met
   * - slew at SS
     - 666 pins over 320 ps
     - 267 pins, worst 416 ps at ``u_mbist.u_clock_gate.u_icg/SE``
   * - static IR drop, VDD / VSS
     - 4.45% / 3.61% (one point a bump)
     - 2.91% / under 2.4% (pad feed)
   * - clock pin slew at TT
     - 129 ps on 254 pins
     - 117 ps on 254 pins
   * - port register skew
     - 96.6 ps (``u_mbist.step_q[0]``)
     - 99.8 ps (the same register)
   * - RTL register match
     - 4,745 of 9,150 registers
     - 4,745 of 9,150 registers
   * - DRC, LVS, routing
     - pass
     - pass
   * - equivalence, structure, crossings, gatesim, power, sdc, exceptions
     - pass
     - pass

The verdict line was::

    SIGNOFF FAIL isar_sbuf (not signed off): 23 passed; failed: record; open: rtl, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` failed only because its pending row had nothing left to hold: the
run wrote the first ``runs/signoff.csv``, and the row is gone. Every other miss
is on the pending list, each with its figure from this run.

The worst setup path now starts at a late egress register
(``g_egress[5].u_egress.ev_cell_out``, clocked at 646 ps against a mean of
about 560 ps) and ends in the counters' increment chain. The reroute from the
guides lost the 5 ps that the ECO had gained on the old wires and 22 ps more.

The slew that stays is on the scan enable (the MBIST clock gate's SE pin and
the counters' SE pins). ``scan_en`` is held at 0 by case analysis in ``func``,
so the ECO's ``repair_design`` in that session skips it. The next ECO runs
``repair_design`` in the ``shift`` session too, where the enable is free.

Views and own checks
====================

``make signoff`` then wrote the views and read them back (``views-check``: seven
sessions without an error or a warning, setup -22.1 ps and hold met, as in
sign-off), and ran the own checks, all ten of which passed::

    PASS slvt_share: 247 of 70999 standard cells are SLVT (0.3%, limit 35%)
    SCAN SHIFT PASS                              16 chains of 609 to 610
    SCAN SHIFT FAIL (1 chains)                   the copy with chain 3 cut
    MBIST NETLIST PASS                           all eleven macros
    macro 10 FAIL / MBIST NETLIST PASS           the faulty group table model
    RESET X PASS (400 core cycles checked)
    RESET X FAIL (18 cycles with an unknown output)   the unreset register case
    own checks: 10 passed, 0 failed

The floorplan and pin rules passed on the scan database, and the spoiled copy
failed on exactly its two rules. The clock report in that run extracted the
wires without reading them per corner and printed latencies about 240 ps short.
``scripts/clock_report.tcl`` now reads the SPEF for each corner, and a run by
hand on the same database gives the ``clk`` port registers 604.7 to 685.6 ps at
SS with the late derate (mean 642.6 ps) and the macros 619.8 to 665.6 ps. Its
set of port registers (1,481) is narrower than sign-off's (1,494), which is why
it does not show ``u_mbist.step_q[0]``.
