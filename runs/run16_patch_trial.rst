==================================================
 run16: held-wire patches in the hold stage's route
==================================================

run16 failed DRC (3 markers of M3.S.6) and the routing rules (9 Corner_Spacing
markers), all at nets that the hold stage routed again
(``runs/run16_closure.rst``). The stage's route hands the router a copy of
every held wire as special wiring, built by ``wire_shapes`` with
``dbWirePathItr``. That iterator gives segments and vias but no RECT patches:
none of the 22 patches of ``net17504`` and ``net18310`` in run16's final DEF
was in the copy, and two of the markers touch such patches.

The trial made the copy take the patches too: the session wrote a DEF of the
block, read every ``RECT`` entry of the NETS section, and added each patch of
a held net to that net's special wiring. The Tcl binding of
``dbWireDecoder::getRect`` takes output references that Tcl cannot pass, so
the DEF was the way in.

Trial
=====

A scratch clone at ``a41f1e6`` with the changed ``flow/eco_route.tcl``, on a
copy of run16's build, ran the hold stage, the hold route and the final stage
by hand (8 threads), then ``signoff run --only drc``. The final stage's own
report gave the same func timing as run16 (+15.6 ps setup, +5.0 ps hold, no
slew miss).

.. list-table::
   :header-rows: 1

   * - Figure
     - run16
     - trial
   * - patches added to the held wires
     - none
     - 145,005 of 44,086 nets
   * - router markers, first iteration and end
     - 0 throughout
     - 61, then 0
   * - held nets unchanged, nets without wires
     - 68,216, 0
     - 68,216, 0
   * - DRC (sign-off, sampled windows)
     - 3 markers of M3.S.6
     - 2 of M3.S.6 (199.72, 110.76 and 165.05, 112.25) and 1 new of M2.S.6 (206.34, 113.27)

The router saw the patches (61 markers in its first iteration, where run16
had none) and still ended at 0, yet the sign-off deck found markers at two of
the same sites and one new one. So the missing patches are not the whole
cause: the router does not keep corner-to-corner spacing to wires that it
takes as special wiring, or not as the deck measures it. The change was not
kept. The way out is to leave no route to an incremental session: the scan-in
hold buffers go into the ECO's shift session, ahead of the full ECO route.

Not run
=======

The routing rules (about 70 min) and the rest of sign-off were not run on the
trial block.
