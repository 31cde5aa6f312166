=======================
Isar-SBUF design review
=======================

The plan was reviewed from the requirements and the plan alone, by working
concrete cases through it. Each row gives a case worked step by step, its
severity, the change that followed or the reason for none, and the bench run or
flow check that covers it. Rows 1 to 13 come from the review of the plan, rows
14 to 17 from later work on resets and allocation, and the rest from the
protocol models. Weaknesses that stand open are listed at the end, each with
the case or report that shows it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 31 16

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - With half of the cells multicast to two outputs each, the four-cell
       window releases 1.65 cells (3.3 outputs) a slot and unicast brings 4,
       so egress cannot pass about 91%, below the 99% goal.
     - serious
     - The workload's bitmaps are fixed at two to eight outputs, uniform. The
       91% bound is stated as a property of the window. Unicast permutation
       at line rate must reach 100% with no drop.
     - ``workload``, ``permutation``
   * - 2
     - Output 7 idle, multicast {0,1} then {1,2} queued, then {7} from input
       2. The window stops at the conflict and {7} takes 46 cycles, over the
       44-cycle cap, and longer conflict chains give more.
     - serious
     - The cap holds at zero load (idle outputs, nothing earlier in the list
       or the multicast queue). Waiting behind a conflicting head is
       queueing.
     - ``latency``, ``mcast_order``
   * - 3
     - A bubble, an MBIST start or a core reset cuts a cell after six beats.
       The source keeps the untaken beats, and every later cell on that port
       carries the previous tail and a wrong header, with no way to realign.
     - serious
     - ``in_first`` marks beat 0. A beat at the phase without it is discarded
       and counted. A bubble is written as zeros and flagged with
       ``out_err``. MBIST closes ingress only at cell boundaries.
     - ``ingress_errors``, ``core_reset``
   * - 4
     - With ``in_ready`` high at the phase whenever a cell could start, a
       phase with ``in_valid`` low lets later beats be taken as first beats.
     - serious
     - An idle port is ready only at its phase, and for the 15 cycles after a
       first beat is taken, from a register.
     - ``ingress_errors``
   * - 5
     - With a toggle handshake, a core reset just after an APB write has
       toggled the request leaves the toggle in the core's synchronizer, and
       the core performs the write that APB ended with an error. An APB
       reset with request and acknowledge high drops the request, which the
       core reads as a new one.
     - serious
     - Four-phase handshake. Each reset returns its half to idle, the
       responder waits for the request to be low since its own reset, and the
       requester ends a transfer with an error when it sees the responder's
       reset.
     - ``core_reset``, ``apb_tap_reset``
   * - 6
     - Group table BIST on odd cycles only needs 10 x 256 x 2 = 5,120 cycles,
       over 5,000. An APB write in a BIST cycle either fails a good macro or
       is lost.
     - serious
     - BIST owns every cycle of every macro during a run. APB group accesses
       in that time end with ``apb_pslverr``.
     - ``tap_mbist``
   * - 7
     - In shift, ``clk`` and ``apb_pclk`` asynchronous leave the lockup
       latches untimed. A segment from an ``apb_pclk`` flop to a ``clk`` flop
       without a working latch fails hold at FF by about 130 ps unseen.
     - serious
     - ``clk`` and ``apb_pclk`` are one synchronous pair in shift.
     - shift mode in sign-off (run18: lockup latches timed and met, hold
       met at every corner with +0.9 ps at FF, where run14 missed by 5.3 ps
       at SS from ``scan_in[0]`` into the first flop of chain 0)
   * - 8
     - Scanned flops reset synchronously, so ``in_ready`` stays high for one
       edge after ``rst_n`` asserts. A beat moves on that edge while the port
       resets and is lost uncounted.
     - serious
     - ``in_ready`` and every egress output are gated by the asynchronously
       asserted reset.
     - ``core_reset``
   * - 9
     - The synthesis estimate at ``MCQ_DEPTH`` 64 is 41,700 cells, and 32 to
       96 entries only reach 39,600 to 43,800, short of the planned 50,000.
     - serious
     - The planned size counts the routed block's cells as handed over (hold
       buffers, repeaters and clock tree included). If the parameter cannot
       reach it, the planned size is corrected, never padded.
     - first synthesis and placement counts in the run records, size check in
       sign-off (run18: passes)
   * - 10
     - The outline was sized from pre-scan cell area. Scan replacement adds
       about 700 um2, and the floorplan reads 55.1%, not 53%.
     - moderate
     - 53% counts scan-inserted cells and macros, giving about 227 x 151 um.
     - ``scripts/check_floorplan.tcl``
   * - 11
     - The earliest rewrite of a returned address comes three cycles after
       output 7's last read, and outputs 6 and 7 read their descriptors after
       input 7 may have rewritten them. The error flag can change before
       output 7's last beat.
     - serious
     - Each output reads its descriptor before the free point and samples
       the error flag at it. The writer updates the flag only with its last
       beat. Returned addresses wait for the next frame (row 17), which
       makes the reuse margin five cycles at every bank.
     - ``model_cases``, ``drops``
   * - 12
     - Under overload, returned addresses go to inputs in phase order after
       the point, so the last inputs lose every cell when fewer than eight
       are free.
     - moderate
     - Free cells are shared fairly (row 17), and the bench reports drop
       shares per input.
     - ``drops``
   * - 13
     - Banks at R0 and MY put write and control pins at the north end of
       each channel and read pins at the south, against the data flow.
     - moderate
     - Pairs are R180 and MX, so writes enter from the south and reads leave
       north. The group, link and descriptor macros sit at the west end of
       the north strip.
     - ``scripts/check_floorplan.tcl``, congestion map at global route (run16:
       no overflow)
   * - 14
     - A core reset shorter than the crossing's round trip is never seen by
       the APB or TAP side, which then waits forever for an acknowledge. APB
       hangs, and later TAP starts of MBIST are lost.
     - serious
     - Each requester has a core-reset flag in the core domain that resets to
       1 and clears only after that requester acknowledges it. The requester
       ends its transfer with an error.
     - ``core_reset``
   * - 15
     - An asynchronous reset edge reaching synchronous-reset flops in the
       middle of a group table write can change the macro's enable or address
       within the cycle and corrupt a word that was not addressed.
     - serious
     - Scanned flops take the synchronously asserted ``rst_sync_n`` of
       ``reset_sync``. Only ``in_ready``, the egress outputs, the APB
       outputs and the APB request are gated by ``rst_async_n``.
     - ``core_reset``
   * - 16
     - The plan promised that an APB reset in mid-transfer never produces a
       write. That cannot be met, because the core may already have written
       when the APB side resets.
     - moderate
     - A write interrupted by a reset takes effect completely or not at all.
       After ``apb_pslverr`` the outcome is unknown and software rewrites.
     - ``apb_tap_reset``, ``core_reset``
   * - 17
     - The rotating-priority sharing rule drops a cell while a free address
       exists, which the drop rule forbids.
     - moderate
     - The exact rule keeps returned addresses pending until input r's
       allocation in the next frame, with r rotating each frame. A cell is
       dropped only when nothing is allocatable at its own allocation.
     - ``drops``
   * - 18
     - In the protocol model, input 5 sends a zero-bitmap multicast cell,
       which is dropped at 14 and returned at 15. In the next frame the
       address goes to input 5 again at cycle 11, before the dropped cell's
       bank 7 write at 12.
     - none
     - No fix needed. The sequence is legal, because a new owner's bank b
       write always follows the old writer's (six cycles at least). The
       dropped cell does not write its error flag.
     - ``model_cases``
   * - 19
     - In the protocol model, a multicast cell read by output 7 returns at
       the point and is handed to input 5 while output 7 still has banks 6
       and 7 to read.
     - none
     - No fix needed. A reader at output j and a new writer at input r are
       19 + 2r - 2j cycles apart on every bank, at least 5.
     - ``model_cases``, ``drops``
   * - 20
     - Pipeline model with the advance owed whatever the length: input 5
       sends a unicast cell to output 0, appended at 12 and taken at 15, which
       empties the list. At cycle 0 of the next frame output 0's head advance
       reads the link entry of the removed head, and a head appended since is
       lost.
     - serious
     - The advance is decided at the point from the length after the removal.
     - ``model_cases``
   * - 21
     - A multicast cell overtakes an earlier unicast cell from the same input
       to the same output, which an order check across kinds would report as
       a fault.
     - minor
     - Order is specified within each kind only, and the bench checks it so.
     - ``mcast_order``

