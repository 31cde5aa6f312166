===================
Isar-SBUF interface
===================

Isar-SBUF takes cells on eight ingress ports and sends them on eight egress
ports, one cell per port every 16 cycles of ``clk``. A cell is 16 beats of 64
bits with a header (destination port or multicast group, length, class) that is
sampled with the first beat. Software reaches the group table, the counters and
the memory BIST through APB, and the TAP reaches the memory BIST. Buses carry
port k in bits ``[W*k +: W]`` for a field of W bits.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 12 60

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 0.943 ns (10 ns in scan shift)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously
   * - ``in_valid``
     - in
     - 8
     - clk
     - ingress beat valid
   * - ``in_ready``
     - out
     - 8
     - clk
     - ingress beat accepted when high with ``in_valid``
   * - ``in_first``
     - in
     - 8
     - clk
     - first beat of a cell
   * - ``in_data``
     - in
     - 512
     - clk
     - beat data, 64 bits a port
   * - ``in_mcast``
     - in
     - 8
     - clk
     - header: multicast cell
   * - ``in_dest``
     - in
     - 80
     - clk
     - header: 10 bits a port, output in bits 2:0 (unicast) or group 0 to 1,023
       (multicast)
   * - ``in_len``
     - in
     - 64
     - clk
     - header: length in bytes, 1 to 128, carried unchanged
   * - ``in_class``
     - in
     - 24
     - clk
     - header: class, 3 bits a port, carried unchanged
   * - ``out_valid``
     - out
     - 8
     - clk
     - egress beat valid (no ready: every beat is taken)
   * - ``out_first``, ``out_last``
     - out
     - 8, 8
     - clk
     - first and last beat of a cell
   * - ``out_data``
     - out
     - 512
     - clk
     - beat data
   * - ``out_mcast``, ``out_dest``, ``out_len``, ``out_class``
     - out
     - 8, 80, 64, 24
     - clk
     - the cell's header as received, held for all 16 beats
   * - ``out_src``
     - out
     - 24
     - clk
     - ingress port of the cell, 3 bits a port
   * - ``out_err``
     - out
     - 8
     - clk
     - with ``out_last``: a beat of this cell was missing at ingress
   * - ``apb_pclk``, ``apb_presetn``
     - in
     - 1, 1
     -
     - APB clock (10 ns) and reset (active low, asserted asynchronously)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - apb_pclk
     - APB3 control
   * - ``apb_paddr``, ``apb_pwdata``
     - in
     - 12, 32
     - apb_pclk
     - byte address, write data
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - apb_pclk
     - read data, ready (may wait), error
   * - ``tap_tck``, ``tap_trst_n``
     - in
     - 1, 1
     -
     - TAP clock (20 ns) and reset (active low, asserted asynchronously)
   * - ``tap_tms``, ``tap_tdi``
     - in
     - 1, 1
     - tap_tck rise
     - IEEE 1149.1 mode select and data in
   * - ``tap_tdo``
     - out
     - 1
     - tap_tck fall
     - data out, 0 outside Shift-IR and Shift-DR (never tri-stated)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - shift clock
     - scan chains
   * - ``scan_en``
     - in
     - 1
     - shift clock
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode: resets follow their pins, used in shift and capture

Ingress
=======

Input i has its phase at slot 2i. ``slot`` counts 0 to 15 and is 0 in the
cycle that starts at the fourth ``clk`` edge after ``rst_n`` is released. Ready
for a phase is decided in the cycle before it.

* An idle port raises ``in_ready`` only in its phase. A transfer there with
  ``in_first`` high starts a cell (beat 0), and ``in_ready`` then stays high
  for the next 15 cycles (beats 1 to 15). The header is sampled with beat 0.
  The port is ready again at its next phase, so cells can follow back to back.
* A transfer in the phase with ``in_first`` low is a misaligned beat. It is
  discarded and counted, and the port stays idle, so a source realigns on its
  next first beat. A phase with ``in_valid`` low leaves the port idle and is not
  counted.
* Inside a cell, ``in_first`` is ignored and the beat is data.
* A cycle inside a cell with ``in_valid`` low is a missing beat. The beat is
  written as zeros and counted, and the cell goes out with ``out_err``.
