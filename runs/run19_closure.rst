=====================================================
 run19: the release pass from an empty ``build/``
=====================================================

run19 is ``make signoff THREADS=12`` in a fresh clone beside the project's
folder at ``e93f162``, with ``build/`` linked to an empty folder. Every stage
ran from synthesis to sign-off: make started at 21:47 UTC and ended at 00:25
(2 h 38 min), exit 0. The flow inputs at ``e93f162`` are the same as at
``d7b1365``, run18's sign-off commit; the two commits between them change only
documents, records and one row of ``signoff/pending``. ``signoff run
signoff/isar_sbuf.toml --release -j 4 --out build/signoff/release`` ran on the
same build from 23:50 to 00:34, once the final stage had written its database.

Repeatability
=============

Each database of run19 was compared with run18's, whose stages up to the
detailed route came from run17's empty-``build/`` pass (``cmp`` and ``md5sum``):

.. list-table::
   :header-rows: 1

   * - Files
     - run19 against run18
   * - ``3_place``, ``4_scan``, ``5_cts``, ``6_route``, ``6_eco_func``,
       ``6_eco_shift``, ``6_eco_capture``, ``6_eco``, ``6_vt_shift``,
       ``6_final`` (``.odb``)
     - byte-identical
   * - ``6_final.def``, ``6_final.v``, ``6_final.png``
     - byte-identical
   * - ``6_final.gds``
     - same size and the same 16,499,353 records; the library's and the 143
       structures' date records differ, no other record does
   * - views: LEF, Liberty at SS and FF, both netlists, DEF, the four flat SDC
     - byte-identical
   * - views: SPEF at SS and FF
     - identical apart from the ``*DATE`` line

With the thread count pinned at 12, the flow repeats exactly from an empty
``build/``, so run18's figures are the release's. The global route of run19
had no overflow, and the floorplan reports 53.0% effective utilization.

Sign-off
========

.. code-block:: text

   SIGNOFF PASS isar_sbuf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS isar_sbuf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The first line is ``make signoff`` (``-j 12 --record``), the second the
``--release`` run. The make log ends ``own checks: 10 passed, 0 failed``,
``views and own checks: 3 passed, 0 failed`` and ``signoff-run exit 0, views
and own checks exit 0``. ``runs/signoff.csv`` as written by run19 is
identical to the committed file. From the report:

.. code-block:: text

   setup/func/SS   0.017053 ns, g_ingress[5].u_ingress.ev_misaligned QN to u_control.u_counters.count_q[5][31]
   hold/func/FF    0.006464 ns, g_bank[4].u_bank.wdata_q[4] QN to g_bank[4].u_bank.u_ram/wd_in[4]
   hold/shift/FF   0.000905 ns, u_control.apb_req_data[41] QN to u_control.access[41] D
   slew/func/SS    0 pins over; worst _081800_/C1 0.3183 ns (at most 0.32)
   slew/func/TT    0 pins over; worst _092968_/B 0.2911 ns (at most 0.32)
   port_skew/func/SS/clk 0.02975 ns (at most 0.04715), 0 of 1495 port registers over
   slew/func/TT    53.415 ps (at most 60), clock pins, 0 of 10043 over
   drop/VDD        1.813 % (at most 2.4), 12.7 mV at clock_split_420008
   drop/VSS        1.5081 % (at most 2.4), 10.6 mV at u_qm.u_descriptor.u_regfile

Power is 106.11 mW, an estimate on the typical-only SRAM views. The own
checks passed: the floorplan rules (placed 55.69% of the fixed core, 53.01%
from the netlist and macros) and their spoiled database (7 rules fail, as
expected), SLVT share 370 of 66,402 cells (0.6%), scan shift of all 16
chains on the routed netlist and its cut case, MBIST of all eleven macros on
the routed netlist (fail bits 000) and its stuck-macro case (fail bits 400),
and the reset simulation with its bad case. views-check read every view
back in 9 sessions. Its netlist sessions gave +17.1 / +35.1 ps at SS in func,
+205.0 / +6.5 ps at FF in func and +516.6 / +32.3 ps at SS in shift, as in
run18.

The picture is ``runs/run19_final.png`` (``make layout-picture``, reduced to
16 colours), byte-identical before reduction to run18's.

Not run or not checked
======================

* Hold at FF in ``shift`` is met by 0.9 ps on a data pin that the hold stage
  does not mend; the threshold-swap stage set it.
* The DRC deck ran on 85 of the 425 windows of the die, as in every run.
* ``cells_planned`` stays in ``signoff/pending``: 66,402 cells against the
  planned 50,000.