Surviving mutants
=================

On the RTL of ``115f0c2``, the sign-off draw leaves two of the 30 mutants
over all modules and one of the 20 in control logic. We read each against
the specification and the netlist that the draw mutates, and argue that none
changes an output in the modes that the block is specified for. None of the
three is proved: the draw's proof gave up on each. A third survivor of the
same draw, a stuck write of error flag 197, showed that no bench case filled
the buffer with errored cells. The ``drops`` case now does (it reads out
every address with good and with errored cells), and catches it.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Mutant
     - Change
     - Why the ports cannot show it
   * - ``unicast_lists.sv``, the output match of an append stuck at 1
       (draw 18)
     - an append writes the head of every empty list
     - an empty list's head reaches only reads and address flops whose
       enable or valid bit is low, and the list's first append writes it
   * - ``queue_manager.sv``, the zero-bitmap drop stuck off in the
       error-flag enable (draw 26)
     - a cell dropped for a zero bitmap still writes its error flag
     - the late write lands by cycle 30 of the drop's frame, the address's
       next owner writes its own flag at cycle 32 or later, and the flag is
       sampled only at the point after that owner is read
   * - ``queue_manager.sv``, the reset of the unicast share counts stuck off
       (draw 94, control logic)
     - in the netlist only the increment of output 7's count loses its
       reset, so a grant to output 7 at a reset edge adds one
     - ``flush`` blocks every grant, and a core reset holds the queue
       manager for at least two edges, the second of which has no grant and
       clears the count; only a one-edge reset pulse with ``test_mode`` high
       shows it, which the integration notes rule out

