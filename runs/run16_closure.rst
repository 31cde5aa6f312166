==============================================
 run16: slew on the extracted wires, scan hold
==============================================

run16 is ``make signoff THREADS=12`` from a fresh clone beside the project's
folder, with an empty ``build/``. It started at ``e2d5d3d``.

* The first make ran the whole flow (10:06 to 13:18 UTC) and its sign-off
  until 13:41, when the sign-off had shown DRC, LVS and the electrical checks
  passing and one miss left, hold at FF in ``shift`` (below). That sign-off
  was stopped.
* The clone then moved to ``eef9cda``, which adds the hold stage and removes
  the pending rows that the first sign-off no longer failed. The second make
  redid only the hold stage, the final stage, the views, the own checks and
  sign-off, since no other stage's inputs changed. Its figures are run16's.

Up to the threshold-swap stage the flow repeated run15 exactly (2,267 and 320
hold buffers at the tree, global route +4.8/+10.0 ps, detailed route -45.2 ps
on its extraction), since the same commits of those stages ran with the same
thread count.

What changed against run15
==========================

* ECO (``e2d5d3d``, ``runs/run16_slew_trial.rst``): each mode notes the pins at
  or over 288 ps (90% of the limit) on the extraction, and its slew round
  repairs their nets with a margin from each net's own ratio of estimate to
  extraction. func repaired 166 nets; shift and capture found none.
* Threshold-swap stage: drivers of nets still over the slew limit go one
  flavour faster. run16 had none.
* Hold stage (``eef9cda``, ``make hold``): an HB1xp67 before every scan-in pin
  with less than 2 ps of hold in ``shift``, and a route of only the nets that
  this touches, every other wire held (``flow/eco_route.tcl``).

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - run15
     - run16
   * - ECO: hold buffers func, shift, capture
     - 8, 113, 50
     - 8, 77, 26
   * - after the ECO route: setup, hold in func (own, extracted)
     - -19.6, +4.8 ps
     - -11.0, +5.1 ps
   * - pins over the slew limit at SS after the ECO route (own)
     - 99
     - 0
   * - threshold-swap stage: setup, hold in func (own)
     - +11.0, +2.9 ps (74 cells)
     - +15.6, +5.1 ps (72 cells)
   * - hold in shift at FF before the hold stage (own)
     - +2.9 ps
     - -4.1 ps, 4 endpoints, TNS -7.9 ps
   * - hold stage
     - not run
     - 6 buffers, 25 nets routed, 68,216 wires held, 0 markers
   * - final stage: setup, hold in func (own)
     - +11.0, +2.9 ps
     - +15.6, +5.0 ps
   * - port registers on the routed block, SS late mean (min, max)
     - 410.3 (387.1, 443.0) ps
     - 411.7 (388.9, 441.4) ps
   * - cell area (final stage)
     - 21,933 um2
     - 21,956 um2

The four hold misses in ``shift`` were scan hops from one flop's QN straight
into the next flop's SI, with the capture clock up to 55 ps later than the
launch clock:

.. code-block:: text

   u_qm.u_allocator.pending_q[102] QN -> pending_q[96] SI   -4.1 ps
   u_qm.u_allocator.group_low_q[27] QN -> free_q[97] SI     -2.3 ps
   u_mbist.wait_q[1] QN -> HB4xp67 -> grp_cfg_rdata[1] SI   -1.3 ps
   u_qm.u_allocator.pending_q[86] QN -> free_q[80] SI       -0.3 ps

The threshold-swap stage could make no cell on them slower: three have no
cell between the flops and the fourth has an RVT hold buffer, and the
launching flops are RVT. In run15 hold in ``shift`` ended at +2.9 ps; why
these hops moved in run16 was not traced. The hold stage put a buffer before
these four pins and the two next under 2 ps, and took 7 minutes on 12
threads. Our own extraction of the result (a trial session on
the same database) gave hold +2.9 ps at FF in ``shift`` and left func at
+15.6 ps setup, +5.0 ps hold, with no pin over the slew limit.

Sign-off
========

The verdict of the second make's sign-off:

