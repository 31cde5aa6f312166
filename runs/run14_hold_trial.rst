===============================================
 run14: hold repair order trial on run13's tree
===============================================

run13 missed setup by 56.8 ps at SS (sign-off) on input paths such as
``in_len[22]`` to ``g_ingress[2].u_ingress.hdr_len[6]``. Our timing of its final
database on its own SPEF shows the path:

.. code-block:: text

   380.0 1046.0 v input external delay
   130.1 1185.5 v hold24166/Y (HB4xp67_ASAP7_75t_R)
   170.9 1356.4 v hold20684/Y (HB4xp67_ASAP7_75t_R)
    45.8 1402.2 v input686/Y (BUFx2_ASAP7_75t_L)
   108.4 1510.6 v hold20685/Y (HB4xp67_ASAP7_75t_R)
    30.5 1541.2 v _071368_/Y (AO21x1_ASAP7_75t_L)
   592.5 1535.5   clock network delay (propagated)     capture, 74 ps before the mean
               -47.1   slack (VIOLATED)

The register's worst hold path at FF has 51.0 ps to spare, so much of the
409 ps of delay cells was not needed at the end. The cells came from the clock-tree stage, where hold was
first repaired in shift. Shift times setup at 10 ns, so that repair saw no
setup cost and fixed 3,236 endpoints (worst -196.3 ps) with 3,488 buffers,
among them the functional input paths. The functional repair that followed
started at -63.3 ps of setup.

Change
======

* The functional repair runs first in the clock-tree stage, and its hold repair
  keeps 40 ps of setup slack (``repair_timing -hold -setup_margin``).
* Shift-mode hold repair then leaves out the paths from ``clk`` to the data
  pins of the scan flops, which func has repaired with setup in view. It still
  repairs the chain hops, the lockup latches, ``scan_en`` and the crossings
  between ``clk`` and ``apb_pclk``. The exclusion lives only in the repair
  session; sign-off's shift mode times every path.
* Hold repair at global route and in the ECO keeps 30 and 20 ps of setup
  slack, and the ECO runs ``repair_design`` again after it.

A first version held ``scan_en`` at 1 in the shift repair and then left out
every ``clk`` to ``clk`` path. Shift then still missed hold by 67.8 ps from
``scan_en`` to the SE pins and by 27.6 ps on chain hops once ``scan_en`` was
free, so the exclusion was narrowed to the scan flops' data pins.

Trial
=====

The functional and shift sessions of the clock-tree stage and the global-route
stage were run from run13's ``5_1_tree.odb`` with the changed scripts, 8
threads. Cell counts were read from each ``6_grt.odb``.

.. list-table::
   :header-rows: 1

   * - Figure
     - run13
     - trial
   * - shift hold repair: endpoints, buffers
     - 3,236, 3,488 (first)
     - 1,013, 1,007 (after func)
   * - func hold repair at the tree: endpoints, buffers
     - 8, 8
     - 2,239, 1,276
   * - global route before repair: setup, hold (ps)
     - -54.5, -21.8
     - -89.8, -29.1
   * - global route after repair: setup, hold (ps)
     - -2.4, -0.2
     - -5.2, +2.9
   * - shift after the tree stage: worst hold (ps)
     - +13.1
     - +13.1
   * - delay cells (HB) at global route
     - 3,684
     - 4,124
   * - standard cells at global route
     - 66,694
     - 67,185

The trial ends global route with hold met and setup within 5.2 ps, but it uses
more delay cells, not fewer. With setup in view the repair can no longer pad a
shared input net once for all its loads, and pads the loads one by one. The
worst setup path before the global-route repair is not an input path but the
core reset synchronizer into ``g_egress[3].u_egress.data_q[58]``, through a
long net from an ``AOI21x1`` at 240 ps of slew.

Not done
========

The cause behind the padding is the clock tree: a mean insertion delay of
597 ps at SS with 5% derates on the parts that are not common, and ingress
registers clocked up to 74 ps before the mean. A shorter tree with the port
registers near the reference register was not tried in this pass. Whether the
trial's setup holds after detailed routing and the ECO is measured by the full
run14.
