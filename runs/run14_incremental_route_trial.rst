====================================================================
 run14: routing only the repaired nets after the ECO round
====================================================================

The ECO round on run14's routed block (``make eco-round``) repairs a few
hundred nets, removes their wires and gives them new guides. Up to now the
route session of ``flow/eco.tcl`` then removed every signal wire and routed
the whole block again, which moved the counter paths and left setup at
-80.3 ps where the repair had reached +16.6 ps. This trial routes only the
nets without wires and keeps every other wire as it was.

Cause
=====

Our detailed router (OpenROAD 26Q2) has no incremental mode. The command help
lists none, and the router's own documentation is not installed with the
tools here. The router reads every regular net with its guides and routes it
from them, whether or not the net has a wire, so a database that still holds
its wires gets every net routed a second time on top of them. Only the wiring
of special nets is taken as fixed.

Method
======

``flow/eco_route.tcl`` holds each signal net that still has its wire:

* a copy of the wire goes in as special wiring, the net is marked special, and
  its own wire and guides are taken off;
* the access points from the earlier route are cleared;
* ``detailed_route`` then sees only the nets without wires as regular nets;
* afterwards the copies are removed, the nets made regular again and their
  wires and guides put back.

Each held net's wire (every segment and via, in order) and its guides are
compared with what they were before the route, and the session stops with
FLW-0103 if any of them differs. It also warns (FLW-0104) for every net with
more than one pin that has no wire after the route.

A held wire on M1 or M2 can cover the only access to a pin of a cell that the
repair added, resized or moved. The router never moves a held wire, so the
short stays. The first run held every wired net and ended with 3 M2 shorts
that the router still had at iteration 19:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 3.
   Viol/Layer          M2
   Short                3

Nets with an M1 or M2 shape, or a via to M2, over a pin of such a cell are
therefore routed again with the repaired nets (205 nets on this database).

Three other problems came up on the way:

* With the guides left on the held nets, the router stopped at guide
  processing (``[ERROR DRT-0218] Guide is not connected to design for net
  _022838_``).
* With the old access points left in the database, the router crashed after
  the last iteration while storing the new ones (``Signal 11`` in
  ``odb::dbITerm::setAccessPoint``, called from
  ``drt::io::Writer::updateDbAccessPoints``), so nothing was written.
* With the held nets' own wires left on, the route reached 0 markers, but
  every one of the 69,080 held nets came back changed
  (``[ERROR FLW-0103] 69080 held nets changed their wires or guides.``).
  That run did not show whether the wires or the guides differed. The wires
  are now detached for the route and attached again afterwards.

Trial
=====

The input was run14's routed block after the ECO round trial (func, then
shift), with 529 signal nets without wires and 69,285 with wires. The route
ran on 3 threads beside a full flow run on 12. The timing figures are our own
timing on the extracted result, extracted as in the final stage, with setup
at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - repair (own estimate)
     - full route from the guides
     - route of the repaired nets
   * - setup at SS, func (ps)
     - +16.6
     - -80.3, TNS -345
     - -82.2, TNS -389
   * - hold at FF, func (ps)
     - +6.0
     - +8.8
     - +7.8
   * - hold at FF, shift (ps)
     - +10.1
     - +8.6
     - +7.8
   * - pins over the slew limit at SS, func
     - not counted
     - 48
     - 20
   * - nets routed
     - none
     - 69,814
     - 734
   * - router markers at the end
     - none
     - 0
     - 0
   * - route time (elapsed, threads)
     - none
     - 62.8 min, 6
     - 24.5 min, 3

The repair's figures are the last lines of its own ``repair_timing`` reports,
which time the repaired nets on the global-route estimate. The full route is
the ``ECO_STEP=route`` session of the earlier trial on the same database.

The route ended with every held net's wire and guides as before and no net
without a wire:

.. code-block:: text

   [INFO FLW-0101] 69080 routed nets held, 529 nets to route and 205 routed again over changed pins.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0105] 69080 held nets unchanged, 0 nets without wires.
   [INFO FLW-0081] ECO routing left 0 markers.

The router took 16.8 min of the session (6.5 min of it for pin access, which
still covers every cell) and reached 0 markers at its 6th iteration. The
compare check was seen to fail: in the run that left the held wires on, it
stopped the session with FLW-0103. FLW-0104 flagged the unrouted nets in a run
of the script with the route left out.

Setup did not come back. With every untouched wire kept, setup is 1.9 ps worse
than after the full route, so the loss lies on the wires of the repaired nets
themselves and not on the rerouted untouched nets. The worst paths were not
traced. A likely cause is in the repair's own log: with the SPEF read and no
wire estimate made, the resizer times every net that it changes on wire-load
models (``EST-0027``), which count no wire, so its repairs look cheaper than
they are. A placement estimate made ahead of the SPEF, so that changed nets
get one, stopped the next repair with ``[ERROR EST-0104] inconsistent
parasitics state`` (run15's routed block, func session), so the tool does
not mix the two. The route session stays in ``make eco-round``, which keeps the wires
of the untouched nets and is faster, and the round stays out of ``make
signoff``.

Not checked
===========

* Sign-off was not run, and no GDS was written from the result.
* ``make eco-round`` was not run from start to end with the new route
  session. The route session was run by hand on the saved round database.
* The access points of the earlier route are cleared, and which pins got
  new ones from the router was not checked.
