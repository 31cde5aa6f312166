==========================================
CI timing: ``make ci`` in two lanes
==========================================

``make ci`` runs the function checks of the sign-off command on the RTL, the
flow up to a placed and stitched database, the early sign-off run on that
database, and the floorplan and scan rules with their spoiled case. It aims at
20 minutes on a CI host, which is a 15-core machine like this one. The README
gave 45 minutes for a run with 4 threads. We timed each step on this machine,
moved the independent work into two lanes, and timed whole runs of the result.

Where the time went
===================

Each step of the previous ``make ci`` was timed alone with ``THREADS=4``, on
``5a593dc`` with the fixed outline of the floorplan copied in. The function
checks were timed one at a time (lock alone judges nothing in a clone that has
no locked limits beside it, so it fails there and only counts in a run with the
others).

.. list-table::
   :header-rows: 1

   * - Step
     - Time (min:s)
   * - ``ci-function``: design, bench, coverage, mutants
     - 0:13, 1:02, 1:01, 3:31 (5:48 in all)
   * - synthesis
     - 1:46
   * - floorplan, macros, pins, grid
     - 1:17
   * - placement
     - 14:26
   * - scan stitching
     - 0:40
   * - early sign-off on ``3_place.odb``
     - 3:17
   * - floorplan rules and the spoiled case
     - 0:04 (both failed, see below)
   * - sum, one step after another
     - 27:18

Placement was half of it. Its log, stamped by the second, splits the 14:26 as
follows.

.. list-table::
   :header-rows: 1

   * - Part of ``flow/place.tcl``
     - Time (min:s)
   * - libraries, constraints, the FLW-20 to FLW-23 checks, port buffers
     - 0:30
   * - timing- and routability-driven global placement
     - 5:51
   * - repair and legalization
     - 1:50
   * - ``check_power_grid`` on VDD and VSS
     - 1:24
   * - reports
     - 0:11
   * - congestion estimate (global route, not saved)
     - 4:39

The congestion estimate runs with ``-allow_congestion`` after the database is
written and fails on nothing, so CI gains no catch from it. Global placement
with timing and routability and the repair that follows only improve the
result, which CI does not judge.

Changes
=======

* Two lanes run side by side. The function lane runs ``ci-function``. The flow
  lane runs synthesis, floorplan, placement, scan stitching, the floorplan
  rules, the spoiled case and the early run, in that order. Each lane has 4
  threads (``CI_THREADS``), so CI takes at most 8 of the 15 cores and leaves the
  rest to the flow runs that share the hosts. The figure is pinned in the
  Makefile, so that ``make ci`` behaves the same on every host.
* Once a step of the flow lane fails, the later steps are not run and count as
  failed. Before, each later step rebuilt the failed stage again.
* Each step writes its own log under ``build/ci/logs/``. The lane prints a
  line with the step's result and time, then the end of its log. The run closes
  with a table of the steps and ``ci: N passed, N failed``.
* CI builds in ``build/ci/``, so that a placement made for the checks alone can
  never feed the clock tree of a real run.
* The lane asks the placement for the checks alone with ``PLACE_STEP=check``: a
  plain global placement, legalized, followed by the same checks and
  ``check_power_grid``, with no repair, reports or congestion estimate. This
  needs a change to ``flow/place.tcl`` that is not in the flow yet. Until it is,
  the variable is ignored and the lane runs the full placement.
* The early run reads the stitched database, so scan inputs and outputs are
  judged too (69,002 timed endpoints against 58,989 on the placed one). It uses
  ``-j $(THREADS)``.
* ``scripts/check_floorplan.tcl`` no longer reads settings that the fixed
  outline removed (``utilization``, ``aspect``), which made both floorplan
  steps fail. The outline rule now holds the database to the fixed core and
  margin in ``flow/config.tcl`` and the die to the locked ``die_area_um2``.
  Utilization is given as the placed figure against the plan's 53%, and the
  netlist's share of it is held to 53% +- 0.5 (see below).
* The spoiled case now fails seven rules instead of two.

Utilization
-----------

The plan's 53% is the netlist's cells and the macros over the core, at the
floorplan. Placement and scan stitching add taps and repair cells, and OpenROAD
marks them (source type ``DIST`` and ``TIMING``). A band on the placed figure
(52.5% to 56% in run A, then to 57%) passed the full placement but failed the
placement for the checks at 58.33%, in a first run with the proposed change. The rule now reports
the placed figure with its parts and holds only the netlist's share to the
target, so the verdict does not depend on how much the placement repaired.

.. list-table::
   :header-rows: 1

   * - Database after scan stitching
     - Placed
     - Netlist and macros
     - Repair cells
     - Taps
   * - full placement, ``5a593dc``
     - 55.24%
     - 53.01%
     - 1.78%
     - 0.45%
   * - full placement, run A
     - 55.69%
     - not split
     - not split
     - not split
   * - placement for the checks, run B
     - 58.33%
     - 53.01%
     - 4.87%
     - 0.45%