Open weaknesses
===============

These stand in the block as handed over. Each row gives the case or report
that shows the weakness, why it stands, and what to run to see it. Figures
name their run. The multicast share run was made on the frozen RTL for this
list, and the other rows were read from the reports and records named.

.. list-table::
   :header-rows: 1
   :widths: 4 18 36 24 18

   * - #
     - Weakness
     - Case or evidence
     - Why it stands
     - Shown by
   * - W1
     - Multicast-queue-full drops are not shared out
     - Every input sends back-to-back multicast cells to group {3}. The
       window releases one cell a frame, and the freed entry always goes to
       input 6's push in slot 0. Over 64 frames inputs 0 to 5 and 7 drop 59 or
       60 of their 64 cells each and input 6 none. With groups of two to four
       outputs (one to four cells released a frame) input 6 drops none, input
       7 drops 36 and inputs 0 to 5 drop 57 to 59 of 64. Buffer-full drops in
       the same run are fair (74 to 104 of 710 an input).
     - Fixed. Freed entries are offered in place order from the rotating
       first input (the plan, Multicast queue room). Release 1.1 made the
       change as an ECO on release 1.0.3's routed database, and release 1.2
       builds it from the RTL. In run21 the share bench passed all three
       overload runs (51 to 53 of 417 and 46 to 53 of 390
       multicast-queue-full drops an input) and its 512-frame run.
     - ``make bench-mcast-share`` and the two extra benches of the sign-off
       configuration, which failed on both multicast runs of release
       1.0.3's RTL. The bench case ``drops`` prints the same shares but fails
       only when there are no drops at all.
   * - W2
     - The queue manager pipeline model is cut down
     - ``qm_pipeline.m`` has three cells, inputs 0 and 5, outputs 0 and 7 and
       the join place r = 0 only. It leaves out inputs 6 and 7 (allocation and
       append in the point cycle, the first multicast push after a release),
       multicast cells from input 0, two entries sharing a packed word, MBIST,
       group table writes, misaligned beats and the full queue depth.
     - With four cells it did not finish within five minutes (plan, Protocol
       models).
     - ``make model`` (not rerun for this list); the left-out cases rest on
       the bench cases ``model_cases`` and ``drops``.
   * - W3
     - SS and FF parasitics are the same
     - The kit has one set of extraction rules (``rcx_patterns.rules``), so
       setup at SS and hold at FF see the same wires. run18 reports 164.49 pF
       of wire capacitance at SS, TT and FF alike.
     - No other rule set exists for the kit.
     - run18 sign-off, parasitics figures
   * - W4
     - One RTL compare point rests on random cycles
     - In run18's RTL check, as in those of run13 to run16, 1 of 32,542
       compare points (``u_control.access[41]``) is not proved and rests on
       64 random runs of 20,000 cycles without a difference. The comparison
       holds ``scan_en`` and ``test_mode`` low and leaves ``scan_out`` out, so
       the scan paths rest on the zero-delay shift simulation alone.
     - The prover did not close that point.
     - run18 sign-off, ``rtl`` check notes; ``make scan-sim``
   * - W5
     - ``apb_penable`` is not read
     - The APB slave takes a transfer when ``apb_psel`` is high and it is
       idle. A master that breaks the APB phases is not detected, and an
       access whose setup phase falls while the slave is held in reset is
       taken in its access phase. The pin has no load, no wire in the layout,
       no SPEF entry and no arc in the timing models, which the chip's lint
       and timing checks will report.
     - The slave needs no more than ``apb_psel`` to take a transfer, and the
       RTL is frozen (``rtl/apb_slave.sv``).
     - the views of run18 (``make views-check`` lists ``apb_penable`` as the
       one driver without parasitics)
   * - W6
     - Fixed: CI took longer than it aims to
     - ``make ci`` took 45 minutes with 4 threads against an aim of 20, most
       of it in placement. It now runs the function checks beside the flow and
       places for the checks alone, and took 10:41 (``runs/ci_timing.rst``).
     - CI ran a full placement and scan stitching, because its floorplan, scan
       and early sign-off checks need a placed database.
     - ``.ci/run`` with an empty ``HOME`` (``runs/ci_timing.rst``)
   * - W7
     - The abstract obstructed the monitor keep-out (fixed)
     - run13's ``isar_sbuf.lef`` has one obstruction from (0, 0) to
       (242.622, 162.540) on every layer M1 to M9, while the layout leaves
       x 0 to 49.194, y 121.230 to 162.540 free on M1 to M7 for the monitor.
       The abstracts written from the databases of run13, run14, run16 and
       run18 with the current views script leave the keep-out free on M1 to
       M7 and obstruct the rest of the outline on M1 to M9.
     - ``write_abstract_lef -bloat_occupied_layers`` covers the outline.
       ``flow/views.tcl`` now cuts the keep-out out of M1 to M7, taking it
       from the final database.
     - ``make views-check``, abstract session. It fails on run13's abstract
       (2,032.204 um2 of the keep-out covered on each of M1 to M7) and
       passes on the new ones.
   * - W8
     - The macro power may be counted twice
     - run18's workload power of 106.11 mW holds 75.77 mW at the macros:
       38.77 mW from the kit's macro views and 37.00 mW of stated power added
       on top. The drop analysis takes the same figures (7.8 mW at the link
       macro, 7.0 mW at a bank). Both rails pass with them at run18, so the
       drop limit does not rest on the question.
     - The sign-off configuration adds the stated figure, and the macro
       views are typical only. Either way the figure is an estimate.
     - run18 sign-off, power and ir reports
   * - W9
     - Only the group table fault is run on the netlist
     - ``make mbist-sim-fault`` fails macro 10 alone on the routed netlist.
       Faults in the other ten macros are run on the RTL only (bench case
       ``mbist_faults``).
     - One fault case was written for the netlist.
     - ``make mbist-sim-fault``
   * - W10
     - Netlist simulations carry no delays
     - The scan shift, MBIST and reset simulations of the routed netlist are
       zero-delay, and the MBIST one runs the core clock at 1 ns. Capture is
       not simulated on the netlist.
     - Timing is left to sign-off.
     - ``make scan-sim``, ``mbist-sim``, ``reset-x-sim``
   * - W11
     - The bump model is an assumption
     - Sign-off feeds each bump as a 16 um landing pad, on 15 VDD and 12 VSS
       sites. run14 to run18 placed them on their own die width
       (242.622 um). run13 had run with the die width of run07 in
       ``scripts/bump_sources.py`` (242.028 um), which gives the same sites,
       so its drop was unaffected.
     - The chip's bump size is not known to the slice.
     - ``scripts/bump_sources.py``
   * - W12
     - Sign-off items open at run16 (fixed)
     - run16's router check of the final database found 8 M3 and 1 M4 corner
       spacings, and DRC 3 M3 corner-to-corner spacings (M3.S.6) at the
       places of three of them, all on wires that its hold stage routed again
       beside held wires, seven on ``net18310``. run17 kept the clock cells in
       place through the ECO and was left with one such spot. In run18 the
       ECO buffers every scan-in pin under 15 ps of hold in ``shift``, the
       hold stage found no pin under its 2 ps margin and routed nothing, and
       sign-off passes ``routing`` and ``drc`` with every other check
       (``SIGNOFF PASS``, 28 passed).
     - The hold stage still routes beside held wires whenever it has a pin to
       mend, so a later run in which it does can bring the markers back.
     - run18 sign-off, ``routing`` and ``drc`` checks; the hold stage's log
       (0 buffers, nothing routed)
   * - W13
     - The timing model has no earliest clock-to-output
     - Each output arc of the model holds the latest clock-to-output alone.
       On run18's database ``out_err[7]`` has its earliest path at 514.2 ps
       in the block against 787.4 ps in the model at SS, and 301.8 ps
       against 484.5 ps at FF, so a chip hold check on the egress pins with
       the model is optimistic (run14: 602.2 against 882.3 ps at
       ``out_err[7]`` at SS).
     - Fixed in release 1.1.1 (run23, signed off in run24): each mode and corner has a pair of
       models with the earliest and the latest arcs, written by
       ``flow/timing_model.tcl``. ``write_timing_model`` writes one
       clock-to-output table per arc and stays as the check's failing case.
     - ``make views-check``, model checks, which compare every output's
       earliest arc with the block and fail on the writer's models at
       ``out_err[7]``
   * - W14
     - Port register spread over its limit at TT and FF
     - In run14's sign-off the ``clk`` port registers stand up to 56.9 ps
       from their mean at TT and 61.0 ps at FF, against 47.15 ps (5% of the
       period). 209 of 1,495 registers are over at TT and 234 at FF, the worst
       ``g_ingress[4].u_ingress.hdr_dest[7]``. SS passes at 46.4 ps. run13's
       tree passed at every corner, and so do those of run15 to run18
       (run18: 29.8 ps at SS, 25.8 ps at TT, 23.4 ps at FF).
     - The leaves are balanced at SS on placement estimates. Cell delays
       shrink at TT and FF and wire delays do not, so a branch whose delay is
       mostly wire ends late at the faster corners. The worst register hangs
       on ``clkbuf_leaf_77_clk_regs`` at the end of a long wire, a stage of
       142.6 ps at SS and 128.2 ps at FF. run13 passed with the same method
       on a small margin, so the balance has to be judged at every corner.
     - sign-off ``clocks`` check, port spread at TT and FF

