=========================================================
 run14: grid trial for the static drop at the link macro
=========================================================

Sign-off's ``ir`` check failed on run13 with a VDD drop of 2.87% (20.1 mV)
at the link macro ``u_qm.u_link.u_regfile``, against 2.4% at the workload's
power. VSS passed at 2.34% (16.4 mV), at the same macro. This is a trial on
run13's routed database (``6_final.odb``) with the supply grid rebuilt, not a
run of the flow.

Cause
=====

Sign-off's voltage file puts the link macro at 679.9 mV while the cells beside
it read about 688 mV, so about 8 mV lies in the macro's own supply path. The
branch currents of the same analysis show where. The macro's 45 M4 bars per
rail reach the grid through three M5 straps of the macro grid, and these join
the core M6 straps over the body in only 18 V5 arrays of two cuts each. Those
arrays carry the macro's 11.2 mA, up to 1.29 mA in one, which is about 7.6 mV
across 5.9 ohm. The descriptor macro has the same grid and the same loss. The
remaining 12 mV is the core grid of the north strip, which stands beyond the
last VDD bump row (y = 125 um) and west of the nearest fed M9 straps.

Change
======

The narrow macros (``fakeregfile_128x64`` and ``fakeram7_256x32``) get a
grid of their own, and the cell banks keep theirs:

* M5 straps at a 1.35 um pitch (six a rail over each macro instead of three),
  each crossing every M4 bar of its rail
* M6 straps of 0.288 um at a 2.7 um pitch (13 a rail over a register file
  instead of 6)
* M7 straps of 0.544 um at a 5.4 um pitch (two a rail), tied to M6 with the
  0.078 um cut pitch and to the core M8
* the bump positions, M8 and M9 are not changed

With this grid the link macro's current passes through 78 V5 arrays, at most
0.37 mA in one.

``scripts/bump_sources.py`` had the die width as 242.028 um and now has
242.622 um. No bump column moves with it, and the sources it prints are the
same as the ``[power]`` sources of the sign-off configuration.

Trials
======

Each trial rebuilt the grid on a copy of run13's ``6_final.odb``: the VDD and
VSS special wiring and supply pins were removed, with the instances and the
signal routing kept, and the grid commands of ``flow/pdn.tcl`` were applied
with the trial's changes. ``check_power_grid`` found every shape connected on
both rails in each trial. Sign-off then ran ``--only ir -j 4`` (``-j 2`` for
trials 0 and 1, which ran side by side) on the trial database.

.. list-table::
   :header-rows: 1

   * - Trial
     - Grid
     - VDD worst
     - VSS worst
     - Link macro VDD / VSS
   * - 0
     - run13's grid, rebuilt
     - 2.87%, 20.1 mV at ``u_qm.u_link.u_regfile`` (fail)
     - 2.34%, 16.4 mV at ``u_qm.u_link.u_regfile``
     - 20.1 / 16.4 mV
   * - 1
     - narrow macro grid, M7 at 2.7 um
     - 1.85%, 12.9 mV at ``clkbuf_leaf_168_clk_regs`` (121.3, 106.1)
     - 1.59%, 11.1 mV at ``clock_macro_118589`` (53.8, 22.1)
     - 9.2 / 5.3 mV
   * - 2
     - narrow macro grid, M7 at 5.4 um
     - 1.85%, 12.9 mV at ``clkbuf_leaf_168_clk_regs`` (121.3, 106.1)
     - 1.59%, 11.1 mV at ``clock_macro_118589`` (53.8, 22.1)
     - 9.9 / 5.9 mV

Trial 0 gives run13's figures to the digit, so the rebuilt grid stands for the
flow's grid. Both changed grids pass, and the worst points have moved away
from the north strip to a clock buffer at the top of the bank row and one
beside bank 1, which read 12.9 mV and 11.2 mV in run13. Trial 2 keeps one
third fewer M7 straps over the narrow macros than trial 1 for 0.7 mV at the
link macro, and it is the grid now in ``flow/pdn.tcl``. The sign-off report
gives the drop at the workload's power against 2.4% only.

Routing and rules
=================

The new grid takes tracks only over the three narrow macros (about 25 um of
the block's width in the north strip). There M5 straps take about a quarter of
the M5 tracks (an eighth before), M6 straps about a quarter of the M6 tracks,
and M7 straps about 30% of the M7 tracks (about 15% before). The core grid
and the cell banks' grid are unchanged.

Where a macro M7 strap ends, pdngen places narrow via arrays on the partial
overlap with an M6 or M8 strap (``via6_7_544_41_1_7`` and
``via7_8_544_56_1_7``). Whether these meet the deck's enclosure rules is not
known.

Not run
=======

* DRC of the new grid (the trial database keeps run13's signal routing,
  which now overlaps some of the new straps)
* placement and routing with the new grid, so its effect on congestion is
  not measured
* the drop at 1.25 times the workload's power against 3% (sign-off judges
  only 2.4% at the workload's power, which is the same bar)

All macro powers rest on the typical-only macro views, so the figures above
are estimates.
