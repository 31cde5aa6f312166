============================================================
run12: trials behind the flow changes of the next full pass
============================================================

These trials ran beside run11 (the uninterrupted ``make signoff`` at
``fa728f4``) on one or two threads each, on copies of that commit's stages.
Each one changed a single stage and was judged at that stage. The flow
changes they led to are in commit ``afb22d2``, and run13 is the full pass
that carries them.

RTL register match
==================

Sign-off's ``rtl`` check compares the final netlist with the RTL register by
register. run10's final netlist left 4,745 of 9,150 registers unproved, while
equivalence with the synthesized netlist and the gate-level bench both
passed. To find the cause without a layout, each variant below was
synthesized, linked into a database by a short OpenROAD script, and compared
with ``signoff run --only rtl`` on a copy of the configuration that names that
database.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Registers unproved
     - Without a partner (RTL / netlist)
     - Time
   * - ``fa728f4`` as it stands (stock ``synth``)
     - 4,745 of 9,150, as on run10's final netlist
     - 1,025 / 719
     - 1,061 s
   * - arrays mapped to one register per word before ``synth``
     - 4,723 of 9,862
     - 267 / 12
     - 990 s
   * - the same, and the clock gate's RTL written as a latch and a gate, with
       the kit cell read only by synthesis
     - 4,736 of 9,864 (the MBIST registers now have partners but differ)
     - 264 / 9
     - 957 s
   * - the steps of ``synth`` with arrays mapped first, no FSM recoding and
       ``opt -keepdc``, which merges no flop; RTL as it stands
     - none: the check passes; 1 of 32,542 compare points rests on 20,000
       random cycles (``u_control.access[41]``)
     - -
     - 308 s
   * - the same with the clock gate change
     - none (2 points on random cycles)
     - -
     - 300 s

Both passing runs reported only that the ``isar_sbuf:rtl`` pending row held
nothing. The RTL stays as it is: the last synthesis is adopted alone.

The stock ``synth`` merges flops whose next states are equal. One of them is
the slot counter's low bit, which the netlist keeps only as the flop named
``bank_we`` (both load 0 in reset and toggle after). Every register that
decodes the slot reads it. Widened arrays had also renamed the word registers
(``addr_q[1][0..127]`` in place of ``addr_q[16..31][0..7]``).

The adopted synthesis maps 10,041 flops where the stock one mapped 9,862, and
the synthesized area grows from 20,036 to 20,087 um2 (0.25%). Its first check
pass after the array mapping warns of 33 undriven multiplexer inputs for the
out-of-range words of the three-entry ``desc_output_q``. Later checks see none,
and the final ``check -assert -mapped`` passes.

Scan chain ends
===============

In run10 the one port register outside the skew window was
``u_mbist.step_q[0]``, at 99.8 ps from the mean. It was the last flop of
chain 8, so it drove ``scan_out[8]``, and it sits behind the MBIST clock gate.
``flow/scan.tcl`` now moves the last flop that is clocked straight from the
``clk`` pin to the end of each chain. On run08's placement only chain 8
changed::

    [INFO FLW-0047] Scan chain 8 ends on u_control.u_counters.count_q\[1\]\[395\]$_SDFFCE_PN0P_ in place of u_mbist.step_q\[0\]$_SDFFE_PN0P_.
    [INFO FLW-0045] Stitched 9749 flops into 16 chains (609 to 610) with 2 lockup latches.

Clock pin slew
==============

An own STA session on run10's final database, with its SPEF and the TT
libraries, gave the same worst clock pin slew as sign-off (117.08 ps at TT,
13 leaf nets over 60 ps). Ten of the thirteen leaves carried a macro's clock
pins on top of 24 registers. The other three spanned 37 to 57 um, with their
buffers 8 to 18 um from the middle of their sinks.

The trials rebuilt the tree (the ``tree`` session of ``flow/cts.tcl``) on
run08's placement with the new chain ends, and measured the clock pin slew at
TT with estimated parasitics (``set_wire_rc -clock -layer M5``). The same
measure on run08's tree gives 121.4 ps, with 6 nets over 60 ps.

.. list-table::
   :header-rows: 1

   * - Tree
     - Worst clock pin slew at TT, estimated
     - Port registers, late arrival at SS (min / mean / max, ps)
     - Macros, mean (ps)
     - Decided
   * - run08 (leaves of 24 sinks within 50 um)
     - 121.4 ps, 6 nets over 60 ps
     - 542.0 / 562.9 / 581.9
     - 565.8
     - -
   * - leaves of 20 sinks within 30 um
     - not measured
     - -
     - -
     - not adopted: 512 leaves for 426 and 599 tree buffers for 449, and still
       26 leaves over 30 um
   * - a buffer for each macro on the nearest leaf, long leaves' buffers moved
       to the middle of their sinks
     - not measured
     - 542.2 / 559.0 / 584.2
     - 637.9
     - not adopted: the macros came 79 ps late
   * - macro buffers fed from the net that feeds the nearest leaf, and
       balanced as leaves
     - 52.7 ps, none over 60 ps
     - 542.2 / 563.0 / 582.1
     - 559.8
     - -
   * - that, with each leaf over 30 um split in two, a BUFx12 in the middle
       of each half (24 leaves split)
     - 31.6 ps, none over 60 ps
     - 531.8 / 564.1 / 585.1
     - 561.0
     - adopted

The adopted tree takes 1,023 balancing buffers where run08's took 910. Its
setup slack after the tree stage (estimates, before any repair) was -61.2 ps,
where run08's was -73.4 ps.

Routed ECO
==========

The ECO sessions ran on run08's ``6_route.odb`` with the changed
``flow/eco.tcl`` (no routing session):

* ``func``: 84 slew nets repaired (85 buffers), 196 setup endpoints repaired
  to the 30 ps margin (170 cells resized, 115 of them to another Vt), 27
  hold buffers.
* ``shift``: ``repair_design`` found 23 nets and left none of the 380
  scan-enable pins over the slew limit in that session's report. 141 hold
  buffers went in, where run10's session needed 282.
* ``capture``: 14 hold buffers.

The figures after each session rest on global-route estimates for the
changed nets and are not a guide to the result after routing: run10's own
sessions read -46.1 ps of hold there and met hold at sign-off. The routing
session was not run in this trial, so setup after routing comes only from
run13.

Static drop at the link macro
=============================

Not changed in this pass. Sign-off's voltage file for run10 puts
``u_qm.u_link.u_regfile`` at 679.6 mV, while the cells beside it read about
688 mV. About 8 mV of the 20.4 mV drop is therefore in the macro's own
supply path: its 44 M4 supply bars reach the grid through three M5 straps
of the macro grid (132 V4 arrays) and six M6 straps over its 8.4 by 33.6 um
body. The VDD bump rows stand at y = 25, 75 and 125 um, which leaves the
north 37.5 um of the block, where this macro stands, beyond the last row.