Release 1.1 review
==================

The release 1.1 rule (Isar-SBUF interface, Drops, and the plan's section
Release 1.1) was reviewed from the requirements, the plan section and the
RTL patch, by working cases through them with short simulations on the
patched copy. Each finding below was shown by a failing case. The status
column gives what was done about each.

.. list-table::
   :header-rows: 1
   :widths: 4 30 30 20 16

   * - #
     - Finding and failing case
     - Fix
     - Status
     - Covered by
   * - E1
     - The reference model still refused a push only at 32 cells, so 8 of
       the 12 bench runs failed on the patched copy (first difference in
       ``apb``: input 6's push at cycle 4387 with r = 7 and 25 cells is
       dropped by the RTL and queued by the model).
     - The model refuses at count + ((p - r) mod 8) >= MCQ_DEPTH, with the
       phase of r branched while it is open and pinned after a core reset
       (``eco/tb.patch``).
     - fixed
     - the ECO configuration's bench, all 12 runs pass
   * - E2
     - The documents say "r of the frame", which for inputs 6 and 7 reads
       as the frame of allocation. Their pushes fall in the next frame, where
       the RTL uses the next r; a model built on the other reading fails 4
       runs.
     - State that r is the index in force at the push cycle, one more than
       at allocation for inputs 6 and 7.
     - fixed: the interface's Drops and the plan's Rule say so
     - E1's model
   * - E3
     - Freed entries are not offered in place order: in ``mcast_order``, in
       the frame from cycle 1987 (r = 1), input 6 at place 5 is accepted at
       26 cells and input 4 at place 3 is then refused at 29. Over 512 frames
       of overload on groups of 2 to 4 outputs input 6 gets 159 cells in and
       input 5 gets 70. The share bench's 64 frames pass.
     - Hold entries back only for lower places whose push still comes later
       under the same r (a function of six bits, no register): input p finds
       the queue full at MCQ_DEPTH - h(p, r) cells. The reference model takes
       the same rule.
     - fixed (``eco/rtl.patch``, ``eco/tb.patch``)
     - the share bench over 512 frames (``+test=mcast_share_long``, an
       extra bench of the ECO configuration), which also bars any input under
       80% of an even share of the cells taken in: on the E3 rule input 5
       took 72 of 816 and input 6 164, and it fails; on the fixed rule the
       fewest is 91 of 808 and it passes
   * - E4
     - With only some inputs overloaded, r steps past idle inputs: inputs
       2, 3 and 4 on group {3} drop 120, 150 and 213 in 256 frames, and
       inputs 0 and 1 on groups of 2 to 4 pass 1,001 cells against 1,052 in
       release 1.0.3.
     - A queue pointer past the last input that took an entry at the limit
       and a mask of inputs refused in the previous frame (11 flops), or a
       narrower claim in the documents. Release 1.1 takes the narrower claim:
       the interface's Drops and the plan's Rule claim an even share for
       overload on every input only. Registers would change the clock tree
       and the scan chains of the routed block, which this ECO keeps.
     - open as a weakness (documents narrowed)
     - none: no bench run overloads a subset of the inputs
   * - E5
     - The plan's timing argument took the bitmap from the macro; it comes
       from a flop, and the count's path had 39.5 ps at SS. The new cone
       maps to about 118 ps more than the old compare.
     - Register the place one cycle earlier, or map the compare for depth
       and resize the touched release cells; run20 read -42.4 ps on
       extraction. Release 1.1 maps the compare's shallow form and repairs
       on the routed change's extraction by threshold swaps of cells on the
       touched paths.
     - fixed: setup +6.0 ps at SS in run21's sign-off
     - run20 (``runs/run20_eco.rst``), run21 (``runs/run21_eco.rst``)
   * - E6
     - The interface's Meeting-requests row still gives input 6 first, and
       the documents give 32 - k where the RTL uses MCQ_DEPTH - k.
     - Write MCQ_DEPTH - h (32 in this release) and update the row and W1.
     - fixed: Drops, the Meeting-requests row and the plan say MCQ_DEPTH
     - reading

