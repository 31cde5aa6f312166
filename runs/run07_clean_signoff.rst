===================================================================
run07: make signoff from a clean clone, stopped in detailed routing
===================================================================

``make signoff THREADS=6`` in a fresh clone of commit ``6f6ad28`` (the frozen
RTL and the present scripts), started at 08:01 with an empty ``build/``. It is
the first run of the whole flow from the committed sources alone. At the time
of this record it was in detailed routing, and the session ended before it
finished; what follows is what it had measured by then.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - synthesis
     - 61,079 cells with macros, 20,036 um2
   * - floorplan
     - 52,822 standard cells, 8,244.0 um2 scan-inserted, core 239.868 x
       160.380 um (53.0%), die 242.028 x 162.540 um
   * - placement
     - 60,245 standard cells (LVT 50,344, RVT 9,879, SLVT 22), WNS +4.8 ps,
       TNS 0 at SS
   * - scan
     - 9,749 flops in 16 chains of 609 to 610 (0.16%), 2 lockup latches
   * - clock tree
     - 8,251 hold buffers in ``shift`` and 24 more in ``func``; setup
       +10.4 ps, hold +15.0 ps (estimated wires)
   * - global route
     - no overflow, 31.5% usage, 1,011,852 um; before repair setup
       -73.4 ps and hold -17.8 ps, after repair setup +4.5 ps and hold
       +9.9 ps, 70,578 cells, 22,052 um2 (57%)

The clock tree now balances leaves to the 98th percentile of their arrivals.
Against run06 this removed the late ingress subtree: at SS the ``clk`` port
registers arrive at 542.0 to 581.9 ps (mean 562.9 ps, 39.9 ps of spread,
against 84.6 ps in run06) and the macros at 543.8 to 579.3 ps. The input ports
therefore needed far less hold delay, and the global-route gate passed with
setup at +4.5 ps where run06 stopped at -76.6 ps.

Detailed routing started at 09:18 on 6 threads. Pin access took about 7
minutes, and the first pass ended after 37.5 minutes with 46,140 markers::

    [INFO DRT-0267] cpu time = 03:38:58, elapsed time = 00:37:34, memory = 13524.85 (MB), peak = 14032.08 (MB)
    [INFO DRT-0199]   Number of violations = 46140.

The first repair pass was at 37,349 markers after 40% of its work, 14 minutes
in, when this record was written. That is too many to close within this
session, and the marker types were not yet written (the router reports them
every eighth pass), so the cause is still open. The next step is to read the
marker types and places from a short run, and the congestion and pin density
at the bank channels, where most of the 8,251 hold buffers sit beside the macro
pins.

Not yet measured: a finished detailed route, the GDS, and every sign-off check
on them.
