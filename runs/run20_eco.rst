=====================================================
 run20: release 1.1's gate change on the routed block
=====================================================

run20 is the first pass of ``make eco-change THREADS=12`` (commit ``5351994``
for the scripts) on release 1.0.3's final database, rebuilt in place by
``make final THREADS=12`` from the committed flow. It decided that the gate
change can be placed and routed without disturbing the release, and that the
new compare misses setup as placed.

Gate change
===========

``eco/find_change.py`` read ``build/flow/6_final.v`` and found the old
compare by its function over the 128 values of ``queue_count``: two nets,
``count == 32`` (AND4 ``_081063_``) and its complement (OR3 ``_082675_``),
with 15 loads. The room logic of ``eco/queue_room.sv`` maps to 18 cells with
the release's cells and period. ``eco/change.tcl`` then made the change:

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - cells added (18 of the compare, 13 buffers at the flop outputs)
     - 31
   * - cells removed (the old compare's drivers)
     - 2
   * - loads moved to the new compare
     - 15
   * - release cells moved
     - 0 (all locked during placement)
   * - fill cells under new cells, lifted and not put back
     - 118
   * - nets without wires after the change
     - 48 (49 to route)
   * - held nets routed again because they crossed a new cell's pin on M1 or M2
     - 63
   * - held nets whose wires and guides changed
     - 0 of 68,280
   * - DRC markers after the ECO route
     - 0

Timing
======

The first placement, without the source buffers, read -46.1 ps on the
touched paths at SS (global-route estimate for every net), against +39.5 ps
on the release's extraction before the change. With a buffer at each of the
13 flop outputs and a repair that sizes and swaps only new cells (3 sized,
8 to SLVT), the estimate read +27.0 ps. The extraction of the routed result
in the final stage reads otherwise:

.. list-table::
   :header-rows: 1

   * - func, SS (own final report)
     - release 1.0.3
     - run20
   * - setup WNS (ps)
     - +17.1
     - -42.4
   * - setup TNS (ps)
     - 0
     - -1,136.2
   * - hold WNS, SS and FF together (ps)
     - +5.2
     - +5.1

The worst path runs from ``u_qm.push_src_q[1]`` (QN 153.1 ps, fanout 13)
through the source buffer, six new gates and the old load ``_097339_``
(OR4x1, 102.8 ps) into the queue entries' data. The estimate put the new
cone 70 ps faster than extraction. The cause was not traced further in this
run. The clock report is unchanged from release 1.0.3, as expected with no
clock cell touched.

Next
====

Cells on the touched paths that belong to the release (``_097339_``,
``place13089`` and the entry logic after them) may be swapped to SLVT in
place, which keeps their footprint and wires, and the compare can be mapped
from its nine inputs (``count[2:0]``, ``push_src_q``, ``rotate_q``) for depth
rather than from the RTL's subtract and add. Both go into the next run.

Not run or not checked
======================

The ECO's sign-off run, its own checks, views, equiv and rtl were not run,
since setup fails. Setup in mbist, shift and capture and all corners beyond
the own final report's func SS and FF were not read. The picture is
``runs/run20_eco_final.png`` (reduced to 16 colours).