Release 1.1.1 review
====================

The release 1.1.1 models were reviewed from the requirements, the hand-off and
integration notes and the plan's section Release 1.1.1, by working the chip's
cases through them in OpenSTA against the routed netlists with their SPEF:
hold on an egress pin at FF with a sharp edge, a 320 ps edge at ``clk``, scan
shift from one slice into the next at FF, the TAP at 50 MHz, and a chip that
loads two model pairs. Cases 1, 2 and 4 agreed within 2 ps without derates.
Each finding below was shown by a failing case.

.. list-table::
   :header-rows: 1
   :widths: 4 34 30 16 16

   * - #
     - Finding and failing case
     - Fix
     - Status
     - Covered by
   * - T1
     - Under the chip's 5% OCV the nominal models were optimistic at every
       input: ``in_data[247]`` hold at SS flat -77.5 ps against -40.2 ps on
       the model, ``in_valid[2]`` setup 38.7 ps, ``scan_en`` setup in shift
       56.3 ps, the two-slice chains 14.8 to 19.4 ps in hold at FF. A check
       arc holds the slice's data path and tree, and the timer does not
       derate a check.
     - The checks are written with the block's derates, late data against an
       early clock and the reverse. Delay arcs stay nominal for the chip's
       derates, and the notes ask for clock and data derated alike.
     - fixed
     - the model checks, which apply the block's derates on both sides
   * - T2
     - Two pairs in one session give a hybrid: read func then capture, the
       slice links to func's cell and takes capture's tables, so
       ``out_err[7]``'s latest arc reads 516.5 ps against 766.1 ps at SS,
       with only warning STA-1111.
     - One pair per session, stated in the integration notes with the
       warning to watch. A single pair with mode conditions was not tried.
     - open, documented
     - none: no check loads two pairs
   * - T3
     - A 320 ps edge at an input gave edges over 320 ps at the first load
       inside the slice on 776 of 777 inputs, 359.8 ps after
       ``apb_pwrite``'s 17.7 fF port wire, which the chip could not see.
     - Each input's maximum transition is the edge at which its loads reach
       320 ps (280.2 ps at ``apb_pwrite``). Outputs likewise get their
       maximum capacitance from their own 320 ps edge (44.51 fF at twelve
       ``scan_out`` pins at SS, which reached 331.1 ps at 46.08 fF).
     - fixed
     - the limits in the models; no check drives past them
   * - T4
     - A flop's output or an ``INVx1`` driving ``apb_pwrite`` read its hold
       21.2 ps pessimistic, past the 20 ps bound. The fast model's input
       capacitance (pins and 80% of the wire) is set for a ``BUFx2``.
     - The integration notes require a ``BUFx2`` or stronger driver, as the
       port budgets already assume.
     - open, documented
     - the model checks drive with ``BUFx2`` and ``BUFx6f``
   * - T5
     - The integration notes gave the ``clk`` mean arrival without the edge
       it assumes: 397.0 ps at SS with the SDC's ``BUFx2``, 384.5 ps with a
       5 ps edge and 420.7 ps with a 320 ps edge.
     - State the driver, and the spread over the edge.
     - fixed in the notes
     - reading
   * - T6
     - The notes still gave run18's model check (93 figures), W13 as open,
       the old clock tree span, and supply pins first where the pin order
       puts them last.
     - Notes updated; the models list ``VDD`` and ``VSS`` last.
     - fixed
     - reading, the abstract check's pin order
   * - T7
     - Found after the review, from the hand-off notes' own statement: the
       shift model held ``rst_n`` and ``apb_presetn`` high, where sign-off
       times them free in shift. Test mode takes them through the reset
       bypass to 752 and 34 outputs, so the model carried none of those 786
       paths nor the two pins' recovery and removal checks, and a chip that
       left them free in shift timed none of it.
     - The shift model leaves them free. Each input-to-output pair is a
       combinational arc over the input's edge and the load, and the
       clock-to-output arcs are taken with those paths set false. The model
       check compares each output's earliest and latest arrival from those
       inputs.
     - fixed
     - the shift model checks at SS and FF

