==================
Isar-SBUF hand-off
==================

Isar-SBUF goes to the chip as the hard macro ``isar_sbuf``, routed flat in
ASAP7 with its eleven SRAM macros. The chip takes from the slice the routed
GDS, the scan-inserted netlist, the abstract and timing models with their pin
order, and the descriptions of the scan chains and the memory BIST below.
``make views`` writes the views into ``build/views/`` from the final database
(``build/flow/6_final.odb``) and the final stage's DEF and GDS, and
``make views-check`` reads them back. Each group of views is redone only when
the content of its inputs changes. Ports and registers are specified in the
Isar-SBUF interface notes, and clocks, power, bumps and the keep-out in the
Isar-SBUF integration notes.

Every figure here names the run that measured it. run26 is release 1.2, built
from the RTL by ``make signoff`` from an empty ``build/`` (``runs/run26_release.rst``),
and its figures are the block's. A figure that run26 did not measure again
keeps the earlier run that did, run18 for most, and describes release
1.0.3's block, whose ports, pins, pin order, outline and floorplan release
1.2 keeps.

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
   * - ``isar_sbuf_MODEL_CORNER_max.lib``, ``_min.lib``
     - timing models, a pair for each of the models ``func``, ``shift`` and
       ``capture`` at SS and FF, with the latest and the earliest arcs
   * - ``isar_sbuf_SS.spef``, ``isar_sbuf_FF.spef``
     - extracted parasitics of the routed block
   * - ``isar_sbuf.v``
     - scan-inserted netlist as routed, without physical-only cells
   * - ``isar_sbuf_physical.v``
     - the same netlist with every cell and the supply connections
   * - ``isar_sbuf_func.sdc``, ``_mbist``, ``_shift``, ``_capture``
     - flat constraints of the block, one file per mode
   * - ``scan_chains.txt`` (in ``build/flow/``)
     - the order of every scan chain, written by ``make scan``

Pin order
=========

The abstract, the models and the netlists list the ports in the order of the
RTL port list, each bus from its most significant bit, with ``VDD`` and ``VSS``
last where they appear. The writers sort pins by name, so ``flow/views.tcl``
puts them back in this order. The table below is generated from the final
database by ``scripts/pin_table.tcl``.

.. include:: pin_table.rst

Abstract
--------

The abstract comes from ``write_abstract_lef -bloat_occupied_layers``. Every
layer that the slice uses, M1 to M9 and the threshold-voltage implants, is one
obstruction over the whole outline, so the chip routes nothing across the slice
and reaches it only at its pins. The signal pins lie on M4 (west and east
edges) and M5 (south edge) at their positions in the layout. ``VDD`` and ``VSS``
are the M9 straps of the slice's grid, on which the chip's bumps land.

The layout leaves the monitor keep-out in the north-west corner free on M1 to
M7, and the abstract leaves it free as well. After the writer,
``flow/views.tcl`` replaces the outline obstruction on each of those layers by
two rectangles, the outline less the keep-out. It takes the keep-out from the
obstructions that the floorplan placed in the final database rather than from
figures of its own. We chose to cut the writer's output rather than write the abstract
without bloat, because the unbloated abstract lists the routed shapes and
leaves the gaps between them open to the chip's router. The cut stops the
session if a keep-out layer holds anything but the one outline rectangle, so a
change in the writer cannot pass unseen. M8 and M9, where the grid crosses the
keep-out, and the implants stay obstructed over the whole outline.

Timing models
-------------

The chip times the slice with Liberty models, a pair for each corner and for
each group of modes whose boundary arcs differ. The ``_max`` file of a pair
holds the latest arcs and the ``_min`` file the earliest, and OpenSTA takes
the first for setup and the second for hold when the chip reads them with
``read_liberty -max`` and ``read_liberty -min`` (integration notes, Timing
models). Three models cover the four modes:

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Model
     - Modes
     - Conditions
   * - ``func``
     - func, mbist
     - ``test_mode`` and ``scan_en`` low. The MBIST active register only
       selects the BIST bus behind the macro wrappers and changes no path to
       or from a port, so the mbist model would equal func's. The model check
       times mbist on the block against the func model.
   * - ``shift``
     - shift
     - ``test_mode`` high, ``scan_en`` free, ``clk`` and ``apb_pclk`` as one
       pair, ``tap_trst_n`` held high, ``rst_n`` and ``apb_presetn`` free
       as sign-off times them
   * - ``capture``
     - capture
     - ``test_mode`` high, ``scan_en`` low, all three reset pins held high

