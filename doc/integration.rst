=====================
Isar-SBUF integration
=====================

Isar-SBUF is one of the 32 identical slices of the switch. Each serves eight
ingress and eight egress ports of 128-byte cells at 1.06 GHz, with a 256-cell
shared buffer in eleven ASAP7 SRAM macros. It is hardened flat as
``isar_sbuf`` and handed to the chip as a hard macro. Ports and registers are
specified in the Isar-SBUF interface notes, the views, pin order, scan chains
and memory BIST in the Isar-SBUF hand-off notes, and the design in the plan.

Status
======

Release 1.4 is built from the RTL by ``make signoff`` from an empty
``build/`` (run31, ``runs/run31_returning.rst``). Ports, pins, pin order and
outline are those of the earlier releases; inside, the allocator gathers the
returned addresses in a bitmap, and the unicast share counts are 5 bits wide.
The block is not signed off: the recorded run fails the clocks check, with
two port registers of ``clk`` up to 83.1 ps from the mean against 47.15 ps
and five clock pins of one MBIST leaf at 82.8 ps of slew at TT, and two
pending rows that no longer matched a failure. Slack, routing, IR drop
(1.78%) and every goal pass. Figures below name the run that measured them. Those of run18 are
release 1.0.3's block, and run26 measured release 1.2's where it gives a
figure. Figures that rest on the SRAM macros (their timing, power and supply
drop) come from the kit's typical-only views and are estimates.

Hand-off views
==============

``make views`` writes the views from the final database, and ``make
views-check`` reads them back (Isar-SBUF hand-off, Checks). In run26 every
model agreed with the routed block as the chip times it, at most 4.9 ps
optimistic and 15.0 ps pessimistic, except the shift model at SS, which is
5.1 ps optimistic in 69 figures (the earliest fall of the APB outputs at one
driver point) against the 5.0 ps tolerance. The two-slice scan case agreed
within 0.41 ps on every chain.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - View
     - Contents
     - Source
   * - GDS
     - routed layout of ``isar_sbuf``; the kit's SRAM macros are empty cells
     - ``isar_sbuf.gds``
   * - netlist
     - scan-inserted, as routed, with and without physical-only cells
     - ``isar_sbuf.v``, ``isar_sbuf_physical.v``
   * - LEF abstract
     - outline, pins with layer and position, obstructions on M1 to M9, the
       VDD and VSS pins on the M9 straps
     - ``isar_sbuf.lef``
   * - Liberty timing models
     - port timing of the routed block at SS and FF, a pair of earliest and
       latest arcs for each of the models func (func and mbist), shift and
       capture, without the SDC's uncertainty and derates, which the chip
       applies
     - ``isar_sbuf_MODEL_CORNER_min.lib``, ``_max.lib``
   * - SPEF
     - extracted parasitics of the routed block
     - ``isar_sbuf_SS.spef``, ``isar_sbuf_FF.spef``
   * - SDC
     - one flat file per mode: ``func``, ``mbist``, ``shift``, ``capture``
     - ``isar_sbuf_MODE.sdc``
   * - scan description
     - 16 chains: ports, order, length, lockup latches
     - ``scan_chains.txt``
   * - MBIST description
     - TAP instructions, registers, macro index, the run sequence and its
       cycle count
     - hand-off notes (Memory BIST)

Outline and pins
================

The outline is fixed. The core is a 3:2 rectangle sized from the
scan-inserted cell area of the frozen RTL, and the die adds 1.08 um on every
side.

============  ======================  ======================================
Item          Size (um)               Note
============  ======================  ======================================
core          240.462 x 160.380       53.0% utilization at the floorplan
die           242.622 x 162.540       the slice's outline on the chip
keep-out      49.194 x 41.310         x 0 to 49.194, y 121.230 to 162.540
============  ======================  ======================================

The pin edges of run18's abstract, the same as those of run13 to run16:

