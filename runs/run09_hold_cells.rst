===================================================
run09: delay cells for hold repair (trial, not kept)
===================================================

run08's hold repair in ``shift`` added 8,251 BUFx2 buffers, 3,982 of them in
the 20 um strip at the west edge. The input ports need them because the
specification's input budget starts at 0 ps from the mean clock arrival, while
at FF the port registers' clocks arrive late-derated 46 to 56 ps after the
early-derated reference register::

    input external delay      253.3
    in_data[200] .. beat_q[8]/D 277.0   data arrival
    beat_q[8]/CLK             308.9 + 8.0 uncertainty + 8.1 hold
    slack                     -48.0

The platform bars every ``*xp*`` cell, and with it the delay cells HB1xp67 to
HB4xp67. One HB4xp67 gives about 35 ps at FF, where a BUFx2 gives 13. run09
took run08's scan database and let the two hold repairs of ``flow/cts.tcl`` and
the one of ``flow/route.tcl`` use the RVT delay cells (``unset_dont_use`` ahead
of ``repair_timing -hold``).

.. list-table::
   :header-rows: 1

   * - Figure
     - run08
     - run09
   * - hold buffers in ``shift``
     - 8,251
     - 3,278
   * - cells at global route
     - 70,578
     - 65,848
   * - area at global route
     - 22,085 um2
     - 21,849 um2
   * - setup / hold at global route
     - +4.5 / +9.9 ps
     - -0.6 / +9.4 ps
   * - first routing pass (markers)
     - 46,140
     - 44,724
   * - second routing pass
     - 12,133
     - 12,484

run09 ran on 5 threads beside run08 and was stopped in its third routing pass,
once run08 had routed clean. The delay cells remove 4,730 cells for the same
timing and do not ease routing, whose markers stay at run08's. The change is
not in the committed scripts, because no run has routed and signed off with
it. It is the first change for the next full pass, together with the clock
fixes in run08's record.
