===================================================
run04 and run05: placement with the present scripts
===================================================

Same RTL as run03 (``MCQ_DEPTH`` 32). run04 (06:50 to 07:25) took the scripts as
they now stand except for the port buffers, and run05 (07:29 to 08:00, in a
folder of its own) added those. Both were 30 to 32 minutes from synthesis on 8
threads, of which global placement took about 12 and the congestion route about
10.

What changed against run03:

* south-edge pins in the declaration order of the netlist (run03 had the
  database's alphabetical order)
* north-strip macros found by role (link, descriptor, group table)
* M8 and M9 resistance stored in the database by the grid step
* every ``check_setup`` warning is fatal
* the congestion route back to 10 iterations
* run05 only: a BUFx4 at ``test_mode`` and at ``scan_en``, which port buffering
  skips because of case analysis; after the clock tree of run03's base the
  ``test_mode`` net had a 401 ps slew against the 320 ps limit

.. list-table::
   :header-rows: 1

   * -
     - run04
     - run05
   * - standard cells at synthesis / floorplan
     - 61,151 / 52,916
     - 61,151 / 52,916
   * - standard cells after placement
     - 60,266
     - 60,260
   * - LVT / RVT / SLVT
     - 50,344 / 9,879 / 43
     - 50,357 / 9,886 / 17
   * - area with macros, utilization
     - 21,179 um2, 55%
     - 21,179 um2, 55%
   * - WNS after repair_design
     - -45.8 ps (29 endpoints)
     - -65.9 ps (15 endpoints)
   * - WNS / TNS after repair_timing at SS
     - +0.6 ps / 0
     - +1.6 ps / 0
   * - congestion route overflow, usage
     - 0, 34.4%
     - 0, 34.5% (M7 9.9%)

The worst path of run04 ran from the core's asynchronous reset
(``u_core_reset.u_async_second``) to ``out_data[25]``, 489.4 ps against the
490 ps that the 425 ps output budget leaves: the test-mode bypass and the gate
on the output, behind four repeaters that spread the reset to the 752 gated
egress and ``in_ready`` outputs. In run05 the worst path ran from
``g_egress[4].ev_cell_out`` to a counter bit, 15 cells, four of them repeaters
from the east edge, then about ten levels of the 32-bit increment.

Both margins are thin before the clock tree. If either fails after routing, the
RTL can register the event pulses beside the counters, or give each egress port
its own copy of the reset release.

Not checked here: the clock tree, scan stitching and routing, which run from
the run03 placement in the back-end run.
