=========================================================================
 run26: ``make signoff`` from a fresh clone, release 1.2, not signed off
=========================================================================

run26 is one ``make signoff THREADS=12`` in a fresh clone beside the
project's folder whose ``build/`` was linked to an empty folder under
/var/cache. ``make final THREADS=12`` ran first at commit ``e472d49`` (the
counter split, after run25), and the clone was fast-forwarded to ``c6edf87``
before ``make signoff``, which found every flow stage up to date. The commits
in between change the bench, the design review and the run records, which no
flow stage reads. The bench changes do reach sign-off, which ran at
``c6edf87``.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished (UTC)
     - Result
   * - start, synthesis
     - 04:29, 04:30
     - 62,975 cells, the worst counter endpoint +375.6 ps at synthesis
   * - placement, scan stitching
     - 04:36, 04:40
     - placement WNS -0.6 ps; 16 chains of 624 to 625 flops, 2 lockup
       latches; floorplan rules pass (53.28% of the core)
   * - clock tree, global route
     - 04:51, 04:59
     - global route +3.9 ps setup, +10.0 ps hold, no overflow
   * - detailed route
     - 05:28
     - 0 markers; -68.0 ps setup at SS on extraction before the ECO
   * - ECO (func, shift, capture, route)
     - 06:09
     - the ECO route left 0 markers; -5.7 ps setup on extraction
   * - threshold swaps
     - 06:16
     - 25 cells faster in func, 3 slower for hold in shift; +24.2 ps setup,
       +4.3 ps hold in func, 0.0 ps hold in shift
   * - hold stage, final
     - 06:18
     - no scan-in pin under 2 ps of hold, no buffer; two shift hold
       endpoints at 0.0 ps that are not scan-in pins were left
       (``grp_cfg_wdata[24]``, ``[25]``, from ``u_control.apb_req_data``)
   * - recorded sign-off run
     - 07:00 (36 min)
     - ``SIGNOFF OPEN isar_sbuf (not signed off): 27 passed; open: goals``
   * - ``--release`` run, beside the views, views-check and own checks
     - 07:39
     - ``SIGNOFF FAIL isar_sbuf (not signed off): 28 passed; failed: goals``,
       since nothing may be open at a release; ``record`` passed 20 of 20
   * - views, views-check, own checks
     - 07:53
     - own checks 10 of 10; views-check reported every check passed, but
       its shift model check at SS had failed (below)

Sign-off
========

.. code-block:: text

   OPEN  goals        3 of 4 items passed, 0 s
           fail bench_throughput_pct: 97.68 (at least 99) [open: ...]
   SIGNOFF OPEN isar_sbuf (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check but the throughput goal passed. The figures that bind closest:

===================================  ===================================================
Figure                               run26
===================================  ===================================================
setup, SS, func/mbist/capture        +23.0 ps (``u_qm.list_length[24]`` to ``scan_out[7]``)
hold, FF, shift                      +0.017 ps
hold, FF, func                       +2.9 ps (``in_valid[0]`` to ``taken_q``)
port register spread, SS             46.7 ps against 47.15 ps
static IR drop, VDD                  2.38% against 2.4% (estimate)
power                                115.56 mW at TT (estimate)
worst slew, SS                       300.8 ps against 320 ps
coverage                             99.6% of lines, 97.6% of branches
mutants                              26 of 30, 19 of 20 in control
===================================  ===================================================

The power is taken over the last 128 frames of the workload's first
steady-state window (146,265 to 148,197 ns), where release 1.0.3's 106.11 mW
(run18) was the whole workload run, group writes and drains included. The
higher power raises the VDD drop from 1.81% to 2.38%, 0.02 points under the
limit. Hold in shift at FF passes by 0.017 ps on the recorded run. Both are
margins that a later change can lose, and the hold stage leaves misses that
are not on scan-in pins.

``runs/signoff.csv`` was written by the recorded run. Its ``isar_sbuf-eco``
rows are release 1.1's from run22 and are no longer compared.

Open
====

* ``bench_throughput_pct``: 97.68% against 99%, in ``signoff/pending``.
* ``views_model_shift_SS``: views-check's compare of the shift model at SS
  ended with::

      Error: model_check.tcl, 479 69 figures of the shift model in shift at SS are optimistic by more than 5.0 ps, pessimistic by more than 20.0 ps, or exist on one side only.

  All 69 are the earliest fall of ``apb_prdata``, ``apb_pready`` and
  ``apb_pslverr``, from ``apb_pclk`` and from ``apb_presetn``, at one point of
  the check (``BUFx12f`` on the clock, ``BUFx6f`` on the inputs, 10 fF), each
  optimistic by 5.1 ps. The largest optimistic figure at every other point
  is 4.9 ps. The cause was not traced. Every other model and corner agreed
  within the tolerance (``FLW-0093``), the two-slice scan case passed on all
  16 chains, and the writer's models failed both checks as required.

  The recipe of the model check ran its three steps in a brace group piped
  into ``tee``. The group runs in a subshell, so the ``set -o pipefail`` inside
  it did not reach the pipe, the step took the exit status of ``tee``, and
  its log grep looked only for ``[ERROR`` and ``[WARNING``. views-check
  therefore reported the failed comparison as passed. The recipe now sets
  the pipe status outside the group and also greps ``Error`` lines
  (``d5a39ba``). Run again on run26's views with the corrected recipe, the
  shift check at SS fails its step, as it should::

      Error: model_check.tcl, 479 69 figures of the shift model in shift at SS are optimistic by more than 5.0 ps, pessimistic by more than 20.0 ps, or exist on one side only.
      make: *** [flow/views.mk:112: build/views/logs/check_model_shift_SS.log] Error 1

  The func check at SS, run again the same way, passes (``FLW-0093``, exit 0).
  The other model checks were not run again with the corrected recipe; their
  logs of the run each end with ``FLW-0093`` and hold no ``Error`` line.
