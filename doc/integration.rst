=====================
Isar-SBUF integration
=====================

Isar-SBUF is one of the 32 identical slices of the switch. Each serves eight
ingress and eight egress ports of 128-byte cells at 1.06 GHz, with a 256-cell
shared buffer in eleven ASAP7 SRAM macros. It is hardened flat as
``isar_sbuf`` and handed to the chip as a hard macro. Ports and registers are
specified in ``interface.rst``, and the design in ``plan.rst``.

Status
======

The layout is not signed off yet, and no run has reached detailed routing: the
back-end runs so far end at global routing, where the gate on timing stopped
them (runs/run06_backend.rst). Figures
that the flow has not yet measured are marked "to be measured" and will be
taken from its reports. Figures that
depend on the SRAM macros rest on the kit's typical-only views and are
estimates even when measured.

Hand-off views
==============

``make views`` writes every view below from the final database (see
``handoff.rst``). No routed run exists yet, so none of them has been produced
from the block as it will be handed over.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - View
     - Contents
     - Source
   * - GDS
     - routed layout of ``isar_sbuf``, macros included
     - ``make final`` (``6_final.gds``)
   * - netlist
     - scan-inserted, as routed
     - ``make final`` (``6_final.v``)
   * - LEF abstract
     - outline, pins with layer and position, obstructions on M1 to M7, the
       VDD and VSS pins on the M9 straps
     - ``make views`` (``isar_sbuf.lef``)
   * - Liberty timing model
     - port timing of the routed block at SS and FF, in the functional mode
       (the scan ports have no arcs), without the SDC's uncertainty and
       derates, which the chip applies
     - ``make views`` (``isar_sbuf_SS.lib``, ``isar_sbuf_FF.lib``)
   * - SPEF
     - extracted parasitics of the routed block
     - ``make views`` (``isar_sbuf_SS.spef``, ``isar_sbuf_FF.spef``)
   * - SDC
     - one file per mode: ``func``, ``mbist``, ``shift``, ``capture``
     - ``make views`` (``isar_sbuf_MODE.sdc``, flat files written from
       ``flow/sdc/``)
   * - scan description
     - 16 chains: scan-in and scan-out pins, order, length, lockup latches
     - ``flow/scan.tcl`` (``scan_chains.txt``)
   * - MBIST description
     - TAP instructions, registers, macro index, the run sequence and its
       cycle count
     - ``interface.rst`` and ``plan.rst``

Pins
====

The core is a 3:2 rectangle at 53% utilization, and the die adds 1.08 um on
every side. The current floorplan of the full RTL gives a core of
239.8 x 160.4 um and a die of 242.0 x 162.5 um. The outline is fixed at RTL
freeze, so these figures can still change.

======  ==============================================  =====  ==========================
Edge    Pins                                            Count  Span
======  ==============================================  =====  ==========================
west    ``in_*`` on M4                                  712    119 um below the keep-out
east    ``out_*`` on M4                                 744    160.4 um
south   ``clk``, ``rst_n``, ``apb_*``, ``tap_*``,       124    239.8 um
        ``scan_*``, ``test_mode`` on M5
======  ==============================================  =====  ==========================

Ingress and egress pins are grouped by port, port 0 at the south end, and each
port's pins follow the order of the buses in the port list (``in_valid``,
``in_ready``, ``in_first``, ``in_data``, ``in_mcast``, ``in_dest``,
``in_len``, ``in_class`` on the west, likewise on the east). South pins keep
the port list order, with ``clk`` at the middle of the edge. The LEF abstract
will give each pin's exact position.

Clocks and resets
=================

==========  ======================  ==============================================
Pin         Period                  Notes
==========  ======================  ==============================================
clk         0.943 ns, 10 ns in      core clock, enters at the middle of the south
            shift                   edge
apb_pclk    10 ns                   asynchronous to ``clk`` in function, the same
                                    source as ``clk`` in shift
tap_tck     20 ns                   asynchronous to both
==========  ======================  ==============================================

The three resets (``rst_n``, ``apb_presetn``, ``tap_trst_n``) are active low,
may assert asynchronously, and are synchronized inside the block. Each acts on
its own domain only, so the chip can reset one domain without the others. In
shift mode the tester must drive ``clk`` and ``apb_pclk`` from one source,
because the chains cross between the two domains through lockup latches that
are timed as one synchronous pair.

Port budgets
============

Budgets count from the mean clock arrival at the block's registers, with a
minimum of zero. The block's timing assumes a ``BUFx2_ASAP7_75t_R`` driver on
each input and a 10 fF load on each output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - ``in_*``, ``out_*``, ``rst_n``, ``scan_*``, ``test_mode``
     - 380 ps
     - 425 ps
   * - ``apb_*``
     - 4.5 ns
     - 4.5 ns
   * - ``tap_*``
     - 10 ns
     - 10 ns, from the falling edge of ``tap_tck``

Power
=====

The full-load power is that of the workload, with all ports at line rate and
half of the cells multicast. The macros take 37 mW of it (4.0 mW a bank, 2.0 mW
a link macro, 1.0 mW for the group table), and the logic is estimated at 30 to
50 mW, so full load is about 67 to 87 mW. The measured workload power is to be
measured.

The block's static drop is held to 2.4% per rail at the workload's power,
which is 3% at 1.25 times full load, measured from its own bump sites. The
chip's drop from the supply to those bumps adds to it, so the chip's budget
must leave the slice its 3% at 1.25 times full load. The slice's measured drop
is to be measured.

Keep-out
========

The north-west corner of each slice, a fifth of the core width by a quarter of
the core height (48.0 x 40.2 um at the current floorplan), is left for the
process and temperature monitor. The keep-out runs out to the die edge on the
north and west, so the chip reaches the monitor from outside the slice. It is
blocked for placement and for routing on M1 to M7, and the slice's M8 and M9
grid passes over it.

What the slice expects of the chip
==================================

* VDD and VSS bumps on a 50 um pitch per rail over the block, VDD at
  25 + 50k um from the die origin in x and y and VSS half a pitch off in both,
  landing on the slice's M9 straps (8 um pitch, VDD and VSS alternating). That
  is 15 VDD and 12 VSS sites over the current die.
* No chip signals over the slice, which uses M1 to M7 for its own signals and
  M8 and M9 for its grid.
* The monitor in the keep-out, and the clocks, resets and budgets above.

Not yet delivered
=================

* A routed and signed-off layout, and every view built from it.
* The LEF abstract, the Liberty timing models, SPEF and flat SDC files, which
  ``make views`` writes once a final database exists.
* The outline at RTL freeze, the routed cell count, the workload power and the
  IR drop, all to be measured.
* The scan chain lengths and order on the routed block. On the stitched
  placement they are 16 chains of 609 to 610 flops, with two lockup latches.
* The MBIST run through the TAP on the final netlist. On the stitched netlist
  every macro passed, and a stuck bit in the group table model failed macro 10
  alone.
