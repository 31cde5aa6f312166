===========================================
 run18: scan-in hold mended inside the ECO
===========================================

run18 is ``make signoff THREADS=12`` in a fresh clone beside the project's
folder at ``25ed815``, whose ``build/flow`` was seeded with run17's databases,
stamps and logs up to the detailed route (a plain copy, not links). Those
stages' inputs are unchanged since run17, so make went straight to the ECO
(19:17 UTC), and the ECO, threshold swaps, hold stage, final stage, views, own
checks and sign-off ran. The detailed route is the one of run16 and run17
(byte-identical database). The clone moved to ``d7b1365`` before the sign-off
began; that commit only took the drc and routing rows out of
``signoff/pending``, once the hold stage had found nothing to do.

What changed against run17
==========================

The ECO's shift session gives every scan-in pin under 15 ps of hold after its
hold repair an HB1xp67 at the pin (``25ed815``). run17 had shown that the ECO
route moves scan-in hold at FF by up to 12.4 ps, since it routes the clock
nets again (``runs/run17_closure.rst``).

.. code-block:: text

   [INFO RSZ-0032] Inserted 79 hold buffers.
   [INFO FLW-0116] 126 scan-in pins under 15.0 ps of hold given a hold buffer.
   ...
   [INFO FLW-0111] 0 scan-in pins under 2.0 ps of hold.
   [INFO FLW-0113] Hold stage: 0 buffers, 0 nets to route again.
   [INFO FLW-0106] No net to route; 6_hold_place.odb is written on unchanged.

.. list-table::
   :header-rows: 1

   * - Stage
     - run17
     - run18
   * - ECO shift: hold buffers, scan-in buffers
     - 79, none
     - 79, 126
   * - ECO route markers
     - 0
     - 0
   * - threshold-swap stage: setup, hold in func (own)
     - +9.5, +4.9 ps (77 cells)
     - +17.1, +5.2 ps (68 cells)
   * - hold in shift at FF before, after the swaps (own)
     - -4.3, -1.4 ps
     - -3.8, +0.9 ps
   * - hold stage
     - 4 buffers, 23 nets routed beside held wires
     - nothing to do
   * - final stage: setup, hold in func (own)
     - +9.5, +4.8 ps
     - +17.1, +5.2 ps
   * - cell area (final stage)
     - 21,956 um2
     - 21,964 um2

The one hold miss in shift before the swaps was a data pin, not a scan-in pin:
``u_control.apb_req_data[41]`` into ``u_control.access[41]`` D through a NOR2
and an AO21 (-3.8 ps). The swap stage made three cells on it one flavour
slower and left +0.9 ps.

Sign-off
========

Both verdicts (``make signoff`` exit 0, own checks and views lane ``3 passed,
0 failed``; the ``--release`` run beside it from 20:44, 4 jobs):

.. code-block:: text

   SIGNOFF PASS isar_sbuf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS isar_sbuf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

DRC found no marker in the 85 windows that the deck drew, and the routing
rules none on the whole block; run16's and run17's spacing markers were all
on nets of the hold stage's route, which had nothing to do here. From the
report:

.. code-block:: text

   setup/func/SS   0.017053 ns, g_ingress[5].u_ingress.ev_misaligned QN to u_control.u_counters.count_q[5][31]
   hold/func/FF    0.006464 ns, g_bank[4].u_bank.wdata_q[4] QN to g_bank[4].u_bank.u_ram/wd_in[4]
   hold/shift/FF   0.000905 ns, u_control.apb_req_data[41] QN to u_control.access[41] D
   slew/func/SS    0 pins over; worst _081800_/C1 0.3183 ns (at most 0.32)
   port_skew/func/SS/clk 0.02975 ns (at most 0.04715)
   slew/func/TT    53.415 ps (at most 60), clock pins
   drop/VDD        1.813 % (at most 2.4), 12.7 mV at clock_split_420008
   drop/VSS        1.5081 % (at most 2.4), 10.6 mV at u_qm.u_descriptor.u_regfile

Power is 106.11 mW, an estimate on the typical-only SRAM views. The own
checks passed: scan shift of all 16 chains on the routed netlist and its cut
case, MBIST of all eleven macros on the routed netlist and its fault case,
the reset simulation and its bad case, SLVT share 370 of 66,402 cells, the
floorplan rules and their spoiled case. views-check read every view back in
9 sessions, with the SS and FF models within 5 ps of the block.

Not run or not checked
======================

* The stages up to the detailed route were not run again in this pass; their
  databases are run17's, made from an empty ``build/`` with the same inputs.
  A pass from an empty ``build/`` at ``d7b1365`` has not been run.
* Hold at FF in ``shift`` is met by 0.9 ps on a data pin that the hold stage
  does not mend; the threshold-swap stage set it.
* The DRC deck ran on 85 of the 425 windows of the die, as in every run.
