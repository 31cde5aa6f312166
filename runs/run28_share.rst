==========================================================
 run28: release 1.3, the unicast share, from a fresh clone
==========================================================

run28 lays out release 1.3, whose queue manager gives each output a unicast
share of 28 cells (the plan, Allocation). ``make final THREADS=12`` ran in a
fresh clone beside the project's folder, with ``build/`` linked to an empty
folder under /var/cache, at commit ``a45468c``. The clone was then
fast-forwarded, and ``make signoff THREADS=12`` found the flow up to date
apart from synthesis, which ran again because ``design.json`` gained bench
runs, and wrote the same netlist byte for byte. Its first sign-off run was
stopped when the final report showed 16 pins over the slew limit. The hold
stage then gained the slew repair (``d232533``), and ``make signoff`` at that
commit ran the hold stage, the final stage and sign-off again.

run27, a first layout of the share at 24 cells (``6e093fb``, the RTL of
``76226bd``), was stopped in detailed routing once the share was raised to
28 (design review, R7). Its clock tree stage had reached +9.9 ps of setup,
as run26's had.

Cause and fix
=============

Without a share the unicast lists had no length limit. Under the workload
their lengths wandered over the whole buffer, and an output whose list had
run empty idled wherever the released multicast bitmaps missed it, so the
lowest of four steady-state windows was 97.68%. With a share of 28 the lists
stay near their shares, and every seed sends every beat.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished (UTC)
     - Result
   * - start, synthesis, floorplan
     - 15:05, 15:06
     - 62,254 cells at the floorplan; 53.52% of the core is netlist
       cells and macros (own rule 53% +- 0.5: fails, below)
   * - placement, scan stitching
     - 15:15, 15:16
     - placement +3.1 ps; 16 chains of 629 to 630 flops, 2 lockup latches
   * - clock tree, global route
     - 15:27, 15:31
     - tree +11.0 ps setup, +14.6 ps hold; global route +3.9 ps setup,
       +9.9 ps hold, no overflow
   * - detailed route
     - 16:03
     - 0 markers; -54.0 ps setup at SS on extraction before the ECO
   * - ECO (func, shift, capture, route)
     - 16:48
     - 965 pins over 288 ps on the extraction before the func repair; the
       ECO route left 0 markers
   * - threshold swaps
     - 16:55
     - +19.0 ps setup, +3.9 ps hold; 16 pins on two BUFx2 nets over the
       320 ps slew limit (worst 339.7 ps)
   * - hold stage with the slew repair, final
     - 17:15
     - no scan-in pin under 2 ps of hold; the two buffers become BUFx6f
       and 12 nets are routed again with 0 markers; the final report has
       no pin over 320 ps, +19.0 ps setup and +3.9 ps hold
   * - recorded sign-off run
     - 18:13 (58 min)
     - ``SIGNOFF FAIL isar_sbuf (not signed off): 26 passed; failed: routing, ir``

Sign-off
========

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 3193 s
           fail drop/VDD: 2.4567 % (at most 2.4), 17.2 mV at clkbuf_leaf_168_clk_regs (119.61, 106.11)
   FAIL  routing      5 of 10 items passed, 3241 s
           fail rules/Corner_Spacing/M2: 3 ... net17678 and net17972 at 228.161 92.205 um
           fail rules/Corner_Spacing/M3: 9 ... _006566_ and net17761 at 219.123 128.959 um ...
           fail rules/Corner_Spacing/M4: 1 ... net16784 and net17672 at 226.471 83.844 um
           fail rules/Lef58EolKeepOut/M3: 3 ... net15561 and net17761 at 159.192 114.523 um
           fail rules/Lef58SpacingEndOfLine/M3: 1 ... net15561 and net17761 at 159.201 114.523 um
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL isar_sbuf (not signed off): 26 passed; failed: routing, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

===================================  ==================  ==================
Figure                               run26 (release 1.2)  run28 (release 1.3)
===================================  ==================  ==================
workload throughput                  97.68%              100.00%
setup, SS                            +23.0 ps            +19.0 ps
hold                                 +0.017 ps           +5.3 ps
power, TT (estimate)                 115.56 mW           115.34 mW
static IR drop, VDD (estimate)       2.38%               2.46% (fails)
router markers                       0                   17 (fails)
coverage, lines and branches         99.6%, 97.6%        99.6%, 97.7%
mutants, all and control             26 of 30, 19 of 20  27 of 30, 19 of 20
synthesized cells                    62,975              63,646
===================================  ==================  ==================

``runs/signoff.csv`` was written by this recorded run.

Open
====

* VDD drop: 2.46% against 2.4%, at a clock leaf buffer near the middle of
  the core, at nearly the same power as run26. The margin was 0.02 points in
  run26, and this placement lost it. Not traced further.
* Routing: 17 markers. At least seven name the nets of the two buffers that
  the hold stage upsized (``net17678``, ``net17761``), routed again beside
  held wires; the flow's own check after that route reported 0 markers. The
  others were not traced. run16 had the same kind of markers beside hold
  buffers.
* Our floorplan rule fails on this netlist: netlist cells and macros fill
  53.52% of the fixed core against 53% +- 0.5. The die is at its locked
  limit, so the outline cannot grow. A 5-bit share count (28 needs no more)
  would take 24 flops out; that is not made.
* Mutant survivors: 14 (the queue's address register write, proved
  equivalent in an earlier draw and undecided in this one), 18 and 27 (we
  argue both change no output, not proved), 95 (the reset of one share count
  loses its priority over the update, while the reset write still comes
  last; not proved).
* Own checks after the recorded run: 9 of 10 passed (scan shift on all 16
  chains, MBIST and reset simulations, SLVT 300 of 67,762 cells, each
  failing case failing); check-floorplan failed on the utilization rule
  above.
* views-check failed: the func model at SS is off the tolerance in 2
  figures (``model_check.tcl``: optimistic by more than 5.0 ps or
  pessimistic by more than 20.0 ps), and the checks after it did not run.
  The two figures were not read further. The ``--release`` run had not
  printed its verdict when this record was written.
