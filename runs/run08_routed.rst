==============================================
run08: first routed block and full sign-off
==============================================

``make place``, ``make cts`` and ``make route`` from an empty ``build/`` at
commit ``7271b2a`` (the frozen RTL, the run07 scripts, and markers written after
every routing pass), then ``make signoff`` up to the sign-off command. Placement
ran on 8 threads, detailed routing on 10. Every stage up to global routing gave
the same figures as run07, so the flow repeats exactly.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - synthesis
     - 61,068 cells
   * - placement
     - 60,245 standard cells, WNS +4.8 ps, TNS 0 at SS
   * - scan
     - 9,749 flops in 16 chains of 609 to 610, 2 lockup latches
   * - clock tree
     - 8,251 hold buffers in ``shift``; setup +10.4 ps, hold +15.0 ps
       (estimated wires)
   * - global route
     - no overflow, 31.5% usage; after repair setup +4.5 ps, hold +9.9 ps,
       70,578 cells, 22,085 um2 (57%)
   * - detailed route
     - 0 markers after 14 passes in 53 minutes, 862,699 um of wire
   * - sign-off
     - SIGNOFF FAIL: every check that failed outright did so only because its
       pending row no longer had anything to hold; real misses in ``slack``,
       ``electrical``, ``clocks``, ``ir`` and ``rtl``

Detailed routing
================

The first pass left 46,140 markers, as in run07, most of them end-of-line
keep-out and spacing on M2 between neighbouring cells. They are the usual
first-pass count for this kit and not a floorplan fault: the count fell to
12,133, 11,086 and 849 in the next three passes and to 0 in the fourteenth::

    46140 12133 11086 849 174 77 23 22 11 11 9 7 7 0
    [INFO FLW-0061] Detailed routing left 0 markers.

The markers of the second pass clustered north of the bank row at
x = 140 to 160 um and at x = 200 um (about 900 per 20 um tile). The global router's usage by layer was
M2 45%, M3 42%, M4 30%, M5 23%, M6 41% and M7 6%, with no overflow; M7 is
almost free and is the reserve for a denser pass.

Sign-off
========

Sign-off (``signoff`` 1.6d, all groups, 10 cores) took about 45 minutes. Lock, size,
design, bench, coverage, mutants, gatesim, equiv, structure, crossings,
placement, macros, grid, routing, antenna, power (107.67 mW at the workload),
parasitics, corners, DRC (85 of the die's 425 windows), LVS, sdc, constrained,
exceptions and goals pass. The misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Worst place
   * - setup, ``func`` and ``mbist`` at SS
     - -57.4 ps, 59 endpoints, TNS -0.72 ns
     - ``u_core_reset.u_sync.u_second`` to ``g_ingress[6].u_ingress.ready_q``
   * - setup, ``capture`` at SS
     - -30.8 ps, 56 endpoints
     - ``g_egress[0].u_egress.ev_cell_out`` to ``u_counters.count_q[0][191]``
   * - hold, ``func``, ``mbist`` and ``capture`` at FF
     - -5.0 ps, 6 endpoints
     - ``g_bank[0].u_bank.bist_sel`` to ``g_bank[0].u_bank.ce_a``
   * - hold, ``shift`` at FF
     - -38.6 ps, 80 endpoints
     - ``u_control.apb_req_data[22]`` to ``grp_cfg_wdata[22]``
   * - slew
     - 666 pins over 320 ps at SS, worst 374 ps
     - repair buffers and the scan enable at the counters
   * - clock pin slew at TT
     - 129 ps on 254 pins (at most 60)
     - 13 leaf nets of the ``clk`` tree
   * - port register skew
     - 96.6 ps (at most 47.2)
     - ``u_mbist.step_q[0]``, early behind the MBIST clock gate
   * - static IR drop
     - VDD 4.45%, VSS 3.61% (at most 2.4%)
     - ``u_qm.u_link.u_regfile`` at (54.2, 144.4)
   * - RTL match
     - 4,745 of 9,150 registers unmatched or different, 218 macro inputs
     - register names that do not pair

The worst paths that pass are setup in ``shift`` (+4.64 ns, a lockup latch to
``prdata_q[31]``) and hold in ``func`` at SS (+26.2 ps,
``in_first[0]`` to ``ev_misaligned``).

Diagnosis
=========

- Timing, slew. The flow's own timing after the route was far from sign-off's
  (+172.4 ps setup), because ``flow/final.tcl`` extracted parasitics without
  reading them per corner. With the SPEF written and read for each corner, its
  figures equal sign-off's to 0.1 ps. The last repair before this ran on
  global-route estimates, so the routed misses are fixed by a scripted ECO on
  the routed database (run10).
- Clock slew. On the worst leaf (``clkbuf_leaf_242_clk_regs``, BUFx8, three
  flops) the buffer's output slew is 43 ps and the far flops see 129 ps, so the
  wire, not the drive, sets it. Leaf clusters of up to 50 um reach too far for
  the 60 ps limit.
- Port skew. ``u_mbist.step_q[0]`` sits on the MBIST clock gate's branch, which
  the tree balances by its mean. One of its registers is a port register and
  needs that branch within 47 ps of the ``clk`` mean.
- IR drop. Each bump was fed at one point of one M9 strap, and the drop
  crowded round it. ``[power]`` now takes a 16 um landing pad over the straps
  of its net (``scripts/bump_sources.py``). On this database that gives VSS
  under the limit and VDD 2.91%, with the worst point at the link macro in
  the north strip, about 30 um from the nearest VDD bump.
- RTL match. Equivalence with the synthesized netlist and the gate-level bench
  pass, so the routed netlist behaves as the synthesized one. The check leaves
  1,248 RTL registers unmatched and 1,746 netlist registers without a partner
  (``_109876_`` among them, a name that synthesis gave), and 3,497 matched
  registers differ, most likely through unmatched registers in their fan-in.
  Synthesis already names flops after their wires (``splitnets`` and
  ``rename -wire`` ahead of flop mapping), so the cause is not found yet.

Not checked in this run: the views and the own scripts, which ``make signoff``
runs after the sign-off command (the own netlist simulations passed on the
netlist written from ``6_grt.odb``).

.. image:: run08_final.png
   :alt: routed block of run08