* ``in_ready`` does not depend on ``in_valid`` in the same cycle.
* While the memory BIST has ingress closed, ``in_ready`` stays low at the
  phase. A cell in progress completes.
* After a core reset, ports 1 to 7 are first ready at their phases in the first
  frame, and port 0 at slot 0 of the second frame.

Drops
-----

A cell accepted at its first beat is never refused later. It may still be
dropped and counted, at input p, for one of three reasons:

* No buffer: nothing is allocatable when input p allocates (cycle 2p+1 of its
  frame), or the cell is unicast and its output already holds its share (see
  Unicast share below). Cells freed at a scheduling point join the allocatable
  set in the next frame just before input r allocates, and r advances by one
  at every point, so under overload each input is first in line once in eight
  frames.
* Zero bitmap: the group's bitmap read at lookup is zero. This is counted as
  a zero bitmap even when the multicast queue is also full.
* Multicast queue full: the queue has no room for input p when it pushes
  (cycle 2p+4), by the rule below.

The entries that a release frees are offered in place order.
The place of input p is k = (p - r) mod 8, where r is the allocator's index in
force at p's push (cycle 2p+4 of the frame of allocation, so for inputs 6 and
7 the index of the next frame, one more than at their allocation); it is the
same r at which returned buffer addresses join. Pushes come in the fixed order
of the lookup, inputs 6, 7, then 0 to 5, so input p holds back one entry for
each input at a lower place whose push still comes after its own under the
same r, h(p, r) of them, and finds the queue full when it holds MCQ_DEPTH - h
cells or more (MCQ_DEPTH is 32). With r from 0 to 5, inputs 6
and 7 and the inputs below r push first and hold back 6 - r entries, and inputs
r to 5 hold back none; with r = 6 the push order is the place order and nobody
holds back; with r = 7 input 6 holds back 7 and the others none. Input r holds
back none and may fill the queue. No input at a higher place thus takes an
entry that an input at a lower place pushes for later under the same r. r is
cleared by a core reset and while MBIST holds the queue manager, and advances
by one at every point, so under sustained multicast overload of every input
each input is first once in eight frames and the drops for a full queue are
shared evenly. Every input that finds the queue full is dropped and counted at
its own input. A queue of fewer than 25 cells refuses no push.

The place advances whether or not an input sends, so when only some inputs
are overloaded the input after a run of idle ones is first more often, and the
drops among the overloaded inputs follow their positions: the evenness above
holds for overload on every input, not for a subset.

Unicast share
-------------

Each output has a share of 28 cells of the buffer for its unicast list
(UC_LIMIT, a parameter of the queue manager). A unicast cell counts against
its output from its allocation until the scheduling point that takes it off
the list as that output's cell for the frame; a multicast cell never counts.
A unicast cell whose output holds 28 cells when input p allocates is dropped
for no buffer and takes no buffer cell, even when cells are free. The cells
that a point takes off the lists leave their outputs' counts in the next
frame just before input r allocates, at the same moment as the buffer cells
returned at that point join the allocatable set; until then they still count.
Inputs allocate in the order 0 to 7 within a frame, and a cell allocated
earlier in the frame counts for those after it. The counts are cleared by a
core reset and while MBIST holds the queue manager.

Eight shares and a full multicast queue make up the whole buffer (8 x 28 +
32 = 256). Under sustained overload the buffer fills, and seven lists at their
shares hold 196 cells, so the eighth keeps cells unless more than 28 are in
flight. An output that no released multicast cell covers then finds a unicast
head. Inputs sending to an output at its share take its refusals in turn,
since the room freed at a point goes first to input r.

Egress
======

A cell leaves output j as 16 consecutive beats starting in slot (2j+4) mod 16,
with ``out_first`` on beat 0 and ``out_last`` on beat 15, so a busy output sends
a beat in every cycle. The header fields (``out_mcast`` to ``out_src``) are
held for all 16 beats, and ``out_err`` is high only with ``out_last`` of a cell
that had a missing beat.
Every egress output is zero whenever ``out_valid`` is low. Egress has no ready,
and a cell once started is never stalled.

