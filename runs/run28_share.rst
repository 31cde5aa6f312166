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
     - see Sign-off
     - no scan-in pin under 2 ps of hold; the two buffers become BUFx6f
       and 12 nets are routed again with 0 markers; the final report has
       no pin over 320 ps, +19.0 ps setup and +3.9 ps hold