Each model is written by ``flow/timing_model.tcl`` in an OpenROAD session of
its own for one mode and one corner, from the views' netlist and SPEF.
``write_timing_model`` writes scalar checks, a single clock-to-output table
over the load and functional arcs alone, so no table of the models comes from
it. Its functional model is still written, into ``build/views/check/writer/``,
as the failing case of the model check. The session reads the mode's SDC
through ``flow/views_model_sdc.tcl``, which leaves out the input drivers,
output loads, clock uncertainty and derates, and sets every port budget to
zero from the ideal edge of its clock without a reference pin. The script then
times the block at every point of a grid and reads each figure from the
timer:

* The transition at the clock pins and at every other input takes the kit's
  points from 5 to 320 ps, and the load on every output goes from 1.44 to
  46.08 fF in seven points. The model's tables use the same indexes.
* An input's requirement is the capturing edge's time less the slack at the
  pin for setup and recovery, and the negative slack less that time for hold
  and removal, for each data edge. Each check is a two-dimensional table over
  the clock pin's and the data pin's transition. A port that reaches more
  than one capturing clock or edge on a side is searched path by path at every
  point. Only ``scan_en`` in shift does, with ``clk`` and ``apb_pclk`` flops.
* An output's latest arrival (``_max``) or earliest arrival (``_min``) from
  its launching edge, and its transition, form ``rising_edge`` or
  ``falling_edge`` tables over the clock pin's transition and the load.
* Each clock pin carries the least and greatest latency to any of its sinks,
  for each edge at the pin, as minimum and maximum clock tree paths over its
  transition. Both files carry them, and both carry every check, because
  OpenSTA takes the clock tree paths from the ``_max`` library.
* An input's capacitance is the whole net's in ``_max``, and in ``_min`` the
  loads' pins with 80% of the wire. A long port wire shields part of its
  capacitance from the chip's driver, so the whole net would slow that driver
  too much for hold. ``apb_pwrite`` has the longest, with 17.7 fF of wire, and
  a ``BUFx2`` driving it came out 7.3 ps later on the whole net than on the
  real one, and 65.9 ps earlier on the pins alone.
* An output has no capacitance of its own, since its tables already count the
  slice's wire to the pin. Its maximum capacitance is the grid's largest load,
  46.08 fF, or less where its slowest edge would pass 320 ps first. That is
  44.51 fF at SS for the twelve ``scan_out`` pins whose port buffer is an RVT
  ``BUFx2``, where the other outputs have LVT or SLVT ones. Every input has a maximum transition of 320 ps.
* Units are ps and fF. The area is the outline, and ``VDD`` and ``VSS`` are
  supply pins at the corner's nominal voltage (0.63 V at SS, 0.77 V at FF).

* In shift, test mode takes ``rst_n`` and ``apb_presetn`` through the reset
  bypass to the flops' asynchronous pins and on to 752 and 34 outputs. Each
  such pair is a combinational arc over the input's transition and the
  output's load, from nominal delays like the clock-to-output arcs. Queries
  by input and output edge give its sense, and where either input edge can
  cause an output edge the arc is non-unate with the worse figure in its
  table. The clock-to-output arcs of those outputs are taken with the
  combinational paths set false, so that each arc holds its own paths. The
  same two pins also carry their recovery and removal checks.

The script stops if a path from an input ends anywhere but at a check or an
output, or if an output is still reached from an input once the
combinational arcs are set apart.
``apb_penable`` has no arcs in any model, because the APB slave does not read
it.

The models leave out the block's clock uncertainty, which the chip sets on
its own clocks. The derates are split:

* The checks are taken with the block's derates (5% on cells and wires, 10%
  on the SRAM macros), late data against an early clock for setup and the
  reverse for hold. A check arc holds the slice's own data path and clock
  tree, and the timer never derates a check, so a nominal check would stay
  optimistic under the chip's OCV. On models with nominal checks the chip's
  5% OCV read ``in_data[247]``'s hold 37.3 ps optimistic at SS and
  ``scan_en``'s setup 56.3 ps optimistic in shift (design review, T1).