Without repair in the placement, the repair in the scan stage inserts 11,488
buffers instead of 1,511, which is why the placed figure of run B is higher.

Timed runs
==========

Both runs are ``.ci/run`` with ``HOME`` set to an empty folder, in a clone of
``2bb6559`` with the CI files of this change, on an empty ``build/ci/``. Run A
uses the committed flow. Run B has the proposed ``PLACE_STEP=check`` change
applied to ``flow/place.tcl``. Run A was made with the band form of the
utilization rule, which takes 3 s like the present one. Other flow and sign-off runs shared the machine during all of
these timings.

.. list-table::
   :header-rows: 1

   * - Step
     - Before, alone
     - Run A, committed flow
     - Run B, ``PLACE_STEP=check``
   * - ``ci-function`` (function lane)
     - 5:48
     - 5:28
     - 5:18
   * - synthesis
     - 1:46
     - 1:34
     - 1:43
   * - floorplan
     - 1:17
     - 1:29
     - 1:26
   * - placement
     - 14:26
     - 12:46
     - 2:28
   * - scan stitching
     - 0:40
     - 0:47
     - 0:48
   * - floorplan rules
     - 0:01 (failed)
     - 0:03
     - 0:02
   * - spoiled case
     - 0:03 (failed)
     - 0:06
     - 0:04
   * - early sign-off
     - 3:17 (placed database)
     - 4:10 (stitched)
     - 4:05
   * - whole run
     - 27:18 (sum)
     - 20:59
     - 10:41

Both runs ended with ``ci: 8 passed, 0 failed``. With the committed flow the
flow lane alone sets the time and misses the aim by a minute. The placement
for the checks brings it well within it.

What CI catches
===============

.. list-table::
   :header-rows: 1

   * - Catch
     - Step
     - Failing case shown
   * - bench failure, coverage under 90%, mutants under the bars, design.json
       untrue of the sources
     - ``ci-function``
     - the sign-off command's own
   * - a constraint that matches nothing (FLW-20)
     - placement
     - ``set_false_path -to [get_ports no_such_port]`` added to a copy of
       ``func.sdc``: error after 16 s
   * - an unconstrained endpoint (FLW-21)
     - placement
     - both port delays of ``tap_tdo`` removed from a copy of ``ports.tcl``:
       ``There is 1 unconstrained endpoint``, after 35 s
   * - a macro outside the core or on another (FLW-22, FLW-23)
     - placement
     - bank 1 moved onto bank 0 in a copy of ``2_4_pdn.odb``: FLW-23 after
       34 s
   * - an unconnected supply
     - placement
     - the 20 VDD shapes on M8 removed from a copy of ``2_4_pdn.odb``:
       PSM-0069 after 92 s
   * - SDC below the specification, unconstrained paths, exceptions without
       reason or path, taps out of reach
     - early sign-off
     - the sign-off command's own
   * - outline, utilization, keep-out, pins, bank row, north strip, macro
       orientation, routing layers, scan chains
     - floorplan rules
     - the spoiled case: seven rules fail, as listed below

The four flow cases ran ``flow/place.tcl`` with ``PLACE_STEP=check`` on the
``2_4_pdn.odb`` of run B, each in a scratch folder. The spoiled case turns bank
3 to R0, moves ``in_valid[0]`` to the north edge, moves one inverter into the
keep-out, stacks 6,000 decaps in the south strip, cuts chain 5 at its first
flop, and writes a copy of the flow's settings with a 245 um core and signals up
to M8. It must fail exactly these rules:

::

    FAIL utilization        placed 63.32% of 38565 um2 against the plan's 53% +- 0.5: netlist cells and macros 58.00% ...
    FAIL outline            ... flow setting 245.000 x 160.380 with 1.08 margin, database differs from the setting
    FAIL keepout_empty      1 cells inside, first _059193_
    FAIL pins               1 of 1580 misplaced: in_valid[0] (beside the keep-out, north)
    FAIL bank_row           bank 3 is R0, not MX
    FAIL routing_layers     signals M2 to M8, keep-out on M1 M2 M3 M4 M5 M6 M7, top signal layer M7
    FAIL scan_chains        chain 5 does not reach scan_out[5] (0 flops traced); not 16 chains with flops

Not checked
===========

* The 45 minutes of the README were not reproduced. Timed alone today the old
  steps add up to 27 minutes.
* Only 4 threads were timed. Whether more threads would shorten global
  placement or the early run was not measured.
* The keep-out placement and routing rules, the north strip and the macro
  orientation rule are not spoiled by the case, so their failure was not seen
  here.
* The failing cases of the function checks and of the early run are the sign-off
  command's, and were not repeated.
* Run B depends on the proposed change to ``flow/place.tcl``, which is not
  committed.
