===========================================
run06: first back-end pass, stopped at GRT
===========================================

The first back-end run started from the run03 placement (06:40, setup +4.4 ps)
and went through scan stitching, the clock tree, hold repair in ``shift`` and
functional repair, then global routing. The gate in ``flow/route.tcl``, which
lets detailed routing start only at setup of -30 ps or better and hold of
-5 ps or better with no overflow, stopped it::

    [ERROR FLW-0062] Setup -76.6 ps (limit -30.0), hold 8.5 ps (limit -5.0) at global route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - TNS
     - Hold WNS
     - Overflow
     - Area
   * - placement (run03)
     - +4.4 ps
     - 0
     - ideal clocks
     - 0 (estimate)
     - 21,157 um2, 55%
   * - clock tree, before repair
     - -46.2 ps
     -
     - -106.4 ps
     -
     -
   * - hold repair in ``shift``
     -
     -
     - +11.0 ps (shift)
     -
     -
   * - functional repair (``5_cts``)
     - +10.3 ps
     - 0
     - +15.0 ps
     -
     - 22,172 um2, 58%
   * - global route, before repair
     - -169.4 ps
     - -1,815 ps
     - -61.2 ps
     - 0
     -
   * - global route, after repair
     - -76.6 ps
     - -890.7 ps
     - +8.5 ps
     - 0
     - 22,342 um2, 58%

Scan and clock tree
===================

Scan stitching put 9,749 flops into 16 chains of 609 to 610 (0.16%), with two
lockup latches in chain 14 where it passes from ``clk`` to ``apb_pclk`` flops and
back. The scan shift simulation passed all 16 chains on the stitched netlist,
and failed chain 3 alone on the copy with a cut chain.

The tree balances leaves to the 90th percentile of their mean sink arrival. The
macro clock pins hang on the nearest register leaf, the MBIST clock gate was
moved up the tree (708.6 to 482.8 ps) and the ``apb_pclk`` root was delayed by
ten buffers (199.1 to 492.1 ps) so that ``shift``, where ``clk`` and
``apb_pclk`` are one clock, needs no hold repair across them. ``clk`` registers
arrive at 510 to 595 ps (mean 528.5 ps), but one subtree on the ingress side (384
registers, ``g_ingress[5].beat_q`` among them) sits at 570 to 595 ps. Port
registers spread 84.6 ps, more than sign-off's 5% of the period allows.

Hold repair in ``shift`` added 8,581 buffers, most at the macro inputs, which
need 50 ps of hold on every pin (about 1,400 pins).

Routing
=======

With the reduction of 0.25 on every layer that cleared the placement's
estimate, the real global route kept overflow through 26 of 30 rounds once the
tree and the hold buffers were in. A copy at 0.15 cleared it after three rounds
(5.3 minutes): usage 30.9% (M2 45.4%, M3 42.4%, M6 40.4%, M7 4.1%), 995,664 um
of wire over 72,532 nets. The flow now uses 0.15.

Cause of the setup miss
=======================

The worst path is ``in_data[214]`` to ``g_ingress[3].u_ingress.beat_q[22]/D``,
through 15 hold buffers added by the ``shift`` session, the functional repair
and the global-route repair together. Its register is clocked at 623 ps, 50 ps
after the mean arrival that the port budget counts from, so the zero minimum
input delay calls for hold delay on every input of the late subtree. Each round
adds its margin at FF, and the buffers are 2.5 times slower at SS, so together
they overshoot the 380 ps setup budget. The fix is in the tree: balancing to the
98th percentile instead of the 90th brings the port registers to 567 to 608 ps
(40.8 ps of spread), and ``flow/cts.tcl`` now does that. The next run starts the
back end again from the tree.

The database stopped at the gate is kept in the build folder with its reports.
Not reached: detailed routing, the GDS, and every sign-off check that needs them.