* Clock-to-output arcs and clock tree paths are nominal. The chip derates the
  model's delay arcs as it derates its own cells, and it must derate clock and
  data alike. With derates on clocks only, an output arc counts the slice's
  tree as data and its hold came out 12 ps optimistic.

Every input also carries a maximum transition: 320 ps, less the slowing that
its port wire adds before the first load inside the slice. Most inputs take
319.4 to 319.8 ps, ``apb_presetn`` 303.6 ps and ``apb_pwrite``, whose port
wire holds 17.7 fF, 280.2 ps (release 1.0.3, SS).

Parasitics
----------

``extract_parasitics`` uses the kit's ``rcx_patterns.rules``, with the per-cut
via resistances that the flow and sign-off apply before they extract
(``set_via_resistance`` in ``flow/config.tcl``). The kit has one set of rules,
so the SS and FF files hold the same values. We write both so that every
corner reads its own file. A port that nothing reads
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

``make views-check`` reads the views back and fails on any error or warning
in its sessions:

* Abstract (one session). The abstract and the func models are read into a
  fresh session and linked under a one-instance top. The pins of the abstract
  and of every model must match the netlist's ports in name, direction and
  order. The session then reads the keep-out from the final database. On
  every routing layer that the abstract obstructs, the obstructions must
  cover the outline outside the keep-out, and on M1 to M7 they and the pins
  must leave the keep-out free. run13's abstract, written before the cut,
  fails this check (design review W7), and run18's abstract passes.
* Physical netlist (one session). It is linked against the kit and macro LEFs
  and must hold every component of the DEF.
* Logical netlist (five sessions). It is linked against the kit, takes the
  SPEF, and reads the flat SDC of func at SS and FF and of mbist, shift and
  capture at SS. Each session reports the drivers left without parasitics and
  the worst setup and hold slack.
* Models against the block (``flow/model_check.tcl``, one check for each
  mode and corner). The slice is timed as the chip sees it, with its ports as
  the chip's pins, once as the routed netlist with its SPEF and the mode's
  constraints as the models were written, and once as one instance of the
  model pair that serves the mode, under the clocks, case analysis and zero
  port budgets that the first session writes out for it. Both are timed at
  nine points, ideal edges of 5, 120 and 320 ps at the clock pins against 5,
  120 and 320 ps at every other input with 1.44, 17.28 and 46.08 fF on every
  output, and at two more with a ``BUFx2`` or a ``BUFx6f`` driving every input,
  a ``BUFx12f`` every clock pin and 10 fF on every output. The check compares
  every input's setup and hold requirement for each data edge and capturing
  clock, every output's earliest and latest clock-to-output for each edge,
  and each clock pin's least and greatest latency. A figure may be optimistic
  by 5 ps and pessimistic by 20 ps at most, and one that exists on one side
  only fails. Every figure beyond 5 ps either way is listed in
  ``build/views/check/model/MODE_CORNER_compare.txt``.
* Writer's models (the failing case). The functional models of
  ``write_timing_model``, which release 1.1 handed over, take the model's
  place in func and shift at both corners against the block's figures of the
  checks above. Each comparison must fail, on ``out_err[7]``'s earliest arcs
  in func and on ``scan_in`` and ``scan_en`` in shift.

Scan chains
===========

The block has 16 chains, chain k from ``scan_in[k]`` to ``scan_out[k]``. Every
flop is an ``SDFHx1`` except the TAP flops, the reset synchronizers and the
two-flop synchronizers, which are not scanned.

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

Chains of run26
---------------

The table is taken from run26's ``scan_chains.txt``. The scan shift
simulation of the own checks shifts a pattern through every chain of run26's
``6_final.v`` from ``scan_in[k]`` to ``scan_out[k]``, through the buffers that
the repairs put between the SI pins and the two latches. Positions count from
0 next to ``scan_in``, and a latch sits between the position given and the
next. In all, 9,997 flops and 2 latches, with the ``apb_pclk`` run of 83 flops
in chain 1. The ECO of run26 put a hold buffer in front of the 122 SI pins
that had less than 15 ps of hold in ``shift`` after its hold repair, and its
hold stage added none. The buffers change no order.

