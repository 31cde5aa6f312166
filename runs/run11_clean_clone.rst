===========================================================
run11: ``make signoff`` from a fresh clone of ``fa728f4``
===========================================================

run10 had reached sign-off one make target at a time, and its ECO sessions
had been started by hand. run11 is the first uninterrupted
``make signoff THREADS=12`` of the whole flow, ECO stage included, in a fresh
clone with an empty ``build/``. It was stopped during the ECO's routing
session, so that run13, which carries the changes found by the trials of
run12, could have the machine's cores. Up to that point it repeated run08
and run10 exactly, stage by stage.

.. list-table::
   :header-rows: 1

   * - Stage (make target)
     - Finished (UTC)
     - Result, the same as in run08 and run10
   * - synthesis
     - 16:29
     - 9,862 flops, 51,205 LVT and 9,863 RVT cells
   * - floorplan, macros, pins, grid
     - 16:31
     -
   * - placement
     - 16:38
     -
   * - scan
     - 16:44
     - 16 chains of 609 to 610 flops
   * - clock tree (three sessions)
     - 16:57
     -
   * - global route with repair
     - 17:06
     - setup +4.5 ps, hold +9.9 ps, no overflow
   * - detailed route
     - 17:52 (43 min)
     - 46,140, 12,133, 11,086, 849, 174, 77, 23, 22, 11, 11, 9, 7, 7 and 0
       markers in 14 passes
   * - ECO sessions ``func``, ``shift``, ``capture``
     - 17:56, 17:59, 18:02
     - before ``func``: setup -57.4 ps, hold -5.0 ps; after each session the
       same figures as run10 (setup +137.5, +670.1 and +137.8 ps on the
       estimates that follow the repairs)
   * - ECO routing session
     - stopped at 18:50
     - 45,545 and 12,030 markers in its first two passes, as in run10

From 17:40 run13 shared the machine (10 threads on top of these 12), so the
last stage ran slower than in run10 (32 minutes for the whole session there,
alone on 14 threads). Sign-off, the views and the own checks did not run in
run11; their results for this commit are those of run10, whose inputs these
stages reproduced. The uninterrupted run from a fresh clone is run13.