======  ==============================================  =====  ===================
Edge    Pins                                            Count  Span (um)
======  ==============================================  =====  ===================
west    ``in_*`` on M4                                  712    y 1.164 to 120.156
east    ``out_*`` on M4                                 744    y 1.164 to 161.340
south   ``clk``, ``rst_n``, ``apb_*``, ``tap_*``,       124    x 2.028 to 240.588
        ``scan_*``, ``test_mode`` on M5
======  ==============================================  =====  ===================

Ingress and egress pins are grouped by port, port 0 at the south end, and each
port's pins follow the order of the buses in the port list. The west pins stay
below the keep-out. South pins keep the port list order, with ``clk`` at
x 121.3 um, the middle of the edge. The pin table of the hand-off notes (Pin
order) lists every pin.

Clocks
======

==========  ======================  ==============================================
Pin         Period                  Notes
==========  ======================  ==============================================
clk         0.943 ns, 10 ns in      core clock, enters at the middle of the south
            shift                   edge
apb_pclk    10 ns                   asynchronous to ``clk`` in function, the same
                                    source as ``clk`` in shift
tap_tck     20 ns                   asynchronous to both
==========  ======================  ==============================================

Latency at the port registers
-----------------------------

The port budgets count from the mean clock arrival at the slice's port
registers, not from its clock pins. The chip's tree must therefore balance
each slice's ``clk`` pin as a sink with the insertion delay below, so that the
chip's registers facing the slice are clocked together with the slice's port
registers. Any difference counts against the 380 ps input and 425 ps output
budgets.

Mean arrival and the largest offset of a port register from it, from the
clocks check of run18's sign-off in func (mbist and capture give the same
figures):

==========  =========  ========================  ===========================
Clock       Registers  Mean, SS / TT / FF (ps)   Largest offset (ps), limit
==========  =========  ========================  ===========================
clk         1,495      397.0 / 301.0 / 245.8     29.8 / 25.8 / 23.4, 47.15
apb_pclk    82         384.6 / 273.1 / 210.6     3.9 / 3.2 / 2.8, 500
tap_tck     11         92.8 / 66.5 / 52.0        14.5 / 10.2 / 8.0, 1,000
==========  =========  ========================  ===========================

The ``clk`` spread is within its limit at every corner. The register furthest
from the mean is an egress data register (``g_egress[1].u_egress.data_q[60]``
at SS and TT, ``g_egress[0].u_egress.data_q[60]`` at FF), which arrives early.
In run14 the spread was over the limit at TT and FF (56.9 and 61.0 ps), where
wire-heavy branches of the ingress registers of port 4 came out late. The chip
should allow for port registers up to 29.8 ps from the mean (30.1 ps in
run16, 31.1 ps in run15).

The flow's own report of run18 (``final_clocks.rpt``) applies the derates,
late at SS and early at FF, and counts port registers its own way:

========================  =====  =======================  =======================
Sinks                     Count  Late at SS (ps), min /   Early at FF (ps), min /
                                 mean / max               mean / max
========================  =====  =======================  =======================
clk, port registers       1,481  391.0 / 413.8 / 445.9    208.4 / 227.7 / 245.1
clk, macro clock pins     13     398.2 / 422.7 / 433.3    215.7 / 226.9 / 229.3
apb_pclk, port registers  81     403.2 / 407.0 / 410.0    195.8 / 198.2 / 200.3
tap_tck, port registers   9      96.0 / 100.3 / 115.7     45.5 / 47.8 / 55.4
========================  =====  =======================  =======================

The ``clk`` tree of run15 to run18 is shorter than run14's. Each of the tree
builder's last-level buffers is placed in the middle of its own leaves, none
drives more than 20 of them, and a ``BUFx16f`` drives the wire from the ``clk``
pin. The tree's buffers are LVT, while the balancing buffers stay RVT. The mean
late arrival at the port registers fell from 618.0 ps in run14 to 410.3 ps in
run15 at SS (413.8 ps in run18), and the early one from 292.8 to 225.6 ps at
FF (227.7 ps in run18).