.. list-table::
   :header-rows: 1
   :widths: 15 6 26 26 11 10 6

   * - Ports
     - Flops
     - First flop
     - Last flop
     - Clocks
     - Lockup latches
     - Flush
   * - ``scan_in[0]``, ``scan_out[0]``
     - 624
     - ``g_bank[0].u_bank.wdata_in[918]$_DFFE_PP_``
     - ``g_ingress[0].u_ingress.beat_q[5]$_DFFE_PP_``
     - ``clk``
     - none
     - true
   * - ``scan_in[1]``, ``scan_out[1]``
     - 625
     - ``g_bank[0].u_bank.wdata_in[435]$_DFFE_PP_``
     - ``g_bank[0].u_bank.wdata_in[662]$_DFFE_PP_``
     - ``clk``, ``apb_pclk`` (8 to 90), ``clk``
     - ``scan_lockup_1_0`` (``clk``) after 7, ``scan_lockup_1_1`` (``apb_pclk``) after 90
     - inverted
   * - ``scan_in[2]``, ``scan_out[2]``
     - 625
     - ``g_bank[0].u_bank.wdata_in[691]$_DFFE_PP_``
     - ``u_control.u_counters.count_q[1][54]$_SDFFCE_PN0P_``
     - ``clk``
     - none
     - inverted
   * - ``scan_in[3]``, ``scan_out[3]``
     - 625
     - ``g_bank[3].u_bank.wdata_q[21]$_DFF_P_``
     - ``g_bank[0].u_bank.wdata_in[256]$_DFFE_PP_``
     - ``clk``
     - none
     - inverted
   * - ``scan_in[4]``, ``scan_out[4]``
     - 625
     - ``g_bank[0].u_bank.wdata_in[261]$_DFFE_PP_``
     - ``u_control.u_counters.wrap_q[2][6]$_SDFFCE_PN0P_``
     - ``clk``
     - none
     - inverted
   * - ``scan_in[5]``, ``scan_out[5]``
     - 624
     - ``u_control.u_counters.count_q[2][173]$_SDFFCE_PN0P_``
     - ``u_control.u_counters.count_q[2][46]$_SDFFCE_PN0P_``
     - ``clk``
     - none
     - true
   * - ``scan_in[6]``, ``scan_out[6]``
     - 625
     - ``u_qm.list_length[13]$_DFFE_PP_``
     - ``u_control.u_counters.count_q[2][47]$_SDFFCE_PN0P_``
     - ``clk``
     - none
     - inverted
   * - ``scan_in[7]``, ``scan_out[7]``
     - 625
     - ``u_control.counter_data[16]$_SDFF_PN0_``
     - ``u_qm.list_length[24]$_DFFE_PP_``
     - ``clk``
     - none
     - inverted
   * - ``scan_in[8]``, ``scan_out[8]``
     - 625
     - ``bank_rdata[413]$_DFFE_PP_``
     - ``bank_rdata[398]$_DFFE_PP_``
     - ``clk``
     - none
     - inverted
   * - ``scan_in[9]``, ``scan_out[9]``
     - 625
     - ``u_qm.error_flag_q[86]$_DFFE_PP_``
     - ``bank_rdata[411]$_DFFE_PP_``
     - ``clk``
     - none
     - inverted
   * - ``scan_in[10]``, ``scan_out[10]``
     - 624
     - ``u_qm.drop_addr_q[2][0]$_DFFE_PP_``
     - ``u_qm.error_flag_q[168]$_DFFE_PP_``
     - ``clk``
     - none
     - true
   * - ``scan_in[11]``, ``scan_out[11]``
     - 625
     - ``eg_desc[147]$_DFFE_PP_``
     - ``u_qm.u_allocator.free_q[210]$_SDFF_PP1_``
     - ``clk``
     - none
     - inverted
   * - ``scan_in[12]``, ``scan_out[12]``
     - 625
     - ``g_egress[3].u_egress.data_q[40]$_SDFF_PN0_``
     - ``g_egress[5].u_egress.desc_q[22]$_SDFFE_PN0P_``
     - ``clk``
     - none
     - inverted
   * - ``scan_in[13]``, ``scan_out[13]``
     - 625
     - ``g_egress[3].u_egress.data_q[39]$_SDFF_PN0_``
     - ``bank_rdata[383]$_DFFE_PP_``
     - ``clk``
     - none
     - inverted
   * - ``scan_in[14]``, ``scan_out[14]``
     - 625
     - ``u_control.resp_data[27]$_DFFE_PP_``
     - ``bank_rdata[126]$_DFFE_PP_``
     - ``clk``
     - none
     - inverted
   * - ``scan_in[15]``, ``scan_out[15]``
     - 625
     - ``g_egress[0].u_egress.data_q[6]$_SDFF_PN0_``
     - ``u_control.resp_data[29]$_DFFE_PP_``
     - ``clk``
     - none
     - inverted