Cells to one output keep their order within each kind. Unicast cells leave in
the order of their allocation and multicast cells in the order of their push
into the multicast queue. There is no order between the two kinds. A multicast
cell can overtake an earlier unicast cell from the same input to the same
output, because released multicast cells go before unicast heads. A multicast
cell goes out on every output of its group's bitmap as read at its lookup. The
latency from first beat in to first beat out is at most 44 cycles at zero load
(40 at most by design).

Registers
=========

APB3 with a 12-bit byte address and 32-bit data. ID and unmapped addresses
answer without wait states. Every other register is in the core domain and
is reached through a clock crossing, so ``apb_pready`` waits for it.

.. list-table::
   :header-rows: 1
   :widths: 20 20 8 52

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x15B0_0001
   * - 0x004
     - CTRL
     - WO
     - bit 0: write 1 clears every counter and MBIST_DISCARDS. Reads 0.
   * - 0x010
     - MBIST_CTRL
     - RW
     - bit 0: write 1 starts a run, reads 0. Bits 26:16: macro mask, reset
       to all ones
   * - 0x014
     - MBIST_STATUS
     - RO
     - bit 0 done, bit 1 busy, bits 26:16 fail per macro (zero while done is
       low), read in one core cycle
   * - 0x020
     - MBIST_DISCARDS
     - RO
     - cells discarded by MBIST starts, 32 bits, wrapping
   * - 0x100 + 0x20 p + 4 c
     - COUNT[p][c]
     - RO
     - counter c of port p (p 0 to 7, c 0 to 6), see below
   * - 0x400 + 4 w
     - GROUP[w]
     - RW
     - group table word w (0 to 255): byte k is the bitmap of group 4w+k,
       bit j for output j

=====  ===============================================================
c      Counter (32 bits, wrapping)
=====  ===============================================================
0      cells in at input p (first beat taken)
1      cells out at output p (``out_first``)
2      cells from input p dropped for no buffer
3      cells from input p dropped for a full multicast queue (bitmap not zero)
4      cells from input p dropped for a zero bitmap, full queue or not
5      missing beats at input p
6      misaligned beats at input p
=====  ===============================================================

* Every other address, including c = 7 and addresses not aligned to a word,
  ends with ``apb_pslverr`` and has no effect.
* A write to a read-only register is ignored without error.
* A group access while MBIST is busy ends with ``apb_pslverr`` and has no
  effect.
* A start while MBIST is busy is ignored, and the mask written with it is kept
  for the next run.
* Macro index in the mask and fail fields: 0 to 7 the banks, 8 the link macro,
  9 the descriptor macro, 10 the group table. A run with macro 10 in the
  mask leaves every group table word zero, and software must rewrite the
  table. A macro left out of the mask keeps its contents.

TAP
===

IEEE 1149.1 with a 4-bit instruction register, which captures 0001.
Test-Logic-Reset selects IDCODE. ``tap_tdo`` changes on the falling edge of
``tap_tck`` and is 0 outside Shift-IR and Shift-DR.

====  ============  ======  ======================================================
IR    Instruction   DR      Fields
====  ============  ======  ======================================================
0x1   IDCODE        32      0x1B5F_0C4D
0x8   MBIST_CTRL    12      bit 0 start, bits 11:1 macro mask (reset to all
                            ones by ``tap_trst_n``). Captures the mask with bit
                            0 low. Update-DR with bit 0 set requests a run with
                            the shifted mask. Every Update-DR writes the mask.
0x9   MBIST_STATUS  12      bit 0 done, bits 11:1 fail per macro (zero while
                            done is low), taken in Capture-DR
0xF   BYPASS        1       also selected by every other code, captures 0
====  ============  ======  ======================================================

A run is started by the TAP through the same kind of crossing as APB. A
request that finds the crossing still busy with the previous one, or finds the
core in reset, is dropped, and ``done`` stays as it was.

Resets
======

Each reset pin acts on its own domain only.

