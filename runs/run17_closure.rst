=================================================
 run17: clock cells held in place through the ECO
=================================================

run17 is ``make signoff THREADS=12`` from a fresh clone beside the project's
folder, with an empty ``build/``, started at ``873442d`` (15:46 UTC). The clone
moved to ``9cd8553`` and then ``f258484`` while the tree and route stages ran,
before the ECO began (17:28), so the ECO and every stage after it ran the
changed scripts; no stage ran twice. The detailed-route database is
byte-identical to run16's (same commits of every stage up to there, same
thread count).

Why the scan hops lost hold in run16
====================================

run16 left four scan hops under 0 ps of hold at FF in ``shift`` after the
threshold-swap stage, and its hold stage mended them with a route beside held
wires that broke corner spacing. Sessions on run16's databases traced the
worst, ``u_qm.u_allocator.pending_q[102]`` QN into ``pending_q[96]`` SI:

* In the ECO's shift session (``6_eco_func.odb`` with its extraction) the hop
  had +16.0 ps, so the hold repair, with its 5 ps margin, left it alone. After
  the threshold swaps it had -4.1 ps.
* The capture clock went through ``clkbuf_5_25_0_clk_regs``, whose output net
  had 10.5 fF in the shift session and 29.1 fF after the ECO route: the net
  ``clknet_5_25_0_clk_regs`` had no wire in the shift session.
* The func session's slew round had moved the clock balance buffer
  ``clock_balance_24020281`` by one row (0.54 um) while legalizing, and every
  net of a moved cell loses its wire for the ECO route. The two clock nets of
  that buffer were the only clock nets without a wire in ``6_eco_func.odb``
  (998 clock nets). Timed with no wire, the clock reached the flops of that
  branch about 27 ps early at FF, and the shift and capture sessions repaired
  against that.

Fix (``9cd8553``): every ECO session makes each cell with a pin on a clock
net (tree buffers, flops, macros: 11,049 cells) FIRM before any repair, and
reports whether every clock net kept its wire (FLW 115). On run16's routed
block the func session with the change gave the same repair counts and kept
every clock net wired. The hold stage and its route now pass the database on
unchanged when no scan-in pin is under the margin (run on run16's
threshold-swap database with the margin set below every pin: byte-identical
output).

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - run16
     - run17
   * - ECO: hold buffers func, shift, capture
     - 8, 77, 26
     - 8, 79, 26
   * - clock nets without a wire after the ECO sessions
     - 2
     - 0
   * - threshold-swap stage: setup, hold in func (own)
     - +15.6, +5.1 ps (72 cells)
     - +9.5, +4.9 ps (77 cells)
   * - hold in shift at FF before the hold stage (own)
     - -4.1 ps, 4 endpoints
     - -1.4 ps, 1 endpoint (``grp_cfg_rdata[1]``)
   * - hold stage
     - 6 buffers, 25 nets routed, 0 router markers
     - 4 buffers, 23 nets routed, 0 router markers
   * - final stage: setup, hold in func (own)
     - +15.6, +5.0 ps
     - +9.5, +4.8 ps
   * - cell area (final stage)
     - 21,956 um2
     - 21,956 um2

The clock fix removed three of run16's four hold misses, but one scan-in pin
was still under 0 ps, and three more under 2 ps, so the hold stage ran again.
A session compared every scan-in pin's hold at FF at the end of the ECO's
shift session (on run17's block, from the trial at 3 threads, which gave the
same repair counts) with the threshold-swap stage: median change +0.1 ps, 1 in
100 pins lost more than 2.5 ps, the worst lost 12.4 ps, and
``grp_cfg_rdata[1]`` went from +8.0 to -1.4 ps. Its capture clock at FF came
11.7 ps later after the ECO route, against 2.6 ps for the launch clock: the
ECO route routes every wire again, the clock nets too, and the trunk nets came
back with more capacitance (``clkbuf_pin_clk20003`` output 22.3 -> 25.1 fF,
``clkbuf_0_clk_regs`` output 18.1 -> 23.7 fF). Of the pins under 15 ps in the
shift session, none lost more than 9.4 ps.

Fix (``25ed815``, into run18): after its hold repair the shift session gives
every scan-in pin under 15 ps of hold an HB1xp67 at the pin (126 pins on
run17's block, FLW 116). A scan-in pin is read only in ``shift``, where the
hops have over 500 ps of setup.

Sign-off
========

The verdict (``make signoff`` exit 0: the verdict is OPEN, since both misses
stand in ``signoff/pending``):

.. code-block:: text

   SIGNOFF OPEN isar_sbuf (not signed off): 26 passed; open: routing, drc; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  drc          3 of 4 items passed, 1170 s
           fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (99.35, 41.07) in isar_sbuf; stock blocks have none
   OPEN  routing      5 of 6 items passed, 4529 s
           fail rules/Corner_Spacing/M3: 1 ... _051523_ and _051759_ at 99.351 41.069 um

Both markers are one spot, between ``_051523_`` and ``_051759_``. A session
compared the wires of ``_051759_`` in the threshold-swap database and the
final one: the hold stage routed it again (its M3 runs from y 41.5 to 66.0 um
past ``hold_eco_1`` at 99.198, 65.880 um, so it crossed a changed pin), and the
marker sits at its new end. So, as in run16, the one class left comes from
the hold stage's route beside held wires; the full ECO route left none.

Passing: setup +9.5 ps at SS in func, mbist and capture (+517.6 ps in
shift), hold +0.5 ps at FF in shift after the hold stage and +5.0 ps in the
other modes, and the electrical, IR, power (106.1 mW, estimate on the
typical-only SRAM views), clocks, LVS, equivalence, RTL, crossings,
gate-level simulation and lock checks. From the sign-off's report: port
register spread 29.4 ps at SS, 25.6 ps at TT and 23.1 ps at FF (47.15 ps
allowed), clock pin slew 53.3 ps at TT, static drop 1.81% on VDD (12.7 mV at
``clock_split_420008``) and 1.51% on VSS (10.6 mV at
``u_qm.u_descriptor.u_regfile``). Setup is 6.1 ps lower than run16's:
the VT stage's func session started at -11.6 ps (run16: -11.0 ps) and made 77
swaps. The own checks and the views lane passed (``views and own checks: 3
passed, 0 failed``): scan shift of all 16 chains and its cut case, MBIST of
all eleven macros on the routed netlist and its fault case, the reset
simulation and its bad case, SLVT share 375 of 66,280 cells, the floorplan
rules and their spoiled case.

The ``--release`` run beside it was stopped during its timing audits, at
20:07, to give the cores to run18; it gave no verdict.

Not run or not checked
======================

* Whether the 15 ps scan-in margin leaves the hold stage with nothing to do
  is run18's question.
