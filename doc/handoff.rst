==================
Isar-SBUF hand-off
==================

Isar-SBUF goes to the chip as the hard macro ``isar_sbuf``, routed flat in
ASAP7 with its eleven SRAM macros. ``make views`` writes the views below into
``build/views/`` from the final database (``build/flow/6_final.odb``) and the
final stage's DEF and GDS, and ``make views-check`` reads them back. Each group
of views is redone only when the content of its inputs changes. Ports, registers
and budgets are specified in ``interface.rst`` and ``integration.rst``.

Views
=====

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``isar_sbuf.gds``
     - routed layout, a copy of ``6_final.gds``. The kit's SRAM macros have no
       layout and are empty cells in it.
   * - ``isar_sbuf.def``
     - routed DEF, a copy of ``6_final.def``
   * - ``isar_sbuf.lef``
     - abstract: outline, pins, obstructions
   * - ``isar_sbuf_SS.lib``, ``isar_sbuf_FF.lib``
     - timing models at the slow and fast corner
   * - ``isar_sbuf_SS.spef``, ``isar_sbuf_FF.spef``
     - extracted parasitics of the routed block
   * - ``isar_sbuf.v``
     - scan-inserted netlist as routed, without physical-only cells
   * - ``isar_sbuf_physical.v``
     - the same netlist with every cell and the supply connections
   * - ``isar_sbuf_func.sdc``, ``_mbist``, ``_shift``, ``_capture``
     - flat constraints of the block, one file per mode

The abstract, the models and the netlists list the ports in the order of the
RTL port list, each bus from its most significant bit, with ``VDD`` and ``VSS``
last where they appear. The writers sort pins by name, so ``flow/views.tcl``
puts them back in this order.

Abstract
--------

The abstract comes from ``write_abstract_lef -bloat_occupied_layers``. Every
layer that the slice uses, M1 to M9 and the threshold-voltage implants, is one
obstruction over the whole outline, so the chip routes nothing across the slice
and reaches it only at its pins. The signal pins lie on M4 (west and east
edges) and M5 (south edge) at their positions in the layout. ``VDD`` and ``VSS``
are the M9 straps of the slice's grid, on which the chip's bumps land.

Timing models
-------------

We write each model with ``write_timing_model`` in an OpenROAD session of its
own, with only that corner's Liberty loaded, because with both corners loaded
the fast model takes the slow clock-to-output. The session reads the corner's
SPEF and then ``flow/views_sdc.tcl``, which is ``func.sdc`` without
``set_driving_cell``. The writer counts an input's driving cell into every arc,
and the chip times its own drivers.

* Inputs have setup and hold checks against their clock pin, outputs have
  clock-to-output tables over the output load, and each clock pin carries its
  insertion delay as minimum and maximum clock tree path.
* The model is taken in functional mode. ``test_mode`` and ``scan_en`` are held
  low there, so the scan ports have no arcs, and ``apb_penable`` has none
  because the APB slave does not read it.
* The writer leaves out the SDC's clock uncertainty and timing derates (5% on
  cells and wires, 10% on the SRAM macros, whose views are typical only). A
  model written without them came out identical, so the chip must
  apply its own uncertainty and derates to the slice's arcs.
* Units are ps and fF. The area is the outline, and ``VDD`` and ``VSS`` are
  supply pins at the corner's nominal voltage (0.63 V at SS, 0.77 V at FF).

Parasitics
----------

``extract_parasitics`` uses the kit's ``rcx_patterns.rules``. The kit has one
set of rules, so the SS and FF files hold the same values. We write both so
that every corner reads its own file. A port that nothing reads
(``apb_penable``) has no wire and no entry.

Netlists
--------

We hand over two netlists of the same design:

* ``isar_sbuf.v`` is the netlist for simulation, timing and equivalence. It
  leaves out fill, decap, taps and end caps (LEF classes ``CORE SPACER`` and
  ``CORE WELLTAP``) and has no supply ports.
* ``isar_sbuf_physical.v`` keeps every cell and connects ``VDD`` and ``VSS``
  to each one, for LVS and power analysis.

The chip should connect its instance of the slice by name.

Constraints
-----------

Each flat SDC is written by ``write_sdc`` after the mode's own SDC from
``flow/sdc/`` has been read on the final database with the tree built and the
slow corner's parasitics. The files source nothing, so they can be read on
another machine.

* Port budgets count from the mean clock arrival at the block's registers. They
  appear as ``set_input_delay`` and ``set_output_delay`` with a
  ``-reference_pin`` on the register nearest that mean.
* Clocks are propagated, and the case analysis, derates and exceptions of the
  mode are written out in full.
* Library cells are named as ``*/CELL`` so that the same file serves both
  corners, and the file sets its units to ps and fF.

