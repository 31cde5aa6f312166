============================
run03: multicast queue at 32
============================

The same flow on the RTL with ``MCQ_DEPTH`` 32 (06:12 to 06:45). This placement
is the base of the back-end run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - synthesis
     - 61,162 cells with macros (8,236 ABC buffers), 9,862 flops
   * - floorplan
     - 52,916 standard cells, 8,240.3 um2 scan-inserted, core 239.814 x
       160.380 um (53.0%), channels 15.46 um
   * - placement
     - 60,076 standard cells (LVT 50,193, RVT 9,881, SLVT 2) and 5,923 taps
       and end caps, 21,157 um2 with macros
   * - timing at SS
     - WNS -29.9 ps on 5 endpoints before repair_timing, +4.4 ps after, TNS 0

The worst path runs from ``g_egress[0].u_egress.ev_cell_out`` to a counter bit
in ``u_control.u_counters``: 15 cells, three of them repeaters on the 100 um run
from the east margin to the counters, 870 ps against 875 ps required. The
counter increment is about ten levels of OR gates.

Congestion
==========

The congestion route found 99 tiles over capacity by 1 to 3 (total 113), nearly
all horizontal, spread along y = 53 um over the banks and at the north ends of
the channels (x = 104 um, y = 105 to 107 um). The RUDY map shows the channels
themselves cool, a warm band under banks 1 to 3 where the write bus leaves the
west margin, and a warm area in the north strip east of the group table, where
the queue manager sits.

.. image:: run03_place.png

The picture shows the keep-out in the north-west corner, the link, descriptor
and group macros along it in the north strip, and the bank row with its R180/MX
pairs facing four channels. Cells fill the west margin, the channels and the
north strip evenly. The north-east and south-east corners are sparse.

What was not checked: hold (no clock tree yet) and detailed routing.