.. code-block:: text

   SIGNOFF FAIL isar_sbuf (not signed off): 26 passed; failed: routing, drc; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  drc          3 of 4 items passed, 1012 s
           fail rule/M3.S.6: 3 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (199.72, 110.76) in isar_sbuf, (206.34, 112.80) in isar_sbuf, (165.05, 112.25) in isar_sbuf; stock blocks have none
   FAIL  routing      5 of 7 items passed, 4039 s
           fail rules/Corner_Spacing/M3: 8 ... _003322_ and _048556_ at 98.703 117.588 um, _006482_ and _033941_ at 165.051 112.255 um, net16398 and net18310 at 206.343 112.799 um and 5 more
           fail rules/Corner_Spacing/M4: 1 ... net16775 and net18310 at 192.644 110.916 um
   PASS  slack        90 of 90 items passed, 2033 s
   PASS  electrical   25 of 25 items passed, 2026 s
   PASS  clocks       44 of 44 items passed, 3911 s

Everything but the hold stage's wiring passes. Setup is +15.6 ps at SS in
func, mbist and capture (+517.0 ps in shift), hold +2.9 ps at FF in shift and
+5.0 ps in the other modes, and no pin is over the slew limit at any corner.
The port register spread is 30.1 ps at SS, 26.1 ps at TT and 23.5 ps at FF
against 47.15 ps, and the worst clock pin slew 53.4 ps at TT. The static drop
is 1.81% on VDD (12.7 mV at ``clock_split_420008``, 120.5 um, 106.1 um) and
1.51% on VSS (10.6 mV at ``u_qm.u_descriptor.u_regfile``) at 106.10 mW of
workload power, an estimate on the typical-only SRAM views. LVS, equivalence,
the RTL register match, crossings, gate-level simulation and the lock pass.
The own checks passed (scan shift of all 16 chains and its cut case, MBIST of
all eleven macros and its fault case, the reset simulation and its bad case,
SLVT share 372 of 66,280 cells, the floorplan rules and their spoiled case),
and views-check read every view back in 9 sessions, with the SS and FF models
within 5.0 ps of the block in 93 figures each.

The first make's sign-off, on the same block without the hold stage, found
nothing failing under run15's drc, lvs and electrical rows (those checks were
marked failed only for the rows), and one real miss, in slack:

.. code-block:: text

   FAIL  slack        89 of 90 items passed, 1415 s
           fail hold/shift/FF: -0.004084 ns (at least 0), u_qm.u_allocator.pending_q[102]$_SDFFE_PP0P_/QN to u_qm.u_allocator.pending_q[96]$_SDFFE_PP0P_/SI; 4 of 31353 endpoints miss

So each of the two makes leaves one class open. All 12 markers sit where
the hold stage routed: seven on ``net18310``, which runs past the hold buffers
at y 111 to 114 um, two on nets into the buffers, and the three DRC markers at
the same sites. The router ended the stage with 0 markers, so it did not see
these spacings. The stage gives the router every held wire as a copy in
special wiring, made by ``wire_shapes`` in ``flow/eco_route.tcl``, which reads
the wire with ``dbWirePathItr``. A session on the final database compared that
copy with the DEF: none of the 22 RECT patches of ``net17504`` and
``net18310`` is in it. The marker at 199.72, 110.76 um touches the patch of
``net18310`` at 199.692 to 199.710, 110.762 to 110.779 um, and the one at
165.05, 112.25 um the patch of ``_006482_``. A trial that added the patches to
the copy still left two of the three DRC markers and made one new one on M2
(``runs/run16_patch_trial.rst``), so the router does not keep corner spacing
to special wiring as the deck measures it, and the missing patches are not the
whole cause.

The better fix is to leave the route to the ECO: the ECO's shift session
can put the hold buffers before the scan-in pins with a larger margin (the
scan hops have over 500 ps of setup in shift), so that the full route after
it places every wire under the same rules. That needs the ECO and everything
after it again, about 2 h 20 min, and was not started in this session.

Release run
===========

``signoff run signoff/isar_sbuf.toml --release`` ran on the same build beside
the normal sign-off (4 threads) and ended:

.. code-block:: text

   SIGNOFF FAIL isar_sbuf (not signed off): 27 passed; failed: routing, drc; not applicable: frozen, antenna, rebuilt, levels, faults

It failed on the same 3 DRC and 9 routing markers. Release 1.0.1 is this
build, not signed off, with both misses listed in ``signoff/pending``.

Not run or not checked
======================

* The first make's sign-off stopped after slack; its routing, clocks, IR and
  power results were not read.
* The hold stage's route holds wires by copying them into special wiring for
  the router. Patches of held wires are kept in the database, but the router
  did not see them as obstacles.
