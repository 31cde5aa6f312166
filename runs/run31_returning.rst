==================================================
 run31: the returning bitmap and the held ECO nets
==================================================

run31 lays out the RTL of ``115f0c2`` from a fresh clone beside the
project's folder, with ``build/`` linked to an empty folder under
/var/cache and 12 threads. It was made twice. The first pass ran ``make
route`` at ``115f0c2`` and the later stages at ``cc9c9eb``, and its machine
was replaced while sign-off ran, so its databases were lost before a verdict.
The second pass ran ``make final`` and ``make signoff`` at ``cc9c9eb`` from
an empty ``build/`` on the new machine, and gave the same figures at every
stage up to the final report. Its sign-off found nine hold misses; the hold
stage was mended at ``dbff100``, and ``make signoff`` ran again at that
commit, which redid the hold stage, the final stage and sign-off.

What changed
============

- **Returning bitmap (design review, R11).** run29's route did not converge
  on the allocator's decode of sixteen returned addresses. The allocator now
  gathers the returned set over the frame in a ``returning_q`` bitmap: read
  j is decoded in slots j and j+8, and a cell dropped after allocation in
  the cycle of its drop. At the point the bitmap becomes ``pending_q``. Two
  one-address decodes replace the sixteen. The flow lane of ``make ci`` on
  ``115f0c2`` gave 53.05% for the netlist cells and macros (run29: 53.39%),
  and the function lane passed.
- **Near-limit nets held (R8).** The ECO makes the driver and loads of each
  net from 75% to under 90% of the slew limit on the routed extraction FIRM,
  so the legalizer leaves them, and they keep their wires.
- **Hold-stage check.** The hold stage's route is read by the router's
  checker in a session of its own, and a marker between a routed and a held
  net sends the block to a full route from its guides.
- **Hold at FF as sign-off times it (``dbff100``).** See the first
  sign-off below.

Stages of the second pass
=========================

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished (UTC)
     - Result
   * - synthesis
     - 04:41
     - 62,413 cells, 20,070.5 um2 with the macros; 31 AO222x2 (run29: 870)
   * - placement, tree, global route
     - 04:50, 05:08, 05:19
     - +7.9 ps; +9.2 ps setup and +15.0 ps hold; +1.6 ps and +9.8 ps, no
       overflow
   * - detailed route
     - 05:51
     - markers after each iteration: 42,046, 11,390, 9,604, 736, 133, 28,
       19, 0
   * - ECO
     - 06:31
     - func: 384 nets from 240 ps to under 288 ps of slew held (3,440
       cells), 17 resized held cells released, every clock net kept its
       wire (as in the first pass); ECO route 0 markers
   * - threshold swaps
     - 06:38
     - func +22.1 ps setup and +2.1 ps hold (before: -66.1 ps, on paths
       from ``bist_active`` through a hold buffer that the capture session
       put in); 341 cells changed flavour
   * - hold stage and final, at ``cc9c9eb``
     - 06:48
     - no scan-in pin under 2 ps, no slew buffer, nothing routed; final
       report +22.1 ps setup and +2.1 ps hold
   * - sign-off, first
     - 07:32
     - ``SIGNOFF FAIL isar_sbuf (not signed off): 24 passed; failed:
       routing, ir, slack, clocks``; below
   * - hold stage, at ``dbff100``
     - 08:07
     - 35 pins under 2 ps at FF in each mode (worst -2.8 ps), 35 hold
       buffers, 70 nets routed; the checker found 19 markers between the
       routed nets and others, so the block was routed again from its guides:
       0 markers after 36 iterations
   * - final, at ``dbff100``
     - 08:08
     - +17.5 ps setup, +1.5 ps hold (``in_dest[58]`` into
       ``g_ingress[5].u_ingress.hdr_dest[8]``, which the full route moved);
       21,984 um2 of cells, 57% of the core
   * - sign-off, second
     - 08:59
     - ``SIGNOFF FAIL isar_sbuf (not signed off): 25 passed; failed:
       routing, ir, clocks``; below

The first sign-off
==================

The run passed 24 checks. Routing and IR failed only on their pending rows,
under which nothing failed any more, so both rows must go: the router check
found no marker (design review, R8), and the worst static drop met the
2.4% limit on both rails with the grid that crosses the first rail above the
banks (R10). Two checks failed on the block.

**Hold at FF.** Nine endpoints missed by up to 2.8 ps in every mode, the
worst ``in_data[12]`` into ``g_ingress[0].u_ingress.beat_q[12]``. The flow
had read +2.6 ps on that path. A session on the same netlist and the
flow's own SPEF, with the FF libraries alone, gave -2.8 ps when it read the
SPEF before the SDC and +2.1 ps when it read the SDC first, as every ECO,
swap and final session did. The input budgets of the ingress ports count
from a reference pin (``bank_rdata[331]``), and once the SDC has timed that
pin's clock, its arrival keeps the earlier value: 276.5 ps against 271.2 ps.
The hold stage now takes its pins from a session per mode with the FF
libraries alone and the SPEF first, and buffers data pins too where their
driver's func setup slack is over 60 ps; the final report reads the SPEF
first. The ECO and swap sessions still read the SDC first; that is open.

.. code-block:: text

   fail hold/func/FF: -0.002786 ns (at least 0), in_data[12] to g_ingress[0].u_ingress.beat_q[12]$_DFFE_PP_/D; 9 of 11763 endpoints miss, by 0.01606 ns in all

