==========================================
 run15: shorter clock tree and VT closure
==========================================

run15 is ``make signoff THREADS=12`` from a fresh clone beside the project's
folder, with an empty ``build/``. It started at ``ae3a573`` and the clone was
moved forward twice while it ran. Each move changed only scripts of stages that
had not yet started, and make redid a stage only where the content of its
inputs changed.

* Before the ECO stage began, to ``e3b61e8`` (the ECO's second slew round).
* After the ECO stage, to ``e028759``: the threshold-swap stage (``make vt``)
  was added between the ECO and the final stage. The first make stopped at the
  final stage, which now reads the stage's output. The second make ran the
  stage without the scan flops, and its sign-off was stopped after 13 minutes,
  when a trial on the same ECO block showed that swapping the scan flops too
  met setup. The third make, at ``e028759``, redid the stage, the final stage,
  the views, the own checks and sign-off. Its figures are the ones below.

The flow ran beside trials on 3 to 6 threads, which slowed detailed routing
(62 min against 42 min in run14).

What changed against run14
==========================

* Clock tree (``runs/run15_tree_trial.rst``): taps moved to the middle of their
  leaves, a BUFx16f at the clk pin, LVT tree buffers.
* ECO: the slew misses on the global-route estimate are split halfway after each
  mode's repair.
* Threshold-swap stage on the routed block (``runs/run15_vt_trial.rst``):
  gates, buffers and scan flops on paths within 5 ps of a setup miss go one
  flavour faster; a swap that leaves hold under 2 ps is taken back, and a cell
  with setup to spare goes slower where hold is short. No wire changes.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - run14
     - run15
   * - port registers after the tree, SS late mean (min, max)
     - 560.1 (540.8, 577.9) ps
     - 375.5 (363.5, 397.2) ps
   * - hold buffers: tree-stage func, shift, global route
     - see run14's logs
     - 2,267, 320, 23
   * - global route: setup, hold
     - +5.2, +9.7 ps
     - +4.8, +10.0 ps
   * - detailed route: markers, setup on the extracted block
     - 0, -31.6 ps
     - 0, -45.2 ps
   * - ECO: hold buffers func, shift, capture
     - see run14's logs
     - 8, 113, 50
   * - after the ECO route: setup, hold (own, extracted)
     - -22.3, +4.5 ps
     - -19.6, +4.8 ps
   * - threshold-swap stage: setup, hold (own)
     - not run
     - +11.0, +2.9 ps (74 cells changed)
   * - port registers on the routed block, SS late mean (min, max)
     - 618.0 (575.9, 660.0) ps
     - 410.3 (387.1, 443.0) ps

The worst setup path after the ECO route ran from ``g_bank[0].u_bank.slot[1]``
to ``g_egress[3].u_egress.data_q[32]``: an AOI21x1 drove 20.8 fF into the
register (247 ps of slew, 70 ps of setup time), with the capture register
clocked 67 ps before the launch register. The threshold-swap stage without the
scan flops made 51 cells faster and left it at -20.0 ps, since every gate on
it was SL already; with the scan flops the two registers' own delays came down.

Sign-off
========

The verdict of the third make's sign-off:

.. code-block:: text

   SIGNOFF FAIL isar_sbuf (not signed off): 22 passed; failed: routing, drc, lvs, slack, clocks; open: electrical
   FAIL  slack        90 of 91 items passed
           fail pending/*: nothing fails under the pending row isar_sbuf:slack: remove the row
   FAIL  clocks       44 of 45 items passed
           fail pending/*: nothing fails under the pending row isar_sbuf:clocks: remove the row
   FAIL  lvs          6 of 7 items passed
           fail gds/wires: 14 wires, vias or pins of the database are missing from the GDS
   FAIL  drc          2 of 9 items passed
           fail rule/M3.S.6: 2830 of 'Min. corner-to-corner spacing between two M3 : 20nm'
   FAIL  routing      5 of 24 items passed
           fail rules/Corner_Spacing/M3: 8646
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

Setup and hold are met in every mode and corner (sign-off: setup +11.0 ps at
SS in func, mbist and capture, hold +2.9 ps at FF), and the port register
spread passes at every corner (31.1 ps at SS, 26.9 ps at TT, 24.3 ps at FF
against 47.15 ps). slack and clocks failed only on their run14 rows in
``signoff/pending``. The static drop passes (VDD 1.80%, VSS 1.51%) at 106.10 mW
of workload power (an estimate on the typical-only SRAM views). The own checks
passed (scan shift of all 16 chains and its cut case, MBIST of all eleven
macros and its fault case, the reset simulation and its bad case, SLVT share
323 of 66,095 cells, the floorplan rules and their spoiled case), and
views-check read every view back in 9 sessions. The views step itself failed
on a race of the two lanes over one stamp file (``mv: cannot stat
build/flow/final.stamp.new``), fixed in ``c1c7a1b``; views-check built the
views as its prerequisites.

DRC, LVS and routing fail on wires that the threshold-swap stage changed. Its
func session extracted parasitics and then wrote the database, and extraction
drops the wires' patches: the final block's DEF holds 436,802 lines of wiring
against 2,030,410 in the ECO block. The stage now starts every session from the
ECO block, takes the flavours of the session before from a file, and writes
the database only from the shift session, which reads the SPEF and does not
extract (``69d0973``). Rerun on run15's ECO block, its final DEF's wiring equals
the ECO block's byte for byte, with the same timing, and the sign-off command
on that final block gave:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 251 s
   PASS  drc          3 of 3 items passed, 685 s
   SIGNOFF PARTIAL isar_sbuf (not signed off): 2 passed; not run: ...

The routing rules and the rest of sign-off were not run on that block.

Slew
====

Our own final report counts 99 pins over the 320 ps limit at SS, against 69 in
run14. The ECO's second slew round found 2 nets in func and none in shift or
capture on the global-route estimate, so the misses appear only once the block
is routed again. A session on run14's final database found the placement
estimate about 23% below the extracted wire capacitance (1,843 sampled nets,
sum of extracted over sum of estimated 1.23, median 1.14), and detailed
routing cost 37 ps of setup from global route in run14 and 50 ps in run15. The
estimates before routing are too light, and calibrating them to the
extraction is the next step for slew and setup alike.

Release run
===========

``signoff run signoff/isar_sbuf.toml --release`` ran on the same build beside
the normal sign-off (6 threads) and ended:

.. code-block:: text

   SIGNOFF FAIL isar_sbuf (not signed off): 23 passed; failed: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars allow nothing open, so the slew row fails here too. Release
1.0 is this build: it is not signed off, and its GDS, DEF and SPEF carry the
wiring that extraction changed, so they must not go into a chip layout. A
rebuild at a commit with the fixed threshold-swap stage replaces them.

Not run or not checked
======================

* A full ``make signoff`` with the fixed threshold-swap stage; the fixed stage
  was checked on run15's ECO block for wiring, timing, DRC and LVS only.
* The ECO round trial (``make eco-round``) extracts in its repair sessions and
  then writes the database whose untouched wires the incremental route holds,
  so those wires had lost their patches too; that trial's figures
  (``runs/run14_incremental_route_trial.rst``) rest on such wires.
* The slew misses were not traced net by net.