``flow/scan.tcl`` (``make scan``) stitches the chains on the placed database
and writes ``scan_chains.txt``. Each chain has a line
``chain k scan_in[k] scan_out[k] length n``, then one line per flop with its
position, instance, clock, load inversion and unload inversion, a ``lockup``
line where the clock changes, and ``out_inverted`` for the flush. Instance
names are those of the netlist.

Scan test
---------

The tester holds the pins as below for the whole scan test. With
``test_mode`` high ``rst_n`` and ``apb_presetn`` drive their domains' reset
nets directly, past the synchronizers, and ``tap_trst_n`` resets the TAP flops
directly in every mode, so all three are held inactive. A reset pin that moved
in capture would act as a data path.

==============================  ==============================================
Pin                             Shift, capture
==============================  ==============================================
``test_mode``                   high throughout
``scan_en``                     high to shift, low to capture
``clk``, ``apb_pclk``           one tester clock at 10 ns to shift; at speed
                                (0.943 and 10 ns) to capture
``rst_n``, ``apb_presetn``      held high (inactive)
``tap_trst_n``                  held high (inactive)
``tap_tck``, ``tap_tms``        ``tap_tck`` held low, ``tap_tms`` high; the
                                TAP is not scanned
==============================  ==============================================

``make scan-sim`` shifted random bits through all 16 chains of run26's netlist
at 10 ns with the pins held so, and measured each length and inversion as in
the table (``SCAN SHIFT PASS``). ``make scan-sim-broken`` cuts chain 3 in the
netlist, and the same simulation failed on that chain alone. Both are
zero-delay simulations. Capture was not simulated on the netlist, and its
timing rests on the ``capture`` mode of sign-off.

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

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 58

   * - Access
     - Register
     - Length
     - Fields
   * - TAP IR 0x8
     - MBIST_CTRL
     - 12 bits
     - bit 0 start, bits 11:1 mask (all ones after ``tap_trst_n``).
       Update-DR with bit 0 set requests a run with the shifted mask.
   * - TAP IR 0x9
     - MBIST_STATUS
     - 12 bits
     - bit 0 done, bits 11:1 fail per macro, taken in Capture-DR
   * - APB 0x010
     - MBIST_CTRL
     - 32 bits
     - bit 0 start (write 1, reads 0), bits 26:16 mask
   * - APB 0x014
     - MBIST_STATUS
     - 32 bits
     - bit 0 done, bit 1 busy, bits 26:16 fail per macro
   * - APB 0x020
     - MBIST_DISCARDS
     - 32 bits
     - queued cells discarded by MBIST starts

The fail bits read zero while done is low. The TAP's instruction register is 4
bits long and captures 0001.

Starting a run
--------------

Both ways run with ``test_mode`` and ``scan_en`` low and the clocks at their
functional periods. From the TAP, with ``tap_trst_n`` high and the TAP in
Run-Test/Idle:

#. Shift IR 0x8, then shift the 12-bit DR 0xFFF (start and all eleven macros).
   Update-DR requests the run.
#. Stay in Run-Test/Idle for the run, then shift IR 0x9 and a 12-bit DR. Repeat
   Capture-DR and Shift-DR until bit 0 is set.

From APB:

#. Write 0x07FF_0001 to MBIST_CTRL (0x010).
#. Read MBIST_STATUS (0x014) until bit 0 is set.

