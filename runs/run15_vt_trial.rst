========================================================
 run15: threshold-swap stage trial on run14's ECO block
========================================================

Each ECO so far routed the whole block again from the guides, and that moved
the critical paths: run14's ECO repaired setup to +18.3 ps on the extracted
wires of the untouched nets, and the block came out at -22.3 ps once routed
again. A further repair round on the routed block ended at -80.3 ps for the
same reason (``run14_eco_round_trial.rst``). The kit's R, L and SL flavours of
a cell share footprint and pins, so a change of flavour needs no new wire. The
new stage ``make vt`` (``flow/eco_vt.tcl``) mends the last misses that way,
between the ECO and the final stage, one session per mode (func, mbist,
capture, shift), with one extraction for all four.

* Setup: the gates and buffers on every path with less than 5 ps of slack at
  SS go one flavour faster, worst path first, for up to six rounds. Clock-tree
  cells (any cell that drives a net of type CLOCK) and registers keep their
  flavour.
* Hold: a swap of this stage on a path with less than 2 ps of hold slack is
  taken back. On such a path, one cell a round goes one flavour slower, the one
  with the most setup slack above 40 ps (in shift, the func slack recorded by
  the func session).
* The stage fails if a net has lost its wires.

First versions
==============

* ``repair_timing -setup -sequence vt_swap`` crashed (signal 11 in
  ``grt::GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``) without an
  incremental global route started. With one started it took setup from -22.3
  to +5.1 ps with 12 swaps, but also swapped pins on 2 instances and upsized
  one cell, and 42 to 45 nets lost their wires. A plain ``swapMaster`` from
  Tcl kept every wire, so the stage swaps cells itself.
* The first own version took its cells from every pin of the path, which runs
  back through the clock tree: it changed 43 leaf and balancing buffers and 71
  registers, and setup fell to -1,401 ps. Clock-tree cells and registers are
  now left out.

Trial
=====

The four sessions ran on run14's ``6_eco.odb`` (the routed block before the
final stage), 3 and 4 threads. Figures are the stage's own timing on its
extraction, which equalled sign-off's setup figure on run14.

.. list-table::
   :header-rows: 1

   * - Figure
     - run14's ECO block
     - after the stage
   * - setup at SS, func (mbist and capture equal)
     - -22.3 ps, TNS -93.1 ps
     - -9.8 ps, TNS -13.6 ps
   * - hold, func
     - +4.5 ps
     - +4.5 ps
   * - hold, shift
     - -7.8 ps
     - -0.2 ps
   * - cells changed: faster (func), slower (shift)
     -
     - 96, 3
   * - nets without wires
     - 0
     - 0

What remains on run14's block is out of reach of the stage. The worst setup
path, ``g_egress[3].u_egress.ev_cell_out`` into
``u_control.u_counters.count_q[3][191]``, has only SL cells left and its
capture register is clocked 114 ps before its launch register. The worst
shift hold path is a chain hop from ``g_bank[2].u_bank.wdata_q[75]`` straight
into the SI pin of ``g_bank[0].u_bank.wdata_in[343]``, with no cell between
them. Both rest on run14's clock tree, which run15 replaces. The hold loop
then ran four rounds; it now runs eight, to a 2 ps margin.

Scan flops
==========

On run15's ECO block the stage as above made 51 cells faster and setup stayed
at -20.0 ps: the worst path, ``g_bank[0].u_bank.slot[1]`` into
``g_egress[3].u_egress.data_q[32]``, had only SL gates left. The scan flops
(SDFHx1) may now change flavour as well. A faster flop shortens the chain hops
in shift, so the stage keeps the flavours that it started from in a file, and
the hold loop of every mode takes back any swap of the stage on a path with
less than 2 ps of hold, whichever mode made it. A trial of the four sessions on
run15's ``6_eco.odb`` (3 threads) gave the figures below, and run15's own
stage, run from the same database, gave the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - run15's ECO block
     - without the flops
     - with the flops
   * - setup at SS, func, mbist and capture
     - -19.6 ps, TNS -114.1 ps
     - -20.0 ps, TNS -43.1 ps
     - +11.0 ps
   * - hold, every mode
     - +4.8 ps
     - +4.8 ps
     - +2.9 ps
   * - cells changed
     -
     - 51
     - 74 (one swap taken back)
