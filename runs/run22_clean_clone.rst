=====================================================================
 run22: ``make signoff`` from a fresh clone, releases 1.0.3 and 1.1
=====================================================================

run22 is one uninterrupted ``make signoff THREADS=12`` at commit ``f24e269``,
in a fresh clone beside the project's folder whose ``build/`` was linked to
an empty folder under /var/cache. It rebuilt release 1.0.3 from synthesis to
its final stage, then ran release 1.0.3's lane and the ECO's lane side by
side: each sign-off run with 6 threads (``SIGNOFF_THREADS``), the ECO stage
with its pinned 8 (``ECO_THREADS``). Against run21 it carries two changes:

* ``eco/change.tcl`` gives the fill that it lifts from the change's window
  back its source type (``0a073e3``). In run21 the 36,551 fill cells that it
  put back had none, so the floorplan rules counted them as netlist cells
  and the ECO's utilization rule failed (55.68% against 53%; run21's record,
  Own checks and views, gives the correction).
* The ECO lane now also runs ``--release`` on the ECO's configuration, beside
  the ECO's views and own checks, once its recorded run has written
  ``runs/signoff.csv`` (``f24e269``).

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished (UTC)
     - Result
   * - start
     - 03:15
     -
   * - release 1.0.3, synthesis to the final stage
     - 05:31 (2 h 16 min)
     - all 19 databases of ``build/flow``, the scan and final netlists and
       the DEF byte-identical to run21's; the GDS differs only in the date fields
       of its library and structure records (864 bytes)
   * - ECO stage (``make eco-change``)
     - 05:51 (20 min)
     - the same gate change as run21 (37 cells added, 2 removed, 15 loads
       moved, 54 nets to route, 36,689 fill cells lifted, 138 under new
       cells), the same 14 held nets routed again, the same four threshold
       swaps; the ECO's DEF equals run21's but for the fill's
       ``SOURCE DIST`` on 36,551 lines, and its netlist is byte-identical
   * - release 1.0.3's sign-off run (``--record``)
     - 06:18
     - ``SIGNOFF PASS isar_sbuf: 28 passed``
   * - release 1.0.3's views, views-check, own checks
     - 06:43
     - release lane: 2 passed, 0 failed; own checks 10 of 10
   * - the ECO's sign-off run (``--record``)
     - 06:41
     - ``SIGNOFF PASS isar_sbuf-eco: 29 passed``
   * - the ECO's views, views-check, own checks
     - 07:09
     - 3 passed, 0 failed; own checks 10 of 10
   * - the ECO's ``--release`` run, beside its views and own checks
     - 07:33
     - ``SIGNOFF PASS isar_sbuf-eco: 30 passed``
   * - ``make signoff`` ends
     - 07:33 (4 h 18 min)
     - ``release lane exit 0, ECO lane exit 0``, exit 0

``runs/signoff.csv`` was written again by both recorded runs and is
identical to the committed file, so every recorded figure of run21 repeats.

Sign-off
========

.. code-block:: text

   SIGNOFF PASS isar_sbuf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS isar_sbuf-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS isar_sbuf-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The third line is the ``--release`` run on the ECO's configuration, whose
``record`` check found every figure in ``runs/signoff.csv``. Slack in ps,
release 1.0.3 / release 1.1, the same figures as run21:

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

Each figure is the lower of the register and the output item of its mode
and corner in ``report.json``; release 1.1's worst path is ``u_qm.push_src_q[1]`` to
``u_qm.u_multicast.addr_q[25][1]``. Slew: 0 pins over at every corner and
mode in both, worst 318.3 ps at SS. Static IR drop: VDD 1.81% / 1.84%, VSS
1.51% / 1.51% (estimates: typical-only SRAM views). Clock slew 53.4 ps at TT
and spread at the port registers of ``clk`` 29.8 ps at SS in both. Routing 0
faults, DRC clean, LVS, equiv and rtl pass in both. Frozen against release
1.0.3's final database: ports, pins, pin order, outline, clock tree 0
changes each. Goals: cells_added 37 (bound 37), cells_removed 2 (2),
cells_moved 0 (0), nets_rerouted 70 (70). Mutants 27 of 30 / 28 of 30,
control 20 of 20 in both; lines 99.6%, branches 97.6% in both.

Own checks and views
====================

Release 1.0.3: views and ``make views-check`` pass; own checks 10 of 10
(floorplan rules with utilization 53.01% on the stitched database, their
spoiled case, SLVT share, clock report, scan shift on all 16 chains and its
broken chain, MBIST of all eleven macros and its fault case, the reset
simulation and its bad case).

Release 1.1: ``make eco-views`` and ``make eco-views-check`` pass; own checks
10 of 10 on the ECO's final database and netlist: the floorplan rules
(utilization 53.02% of netlist cells and macros, 91.20% placed with fill and
taps; scan chains 16 of 621 to 622 flops) and their spoiled case (58.01%,
failing on exactly its seven rules), SLVT share 374 of 66,437 cells (0.6%),
the clock report, scan shift on all 16 chains and the broken chain, MBIST of
all eleven macros and its fault case, the reset simulation on the patched
RTL and its bad case.

Not run or not checked
======================

The pass took 4 h 18 min, over the four hours that the two lanes side by
side were meant to keep it within: the ECO lane runs the ECO stage (20 min),
its recorded run (50 min) and its ``--release`` run (52 min) one after the
other, and its own checks and views took 28 min beside the last.

The layout picture of run21 (``runs/run21_eco_final.png``) stands for this
build: the ECO's DEF differs from run21's only in the fill's source
attribute. The ``--release`` run on release 1.0.3's configuration was not
part of this pass; run19 ran it at the same design (29 passed).