A start from the TAP in the eight ``tap_tck`` cycles after ``rst_n`` is
released, or while the previous request is still crossing, is dropped, and
done keeps its value. A start while a run is busy is ignored. An APB or TAP
reset does not stop a run, and a core reset stops it with done low.

Cycles
------

The controller takes 2,634 core cycles from the start pulse to done. Busy
rises in the next cycle, 64 cycles drain the cells in flight, 2,560 March C-
operations follow, and the read compare ends in an 8-cycle tail
(``rtl/mbist_controller.sv``). That is 2.48 us at 0.943 ns, about 124
``tap_tck`` cycles at 20 ns. The crossing from the TAP or APB adds about two
cycles of the requesting clock and a few core cycles before the start pulse.

.. list-table::
   :header-rows: 1
   :widths: 46 20 34

   * - Measure
     - Core cycles
     - Source
   * - start pulse to done
     - 2,634
     - RTL, derived
   * - APB start write to the status read that saw done
     - 2,752
     - bench ``tap_mbist`` (run26 sign-off)
   * - limit
     - 5,000
     - specification

Reading the result
------------------

A macro passes when its fail bit is 0 with done set. Through the TAP, a run
over all eleven macros shifts out 0x001 from MBIST_STATUS when every macro
passes, and 0x801 when the group table alone fails (bit 11, macro 10). Through
APB the same results read 0x0000_0001 and 0x0400_0001.

``make mbist-sim`` and ``make mbist-sim-fault`` start a run from the TAP on the
routed netlist and read MBIST_STATUS through the TAP, with the core clock at
1 ns and no cell delays. The fault case replaces the group table model with
``tests/cases/fakeram7_256x32_stuck.v``, whose read data bit 8 is stuck at 1,
and expects macro 10 alone to fail. Both passed on run26's netlist. The
simulations print the status and not the cycle count:

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Check
     - run26
     - Expected fail bits
   * - ``mbist-sim``
     - done 1, fail 000, macros 0 to 10 pass
     - 000
   * - ``mbist-sim-fault``
     - done 1, fail 400, macro 10 FAIL, macros 0 to 9 pass
     - 400

The bench case ``mbist_faults`` puts a stuck bit in each of the eleven macros
in turn on the RTL. On the netlist only the group table fault is run.

What a run leaves
-----------------

* Done and the fail bits hold until the next start or a core reset.
* Ingress closes at cell boundaries, cells in progress complete, and the queued
  cells are discarded and counted in MBIST_DISCARDS. When the run ends the
  buffer is empty, all 256 cells are free, and the ports are ready again at
  their phases.
* A run with bit 10 in its mask leaves every group table word zero (the last
  write pass is w0). Software must rewrite all 256 words (GROUP, 0x400 to
  0x7FC) before multicast traffic, because until then every multicast cell is
  dropped for a zero bitmap. A macro outside the mask keeps its contents.
* The mask stays as written, in MBIST_CTRL until a core reset and in the
  TAP's register until ``tap_trst_n``.

Known weaknesses
================

The design review lists each open weakness with its case and the run or report
that shows it (Isar-SBUF design review, Open weaknesses):

======  ====================================================================
Row     Weakness
======  ====================================================================
W1      Fixed: freed multicast-queue entries are offered in place order
        (interface notes, Drops).
W2      The queue manager pipeline model is cut down.
W3      The SS and FF parasitics are the same.
W4      One RTL compare point rests on random cycles, and the comparison is
        taken in functional mode only.
W5      ``apb_penable`` is not read and has no wire in the layout.
W6      Fixed: CI took 45 minutes against an aim of 20; now 11.
W7      Fixed: the abstract obstructed the monitor keep-out; it now
        leaves it open on M1 to M7, and views-check holds it so.
W8      The workload power may count the macros twice.
W9      Only the group table fault is run on the netlist.
W10     The netlist simulations carry no delays.
W11     The bump model is an assumption.
W12     Fixed: the routing and DRC items open at run16 pass in run18.
W13     Fixed: each mode and corner has a pair of models, with the
        earliest and the latest arcs (Timing models).