**Clocks.** Port skew missed at every corner and clock-pin slew at TT:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.081015 ns (at most 0.04715), g_bank[5].u_bank.wdata_q[21]$_DFF_P_/CLK at 0.3674, mean 0.4484; 2 of 1496 port registers over
   fail port_skew/func/TT/clk: 0.083215 ns (at most 0.04715), g_bank[5].u_bank.wdata_q[21]$_DFF_P_/CLK at 0.265, mean 0.3482; 8 of 1496 port registers over
   fail port_skew/func/FF/clk: 0.082682 ns (at most 0.04715), g_bank[5].u_bank.wdata_q[21]$_DFF_P_/CLK at 0.207, mean 0.2897; 8 of 1496 port registers over
   fail slew/func/TT: 82.571 ps (at most 60), u_qm.u_link.bist_sel$_SDFFE_PN0P_/CLK; 3 of 10342 pins over

Read on the final database with sign-off's SPEF, one corner a session:
thirteen leaves of the register tree beside banks 4 and 5
(``clkbuf_leaf_282`` to ``285`` and ``353`` to ``361``), each fed from
``clkbuf_0_clk`` through a chain of five BUFx4, clock their registers 85 ps
before the port registers' mean at SS (392 against 476.7 ps) and about
90 ps at FF. The tree step had balanced them on its wire estimate (port
registers 363.9 to 397.1 ps at SS after the tree); on the routed wires the
trunk of the register tree came out about 100 ps slower, for example
102 ps through ``clkbuf_1_0_0_clk_regs`` into a net of 8.4 fF, while the
chains, mostly cell delay, did not. Delaying those leaves by about 50 ps at
FF would meet the skew limit, but hold into their registers at FF is only
33.6 to 45.6 ps, so the delay needs hold repair beside it; that was not
tried. The slow clock pins hang at the far end of one leaf wire of the MBIST
gated clock (``clkbuf_3_3__f_u_mbist.gated_clk``, 87.5 ps at SS at
``u_qm.u_link.bist_sel``).

The views, written from the first final database into a folder of their
own, failed the func model check at SS in 11 figures, all at the two
driver points and on inputs with long port nets: ``apb_pwrite`` hold up to
11.5 ps optimistic and setup 28.1 ps pessimistic, ``apb_presetn`` and
``rst_n`` recovery and removal. The check's ideal-edge points passed. The
other model checks were not run on that database.

The second sign-off
===================

The recorded run at ``dbff100``:

.. code-block:: text

   SIGNOFF FAIL isar_sbuf (not signed off): 25 passed; failed: routing, ir, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack now passes, 96 of 96 items: setup +16.8 ps at SS, hold +2.5 ps at FF
(+32.7 ps at SS), in every mode. Electrical passes (worst slew 313.9 ps at
SS against 320). Routing and IR fail only on their pending rows again: the
router check finds no violation on 69,197 nets after the hold stage's full
route, and the worst static drop is 1.78% on VSS (12.5 mV) and 1.54% on VDD
(10.8 mV), against 2.4%, at 116.0 mW of workload power (estimates: the
SRAM macros have typical views only). The rows are removed at the commit
after the run. Clocks fails as in the first sign-off (81.0 ps at SS, 83.1 ps
at TT, 82.5 ps at FF from the mean, 2 of 1,496 port registers; clock-pin
slew 82.8 ps at TT on 5 pins) and stays open (design review, R13). The
bench, coverage (99.6% of lines, 97.7% of branches), mutants (28 of 30,
19 of 20 in control logic), equiv, LVS, DRC, crossings and goals (workload
throughput 100%) pass.

After the recorded run, ``make signoff`` ran the views, views-check and the
own checks beside the ``--release`` run. The own checks passed 10 of 10
(floorplan rules with 53.05% for the netlist cells and macros and chains of
639 to 640 flops, SLVT 592 of 67,236 cells, clock report, scan shift on all
16 chains, MBIST and reset simulations of the routed netlist, and each
failing case). views-check passed the abstract, the physical netlist and the
netlist sessions of every mode, and failed the func model at SS in the same
11 figures as on the first database (``apb_pwrite`` hold 11.4 ps optimistic,
setup 28.0 ps pessimistic); the model checks after it did not run.
The ``--release`` run ended on the same items as the recorded run, and its
record check compared the 20 recorded figures:

.. code-block:: text

   SIGNOFF FAIL isar_sbuf (not signed off): 26 passed; failed: routing, ir, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Trials on run28's databases
===========================

Two checks of the new scripts ran on run28's databases, outside make, in
folders of their own under /var/cache.

- The ECO of ``1dfe803`` on run28's routed block: the two BUFx2 drivers
  whose nets reached 339.7 ps after run28's ECO were held (FIRM) and kept
  their place and wires through the func, shift and capture sessions. The
  trial was stopped in its ECO route, once run31 had reached that stage.
- The hold route on run28's ``6_hold_place.odb``: the route itself
  reported 0 markers, and the checker, in a session of its own, found 17
  markers between the routed and held nets, the same nets and places as
  run28's sign-off. Run in the route's own session, the checker had found
  none. Routing the 18 nets of those markers again beside held wires gave
  35 markers, so the stage falls back to a full route instead. run31's
  second hold stage took that full route to 0 markers.
