=======================================================
 run14: closure pass from a fresh clone of ``9609047``
=======================================================

``make signoff THREADS=12`` ran in a fresh clone of ``9609047`` placed beside the
project's folder, with ``build/`` linked to an empty folder. It started at 23:18
and the flow reached the final database at 02:05 (2 h 47 min). The sign-off
command and the views with the own checks then ran side by side.

The pass carried the closure changes of the run13 record and two trials on
run13's databases:

* a fixed outline (core 240.462 x 160.380 um, die 39,436 um2)
* ties beside their loads and a fanout limit of 32 on the scan-enable tree
* functional hold repair with setup in view, before a shift repair that
  leaves out the scan flops' data pins (``run14_hold_trial.rst``)
* the kit's via resistances in our own extraction
* a grid of its own over the narrow macros (``run14_ir_trial.rst``)

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figures
   * - synthesis, floorplan, grid
     - 23:21
     - 53,219 cells, 8,291.1 um2 of scan-inserted cells, 53.0%
   * - placement
     - 23:30
     - setup +0.5 ps, 0 overflow in the congestion estimate
   * - scan
     - 23:35
     - 9,941 flops in 16 chains of 621 to 622, 2 lockup latches; 1,511
       buffers from the fanout limit
   * - clock tree
     - 23:56
     - func after repair: setup +9.8 ps, hold +12.0 ps; shift: hold +15.0 ps
   * - global route
     - 00:09
     - setup +5.2 ps, hold +9.7 ps, 0 overflow
   * - detailed route
     - 00:55
     - 0 markers after 42 min
   * - ECO (func, shift, capture)
     - 01:22
     - func before: setup -31.6 ps, hold +2.1 ps; shift before: hold -23.0 ps
   * - ECO route
     - 01:59
     - 0 markers after 42 min
   * - final
     - 02:05
     - our own timing: setup -22.3 ps (TNS -93.1 ps), hold +4.5 ps; 67,791
       cells, 22,101 um2

Sign-off
========

.. code-block:: text

   OPEN  electrical   13 of 25 items passed
         fail slew/func/SS: 69 pins over; worst _092666_/B1 0.3937 ns (at most 0.32)
   OPEN  slack        84 of 90 items passed
         fail setup/func/SS: -0.022254 ns (at least 0), g_egress[5].u_egress.ev_cell_out$_SDFF_PN0_/QN
              to u_control.u_counters.count_q[5][191]$_SDFFCE_PN0P_/D; 14 of 11475 endpoints miss
         fail hold/shift/SS: -0.005301 ns (at least 0), scan_in[0] to g_bank[1].u_bank.wdata_q[75]$_DFF_P_/SI
   FAIL  ir           2 of 3 items passed
         fail pending/*: nothing fails under the pending row isar_sbuf:ir: remove the row
   FAIL  clocks       38 of 44 items passed
         fail port_skew/func/TT/clk: 0.056945 ns (at most 0.04715), g_ingress[4].u_ingress.hdr_dest[7]$_DFFE_PP_/CLK
              at 0.4572, mean 0.4002; 209 of 1495 port registers over
         fail port_skew/func/FF/clk: 0.060951 ns (at most 0.04715), ... 234 of 1495 port registers over
   SIGNOFF FAIL isar_sbuf (not signed off): 24 passed; failed: ir, clocks; open: slack, electrical

Every other check passed: lock (the clone stood beside the project's folder),
design, bench, coverage, mutants, size, structure, placement, crossings, equiv,
grid, rtl, gatesim, drc, macros, lvs, power, parasitics, corners and routing.
The ``ir`` check passed its drop items, VDD at 1.91% (13.4 mV) and VSS at 1.66%
(11.6 mV), and failed only on its pending row, which run13's miss had left.
The workload power was 107.29 mW (an estimate on the typical-only SRAM views).

The clock check failed on the port register spread at TT and FF, which run13
had passed, while SS passes. It is a new miss of this run and had no pending
row.

.. list-table::
   :header-rows: 1

   * - Figure
     - run13
     - run14
   * - setup at SS, sign-off (own)
     - -56.8 ps (-47.1), 46 endpoints
     - -22.3 ps (-22.3), 14 endpoints
   * - hold, sign-off
     - -1.8 ps at FF in shift
     - -5.3 ps at SS, -4.9 ps at FF in shift, ``scan_in[0]`` only
   * - pins over the slew limit at SS
     - 257
     - 69
   * - VDD, VSS drop
     - 2.87%, 2.34%
     - 1.91%, 1.66%
   * - port register spread from the mean (limit 47.15 ps)
     - passed at SS, TT and FF
     - passed at SS; 56.9 ps at TT, 61.0 ps at FF
   * - insertion delay at the port registers, SS late mean (min to max)
     - 669.3 ps (631.0 to 709.0)
     - 618.0 ps (575.9 to 660.0)
   * - hold buffers in the final database (west, banks, south, north, east)
     - 3,953 (1,155, 1,160, 762, 825, 51)
     - 3,842 (1,140, 1,224, 765, 684, 29)
   * - standard cells, SLVT share
     - 67,023, 0.3%
     - 67,791, 0.6%

Our own setup figure now equals sign-off's to the picosecond, since our
extraction sets the same via resistances.

Cause of what is left
=====================

* Setup: the worst path runs from ``g_egress[5].u_egress.ev_cell_out`` through
  a chain of OR gates into the counter ``count_q[5][191]``, whose clock arrives
  83 ps before the launch clock. Like run13's miss it rests on the spread of the
  clock tree between register groups, not on hold padding: the delay cells no
  longer sit on the failing paths.
* Hold in shift: ``scan_in[0]`` enters the first flop of chain 0 with no
  delay of its own. The ECO's shift repair met it with a 5 ps margin, and the
  routing after it took that margin.
* Slew: a few long nets that repair buffers drive across the egress ports,
  the worst a ``BUFx3`` (``wire25264``) on eight ``OA222`` select pins at
  394 ps. The scan-enable tree and the tie nets pass.
* Port register spread: the leaves are balanced at SS on placement
  estimates. Cell delays shrink at TT and FF and wire delays do not, so a
  branch whose delay is mostly wire ends late at the faster corners. The
  worst register, ``g_ingress[4].u_ingress.hdr_dest[7]``, hangs on
  ``clkbuf_leaf_77_clk_regs`` (a BUFx8 with 24 sinks over 17.7 um), which sits
  at the end of a long wire from its parent, with the repair buffer
  ``wire20002`` in it. That stage takes 142.6 ps at SS and 128.2 ps at FF,
  where the stages above it take 23 to 55 ps. run13's tree passed with the
  same method, so the margin was small; the balance has to be judged at every
  corner, and leaves kept close to their parents.
* The hold padding did not fall: 3,842 cells against 3,953. With setup in view
  the functional repair pads loads one by one where run13 padded a shared net
  once. The cause is the tree (a mean insertion of 618 ps at SS with 5%
  derates on its uncommon parts); a shorter tree was not tried in this pass.

Own checks
==========

The views, views-check (seven sessions, the scripts of ``9609047``), SLVT
share (413 of 67,791 cells, 0.6%), clock report, scan shift through all 16
chains and its cut case, MBIST of the eleven macros and its fault case, and
the reset simulation with its bad case passed. The floorplan rules failed in
the clone with ``can't read "utilization"``, since ``9609047`` still had the
script that sized the outline from the netlist. The current script, run on
run14's databases, passed every rule and failed the spoiled case on its seven
rules (``make check-floorplan check-floorplan-bad`` from the project's folder
with ``BUILD`` set to run14's build).