W14     The port register spread of ``clk`` was over its limit at TT and FF
        in run14. run15 to run18 meet it at every corner.
======  ====================================================================

Figures at the SRAM macros (timing, power, drop) rest on typical-only views
and are estimates.

Status
======

run31 is release 1.4, and the block is not signed off. Its recorded sign-off
ended ``SIGNOFF FAIL isar_sbuf (not signed off): 25 passed; failed: routing,
ir, clocks``. Routing and IR failed only on pending rows left from run28,
under which nothing failed: the router check finds no violation and the worst
static drop is 1.78% (``runs/run31_returning.rst``). The clocks check fails:
two port registers of ``clk`` beside bank 5 lie up to 83.1 ps from the mean
against 47.15 ps, and five clock pins of one MBIST leaf reach 82.8 ps of slew
at TT against 60 (design review, R13). Slack, electrical and every goal pass.
views-check on run31's views passed the abstract, the physical netlist and
the netlist sessions of every mode, and failed the func model at SS in 11
figures at the two driver points, on inputs with long port nets (design
review, R6); the model checks after it did not run. The views and checks
described below are run26's, release 1.2.

run28 is release 1.3, and the block is not signed off. Its recorded sign-off
ended ``SIGNOFF FAIL isar_sbuf (not signed off): 26 passed; failed: routing,
ir``: 17 router spacing markers on M2 to M4 and a VDD drop of 2.46% against
2.4% (``runs/run28_share.rst``).

run26 is release 1.2, and the block is not signed off. Its recorded sign-off
of the final database passed every check but one goal, the workload's
steady-state throughput, which stands in the pending list:

.. code-block:: text

   SIGNOFF OPEN isar_sbuf (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL isar_sbuf (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The second line is the ``--release`` run, which fails on the open goal,
since nothing may be open at a release. The own checks passed 10 of 10 on
run26's netlist. The views were written from run26's final database, and
every model agreed with the routed block within 5 ps optimistic and 20 ps
pessimistic in every mode and corner except shift at SS, where 69 figures
(the earliest fall of the APB outputs at one driver point) are 5.1 ps
optimistic. That miss stands in the pending list. The two-slice scan case
passed on all 16 chains, and the writer's models failed both checks.

Worst slack in run26's sign-off, every mode at SS and FF:

=================  ===========  ===========
Mode               Setup (ps)   Hold (ps)
=================  ===========  ===========
func at SS         +23.0        +29.3
mbist at SS        +23.0        +29.3
shift at SS        +455.4       +29.3
capture at SS      +23.0        +29.3
func at FF         +213.9       +2.9
mbist at FF        +213.9       +2.9
shift at FF        +690.7       +0.02
capture at FF      +223.9       +2.9
=================  ===========  ===========

The worst setup path runs from ``u_qm.list_length[24]`` to ``scan_out[7]``
and the worst hold in ``func`` from ``in_valid[0]`` to
``g_ingress[0].u_ingress.taken_q``. Hold in ``shift`` at FF passes by 0.017 ps.
The flow's hold stage buffers only scan-in pins, and it left two endpoints at
0.0 ps in ``shift`` on its own extraction (``grp_cfg_wdata[24]`` and
``[25]``, from ``u_control.apb_req_data``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Check
     - Limit
     - run26
   * - router's check of the final database (``routing``)
     - none
     - no marker, no open in 69,723 signal nets, no short
   * - DRC rules that stock blocks do not break (``drc``)
     - none
     - no marker in the 85 windows that the deck drew
   * - LVS
     - clean
     - passes, and the GDS holds every shape of the database
   * - slew
     - 320 ps
     - no pin over, worst 300.8 ps at SS
   * - clock pin slew at TT
     - 60 ps
     - 53.8 ps
   * - ``clk`` port register spread from the mean
     - 47.15 ps
     - 46.7 ps at SS, 39.1 ps at TT, 42.6 ps at FF
   * - static drop at the workload's power
     - 2.4%
     - VDD 2.38% (16.7 mV), VSS 1.94% (13.6 mV) (estimate)

The pending list also holds the cell count, which is the project's own row
and no check of sign-off. run26's final database has 67,762 standard cells
against the 50,000 first planned, which the plan corrects to about 71,000.