* ``rst_n``: ``in_ready`` and every egress output fall as the pin asserts, so
  no beat moves after that edge. They stay low until the synchronous reset has
  cleared the core, however short the pulse. A cell cut by the reset is lost.
  The queues, the buffer, the counters, MBIST_DISCARDS and MBIST (``done``,
  ``busy``, fail bits) are cleared, and the MBIST_CTRL mask returns to all
  ones. The group table keeps its contents, unless the reset cuts a run with
  macro 10 in the mask, which leaves it unknown, so software rewrites it.
* ``apb_presetn``: ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` fall as
  the pin asserts and stay low until the slave has been reset, however short
  the pulse. The APB slave returns to idle.
* ``tap_trst_n``: the TAP goes to Test-Logic-Reset with IDCODE selected, and
  leaves it by ``tap_tms`` from the first rising ``tap_tck`` edge after the pin
  is released. A running MBIST continues.

After a core reset, the APB side ends every access to a core register with
``apb_pslverr`` until it has seen the core reset and its end. An access that
starts eight ``apb_pclk`` cycles or more after ``rst_n`` is released completes
normally. The TAP drops MBIST starts over the same time, which ends at most
eight ``tap_tck`` cycles after ``rst_n`` is released. The APB and TAP sides
acknowledge a core reset even while their own resets are asserted, so after
power-up accesses are refused only when ``rst_n`` is released after
``apb_presetn``.

The APB slave takes a transfer when ``apb_psel`` is high and it is idle,
without looking at ``apb_penable``. An access whose setup phase falls in the
four ``apb_pclk`` cycles in which the slave is still held in reset after
``apb_presetn`` rises is therefore taken in its access phase and completes.

Meeting requests
================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - group table lookup and an APB write in one slot
     - Lookups use even cycles and APB accesses odd ones, so each lookup
       returns the word entirely before or entirely after the write. A cell
       whose first beat is taken after the write has completed on APB sees
       the new bitmap. For a cell in flight during the write the order is
       free. A queued cell keeps the bitmap of its lookup.
   * - APB access to the group table and MBIST
     - An access that reaches the core while MBIST is busy ends with
       ``apb_pslverr`` and has no effect. One taken before the start
       completes normally.
   * - APB start and TAP start of MBIST in one cycle
     - One run, with the TAP's mask.
   * - allocation and free in one slot
     - Addresses freed at a scheduling point are pending. Input 7, which
       allocates in the same cycle, cannot take them. They join the free set
       in the next frame at input r's allocation, before input r picks.
   * - multicast queue full and the release that frees entries
     - The freed entries are offered in place order from input r, each push
       holding back an entry for each lower place still to push under the
       same r (Drops), so each input is first once in eight frames.
   * - multicast release and unicast fill on one output
     - The released multicast cell is sent. The output's unicast head waits
       for a later frame.
   * - counter read and an increment in one cycle
     - The read returns the value before the increment, and the increment is
       kept.
   * - counter clear and an increment in one cycle
     - The clear wins and that event is not counted.
   * - core reset and an ingress or egress transfer
     - No transfer on or after the edge at which ``rst_n`` is seen low. A cell
       in progress is cut and lost. Beats of it that the source presents after
       the reset are discarded as misaligned beats and counted.
   * - core reset and an APB access to a core register
     - The access ends with ``apb_pslverr``, unless ``rst_n`` asserts in its
       last four ``apb_pclk`` cycles, when it may complete normally with the
       result from before the reset. A write takes effect completely
       or not at all, and the outcome is unknown, so software rewrites it. ID
       is served in the APB domain and is not affected.
   * - core reset and a TAP start of MBIST
     - The start is dropped, or the run it began is stopped by the reset.
   * - APB reset and an APB access
     - The access is abandoned. A write already passed to the core takes
       effect completely or not at all, and lands, if at all, before the
       slave takes its next access. A pulse shorter than an ``apb_pclk``
       cycle just after the setup edge can still let the write through.
   * - TAP reset and an Update-DR of MBIST_CTRL
     - The run is requested completely, with the shifted mask, or not at all.
   * - read and write on one word of the link or descriptor macro
     - The read returns the word before the write. Each access uses only its
       own half, so nothing at the ports depends on the order.
   * - ``in_first`` inside a cell
     - Ignored, the beat is data.
   * - egress outputs when ``out_valid`` is low
     - All zero.
