==========================================================
 run16: slew on the extracted wires, trials on run15's block
==========================================================

run15's sign-off failed ``electrical`` on slew alone: 99 pins over the 320 ps
limit at SS (12 at TT, 11 at FF), worst 353.0 ps at ``place14059/A``, the same
in all four modes. The ECO's own report after its slew round showed none. These
trials find why and judge the two changes of ``e2d5d3d`` before run16's ECO
began. All figures are on run15's databases, timed by own scripts on 2 and 3
threads; none is a sign-off figure.

Where the misses sit
====================

Read from sign-off's SS SPEF of run15's final block with the func SDC: the 99
pins lie on 17 nets.

* 9 nets carry 82 of them: buffers that the placement and scan stages added,
  BUFx2 to BUFx5 (LVT) with 10 to 33 loads, among them two BUFx2 with 33 loads
  from the scan stage's fanout limit, and ``net17443``, a BUFx5 with 25 read
  multiplexer loads over 64 um (35.8 fF of wire, 45.9 to 48.7 fF in all).
* 5 nets are driven by scan flops (SDFHx1, RVT) with 4 to 6 loads (14 misses).
* 3 more buffer nets have one miss each.

Why no ECO round repaired them
==============================

* run15's ECO func session read 92 slew misses on the extraction of the first
  detailed route. Its first ``repair_design`` inserted 86 buffers; the one after
  hold repair found 31 and changed nothing ("Nets repaired 31", no buffer, no
  resize), and the shift session found 5 twice with the same outcome. The
  sessions read SPEF and make no wire estimate of their own, so the resizer
  judges its repairs on wire-load models (EST-0027).
* The second slew round reads the global-route estimate, which is light on
  exactly these pins. On run15's final block, estimate against extraction on
  the 99 pins: 0.70 to 0.93 (median 0.81); on the placement estimate about
  half.

.. list-table::
   :header-rows: 1

   * - Threshold (ps)
     - pins over it, global-route estimate
     - pins over it, extraction
     - of the 99 misses, over it on the estimate
   * - 240
     - 1,195
     - 3,387
     - 94
   * - 272
     - 212
     - 1,163
     - 52
   * - 288
     - 74
     - 684
     - 29
   * - 320
     - 0
     - 99
     - 0

So a global margin on the estimate would have to reach 25% to catch the
misses, and would then touch over a thousand pins that are not near the limit
on the extraction.

Trial 1: faster drivers on the routed block
===========================================

The drivers of the 17 nets one flavour faster (12 LVT buffers to SLVT, 5 RVT
scan flops to LVT), with the routed wires and the SPEF as they
were: 99 pins over the limit -> 40, setup +11.0 ps and hold +2.9 ps unchanged.
A second round changed nothing: the 40 left are on 7 buffer nets, SLVT
already, whose slew is set by their wires.

The same step in ``flow/eco_vt.tcl`` (func session on run15's ECO block,
2 threads): 17 swaps for slew, 75 for setup, 1 taken back for hold, setup
+11.0 ps, hold +2.9 ps, 40 pins left over the limit.

Trial 2: repair on the extracted wires in the ECO
=================================================

``flow/eco.tcl`` now notes, at the start of each mode's session, every pin at
or over 90% of the limit on the extraction with its net. The slew round at the
end of the session repairs each of those nets that still holds its pin with
``rsz::repair_net_cmd`` and a slew margin from the net's own ratio of estimate
to extraction, aiming the extracted slew at 288 ps (margins clamped to 10 to
75%).

* The first version repaired on the global-route estimate and stopped with
  RSZ-0074: the resizer could not build its tree from the incremental global
  route of a net that the repair round had just touched. The repair now runs
  on the placement estimate, with the margin taken against it.
* func session on run15's ``6_route.odb``, 3 threads: 1,336 pins at or over
  288 ps on the extraction; 166 nets repaired (132 with 1 to 3 buffers, about
  237 in all, and 3 drivers resized); 929 nets touched by the round. The
  session's closing figures on the global-route estimate equal run15's (setup
  +119.2 ps, hold -37.8 ps before the later modes), with no slew miss.
* shift session after it: no pin at or over 288 ps on the extraction and no
  miss on the global-route estimate, so the round had nothing to repair; the
  session ended normally.

Whether the extracted slew after the ECO's full detailed route lands under the
limit, and what the added buffers cost in setup, is run16's to show
(``run16_closure.rst``).