======== ================================================================
Mode     Set-up
======== ================================================================
func     ``test_mode`` and ``scan_en`` low, clocks at 0.943, 10 and 20 ns
mbist    as func, with the MBIST active register held set
shift    ``test_mode`` high, ``tap_trst_n`` held high, ``clk`` and
         ``apb_pclk`` as one 10 ns pair, ``scan_en`` free
capture  ``test_mode`` high, ``scan_en`` low, reset pins held inactive,
         clocks at speed
======== ================================================================

Checks
------

``make views-check`` fails on any error or warning in these sessions:

* The abstract and both models are read into a fresh session and linked under
  a one-instance top. Their pins must match the netlist's ports in name,
  direction and order.
* The physical netlist is linked against the kit and macro LEFs and must hold
  every component of the DEF.
* The logical netlist is linked against the kit, takes the SPEF, and reads the
  flat SDC of func at SS and FF and of mbist, shift and capture at SS. Each
  session reports the drivers left without parasitics and the worst setup and
  hold slack.

Scan chains
===========

The block has 16 chains, from ``scan_in[k]`` to ``scan_out[k]``. Every flop is
an ``SDFHx1`` except the TAP flops, the reset synchronizers and the two-flop
synchronizers, which are not scanned.

To shift, the tester sets ``test_mode`` and ``scan_en`` high, holds
``tap_trst_n`` high and drives ``clk`` and ``apb_pclk`` from one source at
10 ns. For capture it takes ``scan_en`` low, keeps the reset pins inactive and
pulses the clocks at speed.

* Flops are ordered along the placement, and each chain starts at its end
  nearer its ``scan_in`` pin. The chains differ in length by one flop at most.
* Each chain ends on a flop clocked straight from ``clk``, never on one behind
  the MBIST clock gate, so that the register driving ``scan_out`` sits on the
  register tree like the other port registers.
* The ``apb_pclk`` flops form one run inside one chain, at least eight flops
  away from its ends. That chain passes from ``clk`` to ``apb_pclk`` and back,
  with a lockup latch (``DLLx1``, named ``scan_lockup_<chain>_<n>``) at each
  change, clocked by the clock of the flop before it. Every other chain is on
  ``clk`` alone and has no latch.
* ``SDFHx1`` passes its data on through QN, so every flop inverts. A bit shifted
  in arrives inverted at the odd positions, and one unloaded from position i of
  a chain of n flops leaves ``scan_out`` inverted when n - i is odd. A flush
  through a chain of odd length comes out inverted.

``flow/scan.tcl`` (``make scan``) stitches the chains on the placed database
and writes their description to ``build/flow/scan_chains.txt``. Each chain has
a line ``chain k scan_in[k] scan_out[k] length n``, then one line per flop with
its position (0 next to ``scan_in``), instance, clock, load inversion and unload
inversion, a ``lockup`` line where the clock changes, and ``out_inverted`` for
the flush. Instance names are those of the netlist.

Memory BIST
===========

The controller runs March C- on the selected macros in parallel and compares
every read inside each macro's wrapper. A run is started from the TAP or from
APB with an 11-bit mask, and leaves one fail bit per macro.

======  ==============================  ======================================
Bit     Macro                           Instance
======  ==============================  ======================================
0 to 7  cell bank 0 to 7                ``g_bank[k].u_bank.u_ram``
8       link macro                      ``u_qm.u_link.u_regfile``
9       descriptor macro                ``u_qm.u_descriptor.u_regfile``
10      group table                     ``u_group.u_ram``
======  ==============================  ======================================

From the TAP:

#. Load IR with 0x8 (MBIST_CTRL) and shift 12 bits, bit 0 set and the mask in
   bits 11:1. Update-DR requests the run.
#. Load IR with 0x9 (MBIST_STATUS) and repeat Capture-DR and Shift-DR until
   bit 0 (done) is set. Bits 11:1 are the fail bits.

From APB:

#. Write MBIST_CTRL (0x010) with bit 0 set and the mask in bits 26:16.
#. Read MBIST_STATUS (0x014) until bit 0 (done) is set. Bit 1 is busy and bits
   26:16 are the fail bits.

The fail bits read zero while done is low. A run closes ingress, lets the cells
in progress complete, and discards the queued cells, which MBIST_DISCARDS
counts. A run with bit 10 in the mask leaves the group table zero, so software
must write it again. A start while a run is busy is ignored, and a core reset
stops the run with done low. In the RTL testbench a run took 2,752 core cycles
from the APB write to done.

Status
======

The views were written by ``make views`` from the final database of run13, the
routed block after its ECO stage, and ``make views-check`` read them back in
seven sessions without an error or a warning. In those sessions the netlist
with its SPEF gave setup -56.8 ps in ``func`` at SS, as sign-off did, and hold
+2.8 ps at FF in ``func``. The block is not signed off: the open items, each
with its figure, are in ``signoff/pending``, and the views will change with the
next routed run.