Release 1.2 to 1.4 review
=========================

Release 1.2 builds the block from the RTL with release 1.1's rule, and
repairs what bench cases written from the interface notes showed in the
released RTL. Release 1.3 adds each output's unicast share, which closes R3,
and releases 1.3 and 1.4 add the fixes R7 to R12. R6 and R13 are open. Each finding below was shown by a failing case or a
report.

.. list-table::
   :header-rows: 1
   :widths: 4 34 30 16 16

   * - #
     - Finding and failing case
     - Fix
     - Status
     - Covered by
   * - R1
     - A ``rst_n`` or ``apb_presetn`` pulse that holds no rising clock edge
       opened ``in_ready``, the egress outputs, the APB outputs and the APB
       request for one cycle before the synchronous reset cleared the flops
       behind them. The port gate was released from the synchronizer's
       output, at the edge at which ``rst_sync_n`` only fell. On the released
       RTL, ``in_ready`` read 0xFF and every egress port sent a beat of a cut
       cell in the cycle from the second edge after the release, and an
       MBIST_CTRL read set up in the second ``apb_pclk`` cycle after the
       release completed at once with 0.
     - Two more stages, reset by the synchronizer's output, release the gate
       at the edge that releases ``rst_sync_n`` (the plan, Resets).
     - fixed
     - bench ``core_reset`` and ``apb_tap_reset``
   * - R2
     - After ``tap_trst_n`` the TAP ignored TMS on the first two rising
       ``tap_tck`` edges, because its flops took the release of a reset
       synchronizer. A scan of IDCODE started at the first edge read 0.
     - The TAP flops take ``tap_trst_n`` itself, timed for recovery and
       removal against ``tap_tck``. The falling-edge TDO flop takes its
       reset from a rising-edge flop that follows the pin.
     - fixed
     - bench ``apb_tap_reset``, four release offsets
   * - R3
     - The workload run measured throughput 48 frames after traffic started,
       while the buffer was still filling, and on 96 groups. In steady state,
       on 1,024 groups as the plan defines the workload, the lowest of four
       8,000-frame windows is 97.68% against the 99% goal.
     - The workload run measures in steady state (the plan, Throughput).
       The lists had no length limit, so their lengths wandered over the
       whole buffer and an output whose list ran empty idled where multicast
       missed it. Each output now has a unicast share of 28 cells (the plan,
       Allocation), and every seed sends every beat.
     - fixed
     - bench ``workload`` and ``unicast_share``
   * - R4
     - The first layout of this RTL (run25) missed setup by 105.6 ps at
       global route on the cell-out counters, because synthesis rippled the
       32-bit carry behind the events' long wires. The same RTL had 130 ps
       more slack on that path in release 1.1.1's synthesis, so the margin
       rested on ABC's choices.
     - Each counter's upper half takes its carry from a flag set a cycle
       ahead (the plan, RTL freeze).
     - fixed
     - run26's timing
   * - R5
     - views-check reported a failed model comparison as passed. Each model
       check ran its steps in a brace group piped into ``tee``, whose exit
       status the step took, and its log grep read only ``[ERROR`` and
       ``[WARNING`` lines. In run26 the shift model's compare at SS ended in
       an error and views-check still reported every check passed.
     - The pipe status is set outside the group, and the grep also reads
       ``Error`` lines.
     - fixed
     - the shift model check at SS on run26's views
   * - R6
     - The shift model at SS is 5.1 ps optimistic, against the 5.0 ps
       tolerance, in the earliest fall of ``apb_prdata``, ``apb_pready`` and
       ``apb_pslverr`` at one driver point of the check (69 figures). Every
       other model and corner agrees within 4.9 ps optimistic and 15.0 ps
       pessimistic, where run24 agreed within 2.5 and 8.0 ps. On run31's
       views the func model at SS missed in 11 figures, all at the two driver points and on inputs with long port
       nets: ``apb_pwrite`` hold up to 11.4 ps optimistic and setup 28.0 ps
       pessimistic, ``apb_presetn`` and ``rst_n`` recovery and removal; the
       checks after it did not run.
     - none yet. The figures point at the lumped port capacitance of the
       models, which a driver sees in place of the shielded RC net; this
       was not traced further
     - open, in ``signoff/pending``
     - ``make views-check``

   * - R7
     - The first unicast share of 24 cells left the buffer short of full:
       eight lists at 24 and a full multicast queue hold 224 cells, and the
       cells in flight never made up the rest, so the allocator's path for
       an empty free set could not be reached at ``MCQ_DEPTH`` 32 and the
       top addresses stayed idle. A stuck term in the allocator's take
       logic, which leaks one address, then passed every bench case.
     - The share is 28 cells, so eight shares and the queue make up the
       whole buffer (the plan, Allocation).
     - fixed
     - bench ``workload`` and ``drops``
   * - R8
     - The ECO route lays every wire again from its guides, and in run28 it
       left two BUFx2 nets of eight loads at up to 339.7 ps at SS, over
       the 320 ps limit. The threshold swaps cannot speed up an SLVT driver.
       Both nets were at 268 ps on the route's extraction, under the 288 ps
       (90% of the limit) at which the ECO notes a pin; the repair round
       moved their drivers by one row, and the ECO route laid the 75 um
       nets again with 11% more wire capacitance. The hold stage's repair
       (a BUFx6f, routed again with the hold nets beside held wires) then
       left 17 spacing markers that sign-off's router check finds and the
       flow's own route did not report.
       A mark at 80% of the limit, with such nets repaired on the placement
       estimate, was tried on run28's routed block (run30) and left 60 pins
       on nine nets over the limit (worst 383.0 ps), so it was taken out:
       the ECO route's slew on a long net varies by more than the estimate
       sees.
     - The ECO makes the driver and loads of each net from 75% to under
       90% of the limit on the routed extraction FIRM, so that they keep
       their place and wires, and a resized FIRM cell is made PLACED before
       each legalization. The hold stage's route is read by the router's
       checker in a session of its own, and a marker between a routed net
       and another sends the block to a full route from its guides.
     - fixed: in run31 electrical passed on both sign-offs and the router
       check found no marker; the second hold stage found 19 markers and
       its full route left 0 after 36 iterations
     - the sign-off routing and electrical checks
   * - R10
     - The worst VDD drop, 17.2 mV (2.46%, over the 2.4% limit) in run28 and
       16.7 mV in run26, sat in the middle of the first row above the
       abutting banks 3 and 4, against 4 mV one row higher. The core grid
       kept off each macro by the 1.0 um halo, so its M5 straps stopped
       14 nm short of that row's VDD rail, which had no via to M5 along the
       banks' 33.5 um and was fed from its two ends.
     - The core grid's halo is 0.5 um above and below each macro, so its
       straps cross the first rail there (21 vias on that rail, none
       before); beside the pin edges it stays at 1.0 um.
     - fixed: run31, the first layout with these vias, met the 2.4% drop
       limit on both rails (estimate)
     - the sign-off IR check of the next layout
   * - R11
     - run29's detailed route did not converge (171 markers after 16
       iterations, then 478) on one 20 x 20 um window north of bank 5. The
       window holds 264 AO222x2 and 226 AO32x1 of the allocator's decode of
       the sixteen returned addresses into its 256-bit returned set, against
       124 and 122 in run28, whose route converged; the RTL of the decode is
       the same, and synthesis mapped it into 870 AO222x2 against 824.
       Padding those masters in placement (run29b) did not move them.
     - The allocator gathers the returned set over the frame in a
       returning bitmap: read j in slots j and j+8, a drop in its own
       cycle. Two one-address decodes replace the sixteen, and synthesis
       keeps 31 AO222x2 against 870 (the plan, Free rule and reuse margin).
       run31's route left 0 markers after its 8th iteration.
     - fixed
     - the detailed route's markers by iteration
   * - R12
     - run31's first sign-off found nine hold misses at FF, up to -2.8 ps,
       from ``in_data[12]`` into ``g_ingress[0].u_ingress.beat_q[12]`` and
       other ingress port pins, where the flow had read +2.1 ps or better.
       Every flow session read the SDC before the SPEF, and the clock at an
       input budget's reference pin, once the SDC had timed it, kept its
       earlier arrival: 276.5 ps against 271.2 ps at FF. The same netlist
       and SPEF gave -2.8 ps with the SPEF read first.
     - The hold stage takes its pins from a session per mode with the FF
       libraries alone and the SPEF read first, and buffers data pins as
       well as scan-in pins; the final report reads the SPEF first. The ECO
       and threshold-swap sessions still read the SDC first.
     - fixed: run31's second sign-off met hold in every mode and corner
       (+2.5 ps at FF), after 35 hold buffers
     - the sign-off slack check
   * - R13
     - run31's sign-off failed the port skew of ``clk`` at every corner (up
       to 83.2 ps from the mean at TT, against 47.15 ps) and the clock-pin
       slew at TT (82.6 ps at ``u_qm.u_link.bist_sel``, against 60). Thirteen
       leaves of the register tree beside banks 4 and 5, each fed from
       ``clkbuf_0_clk`` through five BUFx4, clock their registers about
       85 ps before the port registers' mean at SS and 90 ps at FF: the tree
       step balanced them on its wire estimate, and the routed trunk of the
       register tree came out about 100 ps slower. The slow pins lie at the
       far end of a leaf wire of the MBIST gated clock.
     - none yet. Delaying those leaves by about 50 ps at FF would meet the
       skew limit, but hold into their registers at FF is only 33.6 to
       45.6 ps, so hold repair must go with it; a buffer beside the far
       pins of the MBIST leaf would mend the slew.
     - open, in ``signoff/pending``
     - the sign-off clocks check
   * - R9
     - No bench case carried the misaligned-beat counters, or port 2's
       cells-in and no-buffer counters, past 65,535, and no case filled a
       unicast share before MBIST. A lost upper-half carry of those
       counters, or share counts kept across MBIST, passed the bench.
     - Cases ``misaligned_wrap``, ``drop_counters_wrap`` and
       ``mbist_share``, each run after another case in the same run.
     - fixed
     - the mutant draw of the sign-off run