The Liberty models carry the least and greatest insertion delay to any sink
of each clock pin, nominal and over the edge at the pin. On ``clk`` with a
5 ps edge they span 346.0 to 465.8 ps at SS and 202.2 to 293.5 ps at FF, and
with a 320 ps edge 383.6 to 515.5 ps and 220.0 to 330.7 ps (run23). The means
in the tables above assume the ``BUFx2`` that the block's SDC puts on the
``clk`` pin. With an ideal 5 ps edge the SS mean is 384.5 ps and with a 320 ps
edge 420.7 ps, so the chip balances each slice's ``clk`` pin against its own
edge there. The worst
clock pin slew was 53.4 ps at TT against a 60 ps limit (run18, as in run16,
53.5 ps in run15 and 45.7 ps in run14).

Resets
======

The three resets are active low, may assert asynchronously, and are
synchronized inside the block. Each acts on its own domain only, so the chip
can reset one domain without the others. A release is timed against the
domain's clock with the port budget of that pin, and recovery and removal were
met at every corner in run18.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - Pin
     - At assertion
     - After release
     - Seen by the other domains
   * - ``rst_n``
     - ``in_ready`` and every egress output fall at once. The queues and the
       buffer are emptied, the counters and MBIST_DISCARDS cleared, a running
       MBIST stopped with done low, and the MBIST_CTRL mask set to all ones.
       The group table keeps its contents, unless the reset cuts a run with
       macro 10 in the mask.
     - ``in_ready`` and the egress outputs stay low until the cycle that
       starts at the fourth ``clk`` edge, however short the pulse, and
       ``slot`` is 0 in that cycle. Ports 1 to 7 are first ready at their
       phases in the first frame, port 0 at slot 0 of the second.
     - APB ends every core access with ``apb_pslverr`` until it has seen the
       reset end. An access that starts eight ``apb_pclk`` cycles after the
       release completes. The TAP drops MBIST starts for up to eight
       ``tap_tck`` cycles.
   * - ``apb_presetn``
     - ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` fall, and the slave
       returns to idle.
     - The outputs stay low until the cycle that starts at the fourth
       ``apb_pclk`` edge, however short the pulse. An access whose setup
       phase falls in the first four ``apb_pclk`` cycles is taken in its
       access phase and completes.
     - The core is not reset. A write already passed to it takes effect
       completely or not at all, and a running MBIST continues.
   * - ``tap_trst_n``
     - The TAP goes to Test-Logic-Reset with IDCODE selected and the mask at
       all ones.
     - The TAP leaves Test-Logic-Reset by ``tap_tms`` from the first rising
       ``tap_tck`` edge. The pin's release is timed against ``tap_tck``
       within its input budget.
     - A running MBIST continues.

In shift and capture the tester holds all three reset pins high, since
``test_mode`` takes them straight to the reset nets (hand-off notes, Scan
test).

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

Timing models
=============

The chip times the slice with a pair of models for the mode and corner at
hand, in a session of their own (Isar-SBUF hand-off, Timing models). The
``_max`` file gives setup and the ``_min`` file hold:

.. code-block:: tcl

   read_liberty -max isar_sbuf_shift_FF_max.lib
   read_liberty -min isar_sbuf_shift_FF_min.lib
   read_verilog chip.v
   link_design chip

===========  =================================  ==================================
Chip mode    Pair                               Pins the chip holds
===========  =================================  ==================================
func         ``isar_sbuf_func_CORNER_*.lib``    ``test_mode`` and ``scan_en`` low
mbist        ``isar_sbuf_func_CORNER_*.lib``    ``test_mode`` and ``scan_en`` low
shift        ``isar_sbuf_shift_CORNER_*.lib``   ``test_mode`` and ``tap_trst_n``
                                                high
capture      ``isar_sbuf_capture_CORNER_*.lib`` ``test_mode``, ``rst_n``,
                                                ``apb_presetn`` and ``tap_trst_n``
                                                high, ``scan_en`` low
===========  =================================  ==================================

A session holds one pair, and a chip that moves from func to shift starts a
new session with the shift pair. With two pairs read, OpenSTA links the slice
to the first library and takes each arc's tables from the last one read,
warning only (STA-1111): func's arcs then carried capture's values, 250 ps
optimistic at ``out_err[7]`` at SS (design review, T2). The func pair has no
arcs on ``scan_in`` and ``scan_en``, so a shift run on it leaves the chains'
first flops unchecked at the slice's pins.

The checks of the models carry the block's 5% OCV (10% on the SRAM macros),
and their delay arcs are nominal. The chip sets its own clock uncertainty and
derates its cells, nets and the slice's delay arcs, clock and data alike, and
adds no check derate (``-cell_check``) on the slice. Each input must be
driven by a ``BUFx2`` or a stronger cell, as the port budgets assume. A weaker
driver on ``apb_pwrite``, whose port wire holds 17.7 fF, reads its hold up to
21 ps pessimistic.

The models hold for an edge at each input and clock pin up to its maximum
transition in the models, which is 320 ps less what the port wire adds before
the first load (280.2 ps at ``apb_pwrite``, 303.6 ps at ``apb_presetn``, 319.4
ps or more elsewhere, at SS), and for a load on each output up to its maximum
capacitance in the models. That is 46.08 fF, or 44.51 fF for twelve of the ``scan_out`` pins
at SS, where their edge reaches 320 ps. The tables start at a 5 ps edge and a
1.44 fF load. Outside that range the timer extrapolates them, and no check
covers it. The chip adds its own clock uncertainty and derates,
the 10% of the SRAM macros' typical views included. In shift the tester
holds all three reset pins high. The shift model leaves ``rst_n`` and
``apb_presetn`` free, as sign-off times them: test mode takes them through the
reset bypass to 752 and 34 outputs, and the model carries those paths as
combinational arcs beside their recovery and removal checks. A chip that
holds them high in shift loses nothing by it, since case analysis on the pins
turns those arcs off.

Power
=====

Sign-off takes the activity over the last 128 frames of the workload run's
first steady-state window (146,265 to 148,197 ns of the run, every input at
line rate with the buffer full). Release 1.0.3's figure of run18 was taken
over the whole workload run, group writes and drains included.

===========================================  ================
Workload power, run26 (estimate)             mW
===========================================  ================
total                                        115.56
standard cells                               39.62
of which clock, sequential, combinational    7.88, 15.55, 16.19
macros                                       75.93
===========================================  ================

The stated macro power (4.0 mW a bank, 2.0 mW a link or descriptor macro,
1.0 mW for the group table) is the figure of the sign-off limits, and sign-off
adds it to what the kit's macro views report, so a bank counts 7.0 mW and the
link macro 7.8 mW, in the power and in the drop analysis alike. If the stated
figure was meant to replace the views' own, the macros are counted twice and
the total is high by 37 mW. Thirty-two slices draw about 3.7 W at full load on
this estimate.

Supply drop
===========

The slice's share of the chip's static drop is 3% per rail at 1.25 times full
load, measured from the slice's own bump sites. Static drop scales with
current, so that is 2.4% at the workload's power, or 16.8 mV at the 0.70 V of
the typical corner where sign-off analyses it. The chip's drop from its supply
to the bumps adds to the slice's, so the chip's budget must leave the slice
this 3%.

======  ======  ==============================================  =====
Rail    Limit   run26                                           State
======  ======  ==============================================  =====
VDD     2.4%    2.38% (16.7 mV) at the clock buffer             met
                ``clkbuf_leaf_173_clk_regs`` (121.1, 106.1)
VSS     2.4%    1.94% (13.6 mV) at the clock buffer             met
                ``clock_split_1420611`` (21.5, 22.1)
======  ======  ==============================================  =====

Both rails meet the limit, VDD by 0.02 points. The drop rose from run18's
1.81% and 1.51% with the power, which is now taken in steady state at full
load (see Power). Sign-off feeds each bump as a 16 um landing pad, which is
our assumption of the bump size, and draws the current of the workload power
above, including the link macro's 7.8 mW. Figures that rest on the macros are
estimates.

Bumps and slice pitch
=====================

The slice's grid assumes that each rail's bumps stand on a 50 um pitch over
it, VDD rows and columns 25 um from the die origin and VSS half a pitch off in
both directions. The bumps land on the slice's M9 straps (8 um pitch, VDD and
VSS alternating). Sign-off places them so (``scripts/bump_sources.py``).

======  ==============================  =====
Rail    Bump centres from die origin    Sites
======  ==============================  =====
VDD     x = 25 + 50i (i = 0 to 4),      15
        y = 25 + 50j (j = 0 to 2)
VSS     x = 50 + 50i (i = 0 to 3),      12
        y = 50 + 50j (j = 0 to 2)
======  ==============================  =====

The alignment holds on every slice when the slices sit in one orientation
(R0) on a pitch that is a multiple of 50 um in each direction. A mirrored
slice aligns only at an origin of its own, 7.378 um past a multiple of 50 um
in x for MY and 37.460 um past one in y for MX, so we assume none. The smallest
such pitch over the fixed outline:

=========  ==========  ==========  =========
Direction  Slice (um)  Pitch (um)  Gap (um)
=========  ==========  ==========  =========
x          242.622     250         7.378
y          162.540     200         37.460
=========  ==========  ==========  =========

Any arrangement of the 32 slices on this pitch keeps the alignment. Eight
columns by four rows, for example, take 2,000 x 800 um. The gaps are the
chip's own, and the monitor is reached through them from the north and west.

Keep-out
========

The north-west corner of each slice, a fifth of the core width by a quarter of
the core height rounded to sites and rows, is left for the process and
temperature monitor. In run18 it spans x 0 to 49.194 um and y 121.230 to
162.540 um from the die origin. It runs out to the die edge on the north and
west, so the chip reaches the monitor from outside the slice. It is blocked for
placement and for routing on M1 to M7, and the slice's M8 and M9 grid passes
over it, with the VDD bump at (25, 125).

The abstract shows it. Its obstructions cover the outline on M1 to M9 except
the keep-out on M1 to M7, which a chip tool therefore sees open for the
monitor. run13's abstract, written before this cut, covered the keep-out on
every layer and should not be used.

What the slice expects of the chip
==================================

* VDD and VSS bumps as above, with the slices on a multiple of 50 um and
  unmirrored.
* No chip signals over the slice outside the keep-out. The slice uses M1 to M7
  for its own signals and M8 and M9 for its grid.
* The monitor in the keep-out.
* Each slice's ``clk`` pin balanced with the latency of its port registers,
  the resets and the port budgets above.
* Its own uncertainty and derates on the slice's timing models.

Open items
==========

* Sign-off has no open item. run16's sign-off failed the router's check and
  DRC on corner spacings of wires that its hold stage routed beside held
  wires. In run18 no scan-in pin needed the hold stage, which routed nothing,
  and both checks pass. The GDS of run18 holds every shape of the routed
  database.
* No pin is over the slew limit at any corner in run18 (worst 318.3 ps at SS
  against 320 ps), where run15 had 99 over at SS.
* The ``clk`` port register spread, over its limit at TT and FF in run14, is
  within it at every corner in run18 (29.8 ps at most against 47.15 ps).
* Setup and hold are met in every mode and corner, and hold in ``shift`` at FF
  by 0.9 ps. The difference between the netlist with the flat SDC and sign-off
  in hold at FF, seen in run14, does not appear in run18.
* The power figure may count the stated macro power on top of the macros' own.
* Every view, and every figure in these notes, will be taken again from any
  later routed run.
