=============================================================
run13: ``make signoff`` from a fresh clone of ``afb22d2``
=============================================================

The full pass with the changes found in run12: synthesis that keeps every
RTL register as a flop of its own, chain ends on the register tree, split
long leaves and a clock buffer for each macro, hold repair with the RVT delay
cells, and an ECO that repairs setup to a 30 ps margin and slew in ``shift``
as well. ``make signoff THREADS=10`` ran from an empty ``build/`` in a fresh
clone, started at 17:38 UTC. Until 18:50 it shared the machine with run11.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished (UTC)
     - Result (run08 and run10 for comparison)
   * - synthesis
     - 17:40
     - 10,041 flops, 51,664 LVT and 10,042 RVT cells (9,862 flops)
   * - floorplan
     - 17:41
     - scan-inserted cell area 8,291.1 um2 at 53.0%, core 240.462 x 160.380
       um (8,244.0 um2, 239.868 x 160.380 um)
   * - placement, scan
     - 17:49, 17:54
     - 9,941 flops in 16 chains of 621 to 622, 2 lockup latches; no chain
       needed its end moved on this placement
   * - clock tree
     - 18:06
     - 28 leaves split; 3,488 shift hold buffers (8,251); port registers at
       581.5 / 597.2 / 618.8 ps late at SS (min / mean / max, estimated),
       macros at a mean of 599.0 ps
   * - global route with repair
     - 18:16
     - no overflow, 31.05% usage; setup -2.4 ps, hold -0.2 ps; 21,956 um2
       (+4.5 ps, +9.9 ps, 22,085 um2)
   * - detailed route
     - 19:47 (84 min)
     - 48,232, 14,521, 13,237, 1,978, 722, 369, 243, 140, 109, 65, 40, 37,
       31, 31 and 0 markers in 15 passes; the last two took 7 and 4 minutes
       on one busy thread, in a dense patch of AO222 cells around (158, 120)
   * - ECO sessions
     - 19:57
     - before: setup -63.9 ps (func), hold -6.8 ps (func), -64.6 ps
       (shift), -15.1 ps (capture); 70 slew buffers, 128 cells resized and
       78 hold buffers in ``func``, 17 slew nets and 105 hold buffers in
       ``shift``, 74 hold buffers in ``capture``
   * - ECO routing
     - 20:53 (56 min)
     - 47,288, 13,539, 12,721, 1,582, 659, 376, 200, 95, 58, 42, 14, 13, 13
       and 0 markers in 14 passes; 21,988 um2
   * - final, GDS
     - 20:56
     - the flow's own report: setup -47.1 ps, hold +2.8 ps at SS/FF in
       ``func`` on the extracted wires

Sign-off
========

The sign-off run began at 20:57 on 10 threads. Its lock check had nothing to
compare, since the clone stood outside the project's folder; the copies of
the locked files are those of the repository, which are unchanged.

.. list-table::
   :header-rows: 1

   * - Check
     - run10
     - run13
   * - ``rtl``: the final netlist against the RTL
     - 4,745 of 9,150 registers unproved
     - passes (7 of 7 items)
   * - setup at SS, ``func``, ``mbist``, ``capture``
     - -22.1 ps, 19 endpoints
     - -56.8 ps, 46 endpoints (TNS -1.04 ns), from ``in_len[22]`` to
       ``g_ingress[2].u_ingress.hdr_len[6]``
   * - hold
     - met
     - -1.8 ps at FF in ``shift`` (4 endpoints, on the APB request data into
       ``grp_cfg_wdata``)
   * - slew at SS
     - 267 pins over 320 ps, on the scan enable
     - 257 pins over on 28 nets, worst 401 ps at
       ``u_core_reset.u_async_second/SETN``
   * - static IR drop, VDD
     - 2.91% at the link macro
     - 2.87% (20.1 mV) at the same macro
   * - DRC, LVS, equivalence, gate-level simulation, crossings, power,
       parasitics, corners, placement, grid, macros
     - pass
     - pass

The worst setup path starts at an input port and crosses three HB4xp67 delay
cells that hold repair put in (130, 171 and 108 ps at SS, 409 ps together,
after 380 ps of input delay) before it reaches a register clocked 74 ps
before the port registers' mean. run10's worst path ran from an egress
register into the counters, and its hold buffers were BUFx2. The slew misses sit on 28 nets: eight BUFx24 of the scan-enable
tree that each drive 64 to 86 pins (84 SE pins on one), one tie-high cell
that drives 69 pins (54 set, 12 reset and 3 data pins, the reset
synchronizer's among them), and nineteen buffers, flops and gates that drive
2 to 13 pins over long wires. The ``electrical`` row had been taken off the
pending list in ``afb22d2``, so this miss turns the verdict to FAIL.

The clock checks pass: no clock pin over 60 ps at TT in any mode (run10: 117
ps on 254 pins) and every port register within the window around the mean
(run10: ``u_mbist.step_q[0]`` 99.8 ps off). Their only failure was the pending
row, which this run left holding nothing. The verdict line was::

    SIGNOFF FAIL isar_sbuf (not signed off): 23 passed; failed: clocks, electrical; open: ir, slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``clocks`` failed only on its stale pending row and ``electrical`` on the miss
above. The pending list now holds run13's figures for slack, slew and drop,
and the clocks row is gone. The workload drew 108.45 mW (107.72 mW in run10;
an estimate, since the SRAM views are typical only). The final database
holds 67,023 standard cells, 3,935 of them delay cells, and 214 SLVT cells;
the wires are 852,695 um long. ``runs/signoff.csv`` holds this run's figures.

What the next pass needs, from these results:

* hold repair that keeps the delay cells off paths with little setup margin,
  or BUFx2 alone on the input ports' paths;
* ``repair_design`` after the hold repairs of the ECO, with the scan-enable
  tree and the tie-high net sized for their loads (one tie cell a few pins, as
  ``hilomap -singleton`` gives one for the whole block);
* the link macro's supply: a denser macro grid over it, or straps that reach
  the north strip from more than one bump row.

Views and own checks
====================

``make signoff`` then wrote the views and read them back (``views-check``: seven
sessions without an error or a warning; setup -56.8 ps at SS and hold +2.8 ps
at FF in ``func``, as in sign-off), and ran the own checks, all ten of which
passed::

    PASS slvt_share: 214 of 67023 standard cells are SLVT (0.3%, limit 35%)
    SCAN SHIFT PASS                          16 chains of 621 to 622
    MBIST NETLIST PASS                       all eleven macros; macro 10 FAIL with the stuck group table model
    RESET X PASS (400 core cycles checked)   and RESET X FAIL (18 cycles) on the bad case
    own checks: 10 passed, 0 failed
    signoff: 3 passed, 1 failed

The floorplan and pin rules passed, and the spoiled copy failed exactly its two
spoiled rules. The one failed step is the sign-off run. ``make signoff`` ended
at 22:12 UTC, 4 h 32 min after it started, with exit status 2.

The picture of the routed block is ``run13_final.png``.
