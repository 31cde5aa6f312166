=========
Isar-SBUF
=========

Isar-SBUF is one slice of the switch, with eight 64-bit ingress ports and eight
64-bit egress ports around a shared buffer of 256 cells. A cell is 128 bytes,
sent as 16 beats, so every port carries one cell per 16-cycle slot at 1.06 GHz
(0.943 ns). A cell is written once, striped over eight single-port
``fakeram_256x128`` banks at one address (bank b holds beats 2b and 2b+1). The
queue manager keeps a free-cell bitmap, a linked list per output for unicast
cells and one shared queue for multicast cells. The multicast queue, its
windowed release and the bitmap conflict check follow "Design and
Implementation of a Multicast-Buffer ATM Switch", sections 3.2 and 5.3, with our
cell size and rates.

The block is flat (``isar_sbuf``) and contains eleven macros:

* eight cell banks (``fakeram_256x128``)
* the link and descriptor macros (``fakeregfile_128x64``, 1R1W, two 32-bit
  entries per word)
* the group table (``fakeram7_256x32``), 1,024 eight-bit port bitmaps

APB (``apb_pclk``) writes the group table and reads counters. An IEEE 1149.1
TAP (``tap_tck``) and APB both start the memory BIST. The ports, registers and
the outcome of every collision seen from outside are specified in the interface
notes (``interface.rst``). This document gives the schedule and the rules
behind them.

Slot schedule
=============

A free-running counter ``slot`` (0 to 15) paces the core. Cycle t is the cycle
in which ``slot`` equals t mod 16, and a frame is the 16 cycles from slot 0 to
slot 15. Cycle numbers below count from slot 0 of the frame in which the cell's
first beat arrives, so values of 16 and above lie in the next frame. Input i
has its phase at cycle 2i, and output j reads in the frame after its cell is
scheduled.

Each bank is written on even cycles and read on odd cycles. Input i writes bank
b at cycle 2i+2b+4 and output j reads bank b at cycle 2j+2b+1, so in every
cycle the eight banks serve eight different ports, and the write and read
crossbars are fixed rotations of ``slot`` with no arbitration. The command
(chip enable, write enable, address) enters bank 0 from the queue manager and
moves east through two registers per bank, so bank b+1 executes every command
two cycles after bank b.

.. table:: Cell timeline (input i, output j)

   ====================================================  ================================
   Step                                                  Cycle
   ====================================================  ================================
   first beat accepted (ingress phase)                   2i
   header registered, address allocated                  2i+1
   unicast append, multicast group table read            2i+2
   unicast cell visible to the scheduler                 2i+3
   descriptor macro written                              2i+3
   multicast bitmap returned and pushed                  2i+4
   multicast cell visible to the scheduler               2i+5
   bank b written                                        2i+2b+4
   last beat accepted                                    2i+15
   error flag written                                    2i+16
   scheduling decision (state visible by then)           14 of every frame
   scheduling point: pops and returns                    15 of every frame
   descriptor macro read for output j                    2j of the read frame
   bank 0 read command for output j                      2j of the read frame
   output start and descriptor to the egress port        2j+3 of the read frame
   bank b read for output j                              2j+2b+1 of the read frame
   egress beats 2b and 2b+1                              2j+2b+4, 2j+2b+5 of the read frame
   error flag sampled, then passed to the egress port    15 of the read frame, then 0
   ====================================================  ================================

.. table:: Bank cycles, write of input p / read for output p (read cycles count from the read frame)

   ====  =======  =======  =======  =======  =======  =======  =======  =======
   p     bank 0   bank 1   bank 2   bank 3   bank 4   bank 5   bank 6   bank 7
   ====  =======  =======  =======  =======  =======  =======  =======  =======
   0     4 / 1    6 / 3    8 / 5    10 / 7   12 / 9   14 / 11  16 / 13  18 / 15
   1     6 / 3    8 / 5    10 / 7   12 / 9   14 / 11  16 / 13  18 / 15  20 / 17
   2     8 / 5    10 / 7   12 / 9   14 / 11  16 / 13  18 / 15  20 / 17  22 / 19
   3     10 / 7   12 / 9   14 / 11  16 / 13  18 / 15  20 / 17  22 / 19  24 / 21
   4     12 / 9   14 / 11  16 / 13  18 / 15  20 / 17  22 / 19  24 / 21  26 / 23
   5     14 / 11  16 / 13  18 / 15  20 / 17  22 / 19  24 / 21  26 / 23  28 / 25
   6     16 / 13  18 / 15  20 / 17  22 / 19  24 / 21  26 / 23  28 / 25  30 / 27
   7     18 / 15  20 / 17  22 / 19  24 / 21  26 / 23  28 / 25  30 / 27  32 / 29
   ====  =======  =======  =======  =======  =======  =======  =======  =======

The ingress port pairs beats 2b and 2b+1 into one 128-bit word, which bank b's
write data register takes at the end of cycle 2i+2b+3. Bank b's read capture
register holds output j's pair in cycles 2j+2b+3 and 2j+2b+4, and the egress
port sends the low half and then the high half.

Queue manager
=============

The queue manager holds these structures:

.. list-table::
   :header-rows: 1

   * - Structure
     - Where
     - Size
   * - free-cell, pending-return and returning bitmaps
     - flops
     - 256 + 256 + 256 bits
   * - error flags
     - flops
     - 256 bits
   * - head, tail and length per output
     - flops
     - 8 x 25 bits
   * - next pointers
     - link macro, entry e in word e[7:1], half e[0]
     - 256 x 8 bits
   * - descriptors {mcast, dest, len, class, src}
     - descriptor macro, same packing
     - 256 x 25 bits
   * - multicast queue {address, bitmap}
     - flops, ``MCQ_DEPTH`` entries (default 32, 32 to 96)
     - 16 bits an entry
   * - group table
     - group macro, word group[9:2], byte group[1:0]
     - 1,024 x 8 bits

Allocation
----------

Input i's header allocates in cycle 2i+1, one allocation every two cycles. The
input takes the lowest allocatable address. When nothing is allocatable the
cell is dropped for no buffer. It is still accepted at the port and counted,
and its bank writes are not issued.

Addresses returned at a scheduling point are not allocatable at once. They
are pending until the next frame, and join the allocatable set in cycle 2r+1,
just before input r picks, whether or not input r has a cell. The index r is
three bits. It is cleared by a core reset and while MBIST holds the queue
manager, and increments at every scheduling point, so the batch returned at the
k-th point after either joins at input k mod 8. Under overload the batch
returned at one point is therefore offered to inputs r, r+1, ..., 7 and then,
in the frame after, to 0, ..., r-1. Every input is first in line once in eight
frames. A cell finds the buffer empty only when the allocatable set is empty
at its own allocation cycle, even if a pending batch is waiting. A unicast
cell is also dropped for no buffer when its output is at its share (below).

Each output has a unicast share of 28 cells (``UC_LIMIT``). A unicast cell
counts against its output from its allocation until the point that takes it
off the list, and a unicast cell for an output at its share is dropped for no
buffer without taking an address. The counts sit in flops beside the lists,
with a full flag registered from the next count, so the allocation reads one
flop through an 8:1 select. The room freed at a point joins with the returned
addresses, just before input r allocates, so the inputs that send to a busy
output take its refusals in turn.

The share is sized from the buffer. Eight shares and a full multicast queue
make up the whole buffer (8 x 28 + 32 = 256), so every cell can be used and a
single busy output can hold 28. Under the workload the buffer is full and the
multicast queue holds 32 cells, so the lists share what the cells in flight
leave (cells being read, read and not yet returned, dropped after allocation,
or not yet linked, eight of each kind at most). Seven lists at their shares
hold 196 cells, so the eighth runs empty only when more than 28 cells are in
flight at once.

Unicast and multicast
---------------------

A unicast cell is appended to the list of output ``dest[2:0]`` in cycle 2i+2
(``next[tail] = address``, or the head of an empty list) and is visible to the
scheduler at 2i+3. A multicast cell's lookup goes to the group table straight
from the header, the macro reads in the even cycle 2i+2, and the bitmap is
pushed into the multicast queue in 2i+4, visible at 2i+5. The bitmap is the one
read at lookup, so a later group table write does not change a queued cell. A
multicast cell is dropped after allocation when its bitmap is zero or the queue
is full at the push, and its address returns at the next scheduling point. A
zero bitmap is counted as such even when the queue is also full.

Queue entries are not shared out like buffer addresses. The entries that a
release frees are offered in place order from input r (Multicast queue room).

Appends and pushes happen in even cycles and removals only at the point (slot
15), so a list's length counter and the queue's count never see both in one
cycle.

Scheduling
----------

The scheduler decides in slot 14 from the state that is visible then, and the
decision takes effect at the point in slot 15 (pops, returns, the bank command
for output 0). The window takes the multicast head S1, then S2, S3 and S4 in
order while each is present and its bitmap is disjoint from those before it,
and stops at the first conflict, so multicast cells leave in push order. Every
output in a released bitmap reads that cell in the next frame. Every other
output with a non-empty list reads its unicast head. While ``stop`` is high
(MBIST) the decision is empty.

Heads advance through the link macro after the point. Whether output j owes
an advance is decided at the point from its length after the removal, never
later, because an append to a list emptied at the point sets the head directly
and must not be followed by a link read of the removed head. Output j reads
``next[head]`` in slot j and takes the new head in slot j+3, so every head is
settled by slot 10, before the next decision. The successor's link is always
written before that read, because the list already held the successor at the
point. The set returned at a point holds every address whose descriptor an
output took in the frame, so a multicast cell read by several outputs returns
once. The allocator gathers the set over the frame in a returning bitmap: the
address that output j took at the point that began the frame is set in slots j
and j+8, since it is held until the next point, and a cell dropped after
allocation is set in the cycle of its drop. At the point the returning bitmap
becomes the pending set and is cleared, so each cycle decodes at most two
addresses.

Free rule and reuse margin
--------------------------

Every address read in frame F returns to the pending set at the point that ends
frame F, whatever its fan-out, so no per-cell counter is kept. Cycles here
count from slot 0 of frame F. The last reader of every bank is output 7, which
reads bank b at 2*7+2b+1 = 15+2b, the last of them in the next frame. The
earliest new owner of a returned address is input 0 with r = 0, which
allocates at 16+1 and writes bank b at 16+4+2b = 20+2b. Both move along the
bank row at two cycles a bank, so the margin is the same at every bank. In
general a reader at output j and a new writer at input r are 19 + 2r - 2j cycles
apart, at least 5 (r = 0, j = 7). The other stores of a cell keep at least as
much:

=============  ==========================  ============================  ======
Store          last use by the old cell    first use by a new owner      margin
=============  ==========================  ============================  ======
bank 0         read at 15                  write at 20                   5
bank 1         read at 17                  write at 22                   5
bank 2         read at 19                  write at 24                   5
bank 3         read at 21                  write at 26                   5
bank 4         read at 23                  write at 28                   5
bank 5         read at 25                  write at 30                   5
bank 6         read at 27                  write at 32                   5
bank 7         read at 29                  write at 34                   5
descriptor     macro read at 14            macro write at 16+3 = 19      5
error flag     sampled at 15               written at 16+16 = 32         17
link entry     macro read at 8 or before   macro write at 16+5 = 21      13
=============  ==========================  ============================  ======

Output j's descriptor is read from the macro in cycle 2j and reaches the egress
port with its start at 2j+3. The link entry of a popped head is read when the
head advances, in macro cycles 1 to 8, and a new owner's entry is written only
when a later cell is appended behind it, at 16+2(r+1)+3 at the earliest.

A multicast cell dropped after allocation is known at its push (2i+4), and its
address returns at the next point. Its own bank writes still run, because the
bank 0 command leaves at 2i+3, before the bitmap is known, so they can land
after the address has been handed out again. They are harmless, because a new
owner's bank b write always follows the old one. For input 5, the last input
whose drop returns at the point of its own frame, the old writer reaches bank
b at 14+2b and the earliest new one at 20+2b, six cycles later. Drops from
inputs 6 and 7 return a frame later. A dropped cell does not write its error
flag.

Cut-through gives the opposite margin. A cell can be read in the frame after
the point that it makes, and the closest case is a unicast cell from input 5 to
output 0, whose bank b is written at 14+2b and read at 16+2b+1, three cycles
later. Every other combination leaves more.

Error flag
----------

The error flag is written once per cell, at 2i+16 with the cell's last beat, set
if a beat was missing and cleared otherwise. It is sampled at the point that
frees the cell (slot 15 of the read frame) and passed to the egress port in
slot 0 of the next frame, which sends it with ``out_last`` at 2j+19. At that
point the old writer has written the flag (slot 2i of the frame after its
arrival, slot 10 of the read frame at the latest), and no new writer can have
reached its last beat.

Packed macros
-------------

Link entry e and descriptor entry e live in word e[7:1], half e[0], and a
write uses the write mask for its own 32-bit half. Descriptor reads fall in
even macro cycles and writes in odd ones, so they never meet. A link write
(odd macro cycles 2i+3) can meet a head read (macro cycles 1 to 8) on one word,
never on one entry, since a head being advanced is never a list's tail. The
read then returns the word as it was before the write, and the reader uses only
its own half, so the result does not depend on the order.

Cut-through latency
===================

Latency is counted from a cell's first beat in (cycle 2i) to its first beat out.
The cap of 44 cycles applies at zero load, which means that every output of the
cell is idle, no earlier cell waits in its unicast list or in the multicast
queue, and a free address exists at its allocation. A multicast cell that waits
behind a conflicting head is queueing, not cut-through, as the window control of
the reference requires.

A cell visible by cycle 14 makes the point of its own frame, and otherwise the
next one. Unicast cells are visible at 2i+3, so inputs 0 to 5 make it.
Multicast cells are visible at 2i+5, so inputs 0 to 4 make it. Output j sends
the first beat at 2j+4 of the frame after the point, that is at cycle 16+2j+4
when the cell makes the point of its own frame and 32+2j+4 when it makes the
next one:

* makes the point: latency = 20 + 2j - 2i
* misses it: latency = 36 + 2j - 2i

========  ===========  ======================  =====================
Input i   point made   worst unicast (j = 7)   worst multicast (j = 7)
========  ===========  ======================  =====================
0         own frame    34                      34
1         own frame    32                      32
2         own frame    30                      30
3         own frame    28                      28
4         own frame    26                      26
5         uc own,      24                      40
          mc next
6         next         38                      38
7         next         36                      36
========  ===========  ======================  =====================

The worst case is a multicast cell from input 5 read by output 7. Its push
lands at 15 and misses the point, and its first beat leaves at 32+14+4 = 50,
40 cycles after it arrived. This leaves 4 cycles to the cap. The shortest is
unicast from input 5 to output 0, at 10 cycles. The latency run measures every
input and output, unicast and multicast, at zero load.

Throughput
==========

With every input at line rate, a slot brings eight cells. Unicast fills any
output that has a non-empty list and is not in a released bitmap, so egress
falls short only when multicast cannot cover what unicast does not.

The window bounds multicast service. With half of the cells multicast to two
outputs each, the queue is saturated and its head cells have independent
two-output bitmaps. S2 is disjoint from S1 with probability C(6,2)/C(8,2) =
15/28, S3 from the first four outputs with 6/28, and S4 from six with 1/28. The
window releases 1 + 15/28 + (15/28)(6/28) + (15/28)(6/28)(1/28) = 1.65 cells a
slot, 3.31 outputs. Unicast brings 4 cells a slot, so egress is at most
(3.31 + 4)/8 = 91% of line rate. This is a property of the window (four cells,
stop at the first conflict), not a target.

The workload that measures throughput and power draws bitmaps of two to eight
outputs uniformly (mean 5). For that mix the window releases about 1.05 cells
and 5.1 outputs a slot, so unicast has to fill about 2.9 outputs a slot while 4
unicast cells arrive. Each unicast list therefore grows to near its share of
28 cells and stays there (Allocation), so an output that the released bitmaps
miss finds a unicast head. The window releases the same cells whatever the
multicast queue's depth. The shares are sized for a depth of 32, and a deeper
queue can hold cells that they count on, so its lists run empty slightly more
often. The goal is 99% of egress beats, measured by
the workload run. A unicast permutation at line rate must give 100% with no
drop, since each output then needs exactly one cell a slot and the buffer holds
only a few cells per input.

The workload run measures in steady state. It writes all 1,024 groups with
bitmaps of two to eight outputs (the count uniform, the outputs uniform),
sends half of the cells multicast to a uniform group and the rest unicast to a
uniform output, and waits 600 frames after traffic starts, well past the 200
or so frames in which the buffer fills. It then counts egress beats over
8,000 frames, for four seeds, each with its own group table after a core
reset, and reports the lowest. Every seed sent all 1,024,000 beats, so the
figure is 100.00%.

Clocks
======

==========  ==========================  ==========================================
Clock       Period                      Domain
==========  ==========================  ==========================================
clk         0.943 ns (10 ns in shift)   datapath, queue manager, counters, MBIST
apb_pclk    10 ns                       APB slave
tap_tck     20 ns                       TAP
==========  ==========================  ==========================================

The three clocks are mutually asynchronous in function. Crossings use a
four-phase request and acknowledge with held data (APB to core, TAP to core),
two-flop synchronizers (``sync_2ff``) for single-bit status, and held MBIST
status qualified by a synchronized done. Setup is signed off at SS (0.63 V,
100 C), hold at SS and FF, with 28 ps setup and 8 ps hold uncertainty.

Resets
======

The core and APB domains each have a ``reset_sync`` with two outputs. Two
``DFFASRHQNx1``, reset by the pin, release the synchronizer's output on the
second clock edge after the pin is released.

* ``rst_sync_n`` is the synchronizer's output passed through two more flops.
  It asserts and releases synchronously, two edges after the synchronizer's
  output, and lasts at least two cycles however short the pin pulse. Every
  scanned flop takes it as a synchronous reset, because the ASAP7 scan flop
  has no asynchronous reset and because an asynchronous edge into a
  synchronous reset could land within a macro write.
* ``rst_async_n`` gates ``in_ready``, every egress output, the APB outputs and
  the APB request into the core. It comes from two more ``DFFASRHQNx1`` that
  the synchronizer's output resets, so it is asserted asynchronously with the
  pin and released at the edge that releases ``rst_sync_n``. A pulse that
  holds no clock edge makes ``rst_sync_n`` fall only as the synchronizer
  releases, and the gate then stays closed until the synchronous reset has
  cleared the flops behind it.

The TAP flops, which are not scanned, take ``tap_trst_n`` itself as their
asynchronous reset. The pin is timed against ``tap_tck`` for recovery and
removal within its input budget, so the TAP leaves Test-Logic-Reset by TMS
from the first rising edge after the release, as IEEE 1149.1 requires. The
falling-edge TDO flop takes its reset from a rising-edge flop that follows the
pin, because the budget counts from the rising edge.

In ``test_mode`` both outputs of each ``reset_sync`` follow the pin directly.

A reset of one domain alone does the following:

* Core (``rst_n``): ``in_ready`` and the egress outputs fall as the pin
  asserts and stay low until the synchronous reset has acted. Every queue is emptied, all 256 cells are freed, the counters are
  cleared, and a running MBIST stops with ``done`` low. ``slot`` is 0 in the
  cycle that starts at the fourth ``clk`` edge after the pin is released. The
  group table keeps its contents.
* APB (``apb_presetn``): the APB slave and its half of the crossing return to
  idle, and ``apb_pready`` falls as the pin asserts and stays low until they
  have been reset.
* TAP (``tap_trst_n``): the TAP goes to Test-Logic-Reset with IDCODE selected
  and the MBIST mask at all ones. A run already started continues.

A short core reset must not be lost by the other domains. Each requester (APB
and TAP) has a core-reset flag in the core domain. It is set by every core
reset and cleared only after that requester has acknowledged it, four-phase,
so the requester sees the reset however short it was. From seeing the flag
until it has seen it clear again, the APB side ends every core access with
``apb_pslverr`` and the TAP side drops MBIST starts. The responder takes a new
request only after it has seen the request low since its own reset, and the
held request word is never reset, so a request is taken whole or not at all.
A write interrupted by either reset therefore takes effect completely or not
at all, and ``apb_pslverr`` leaves the outcome unknown. Software rewrites the
register.

Modes
=====

=========  ==================================  ============================================
Mode       Clocks                              Case analysis
=========  ==================================  ============================================
func       0.943 / 10 / 20 ns, asynchronous    ``test_mode`` = 0, ``scan_en`` = 0
mbist      as func                             as func, and BIST owns the macros
                                               (``bist_active`` = 1)
shift      ``clk`` and ``apb_pclk`` 10 ns as   ``test_mode`` = 1, ``scan_en`` free so that
           one synchronous pair, ``tap_tck``   it is timed
           20 ns
capture    0.943 / 10 / 20 ns (at speed)       ``test_mode`` = 1, ``scan_en`` = 0, reset
                                               pins inactive
=========  ==================================  ============================================

In shift the tester drives ``clk`` and ``apb_pclk`` from one source, so the
lockup latches between the two domains and hold at FF across chain segments
are timed. In mbist the BIST mux selects the controller's registers, and the
paths from them through each wrapper's command register to the macro pins are
timed at speed. In capture the reset bypass of ``test_mode`` would make the
reset pins into data paths, so they are held inactive.

Test
====

Scan
----

There are 16 chains, ordered by placement, with the longest within 2% of the
shortest. run18's netlist has 9,941 flops to scan, about 621 a chain, so
the chains may differ by at most 12. A lockup latch sits wherever a
chain passes between ``clk`` and ``apb_pclk`` flops. The TAP flops (reset
asynchronously by ``tap_trst_n``), the reset synchronizers and the two-flop
synchronizers are not scanned. Every other flop becomes an ``SDFHx1``, which
has no reset pin, so scanned flops reset synchronously. Clock gates
(``clock_gate``, ``ICGx1``) take ``scan_en`` on their SE pin, so gated flops
shift. No chain ends on a gated flop: the flop that drives ``scan_out`` is a
port register, and the MBIST gate's branch put one 99.8 ps off the port
registers' mean (run10).

MBIST
-----

The controller runs March C- on all eleven macros in parallel:
up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0). That is 10N
operations, 2,560 macro cycles for 256 words. The 128-word link and descriptor
macros act only while ``bist_addr[7]`` is 0. A read is compared inside each
wrapper with the solid background, and a mismatch sets that wrapper's sticky
fail flag.

A start pulse (from APB or the TAP) in core cycle s runs this sequence:

=================  =========================================================
Cycle              Event
=================  =========================================================
s+1                ``busy``, ``close`` and ``stop`` rise and ``done`` falls.
                   A port takes no cell whose phase is after s+1, and a cell
                   in progress completes. The scheduler's decisions are
                   empty.
s+1 to s+64        drain, 64 cycles
s+65               ``active`` rises. The wrappers' fail flags are cleared, the
                   queue manager reports the cells still queued as discards
                   and holds its reset state, and BIST owns every cycle of
                   every macro.
s+67 to s+2626     the 2,560 March C- operations on the BIST bus, one a cycle,
                   each executed by the macros in the next cycle
s+2627 to s+2633   tail for the wrappers' read capture and compare
s+2634             ``done`` rises with the fail bits, and ``busy``,
                   ``close``, ``stop`` and ``active`` fall
=================  =========================================================

A start pulse in slots 0 to 13 empties the decision of its own frame, and one
in slot 14 or 15 that of the next frame. The drain must cover the last decision
made before ``stop``. The worst start falls in slot 14, whose decision is still
made. Its frame starts at s+2, so
output 7 reads bank 7 at s+31 and sends its last beat at s+35. A port whose
phase is s+1 still starts a cell, because ready is decided in the cycle before
the phase, and that cell writes bank 7 at s+19. BIST takes the macros at s+65,
so the drain leaves 30 cycles spare. The whole run takes 2,634 core cycles
from the start pulse, 2,366 inside the limit of 5,000, plus the crossing from
APB or the TAP. A start while ``busy`` is high is ignored. A run with the
group table in its mask leaves every word of it zero (the last write pass is
w0), so every group has a zero bitmap until software rewrites the table.

Floorplan
=========

Outline
-------

The core is a 3:2 rectangle sized so that the scan-inserted standard cells and
the macros fill 53% of it. The outline was derived from the scan-inserted cell
area of the frozen RTL (run13: 8,291.1 um2) and is now fixed. The flow takes
the figures below from ``flow/config.tcl`` and no longer sizes the outline from
each netlist, and the floorplan report gives the share that a netlist fills.

* core: 240.462 x 160.380 um (4,453 sites of 0.054 um, 594 rows of 0.27 um),
  38,565 um2
* die: 242.622 x 162.540 um, 39,436 um2, which is the specification's limit
  on the die area
* run16 filled 53.0% of this core with 8,291.1 um2 of cells and 12,149 um2 of
  macros, as run13 to run15 did

The derivation:

* macros: 8 x 16.72 x 84.0 + 2 x 8.36 x 33.6 + 8.36 x 42.0 = 12,149 um2
* core area: (cells + 12,149) / 0.53
* width: sqrt(1.5 x core area), height: width / 1.5, rounded by the flow to the
  0.054 um site and to pairs of 0.27 um rows
* die: the core plus a 1.08 um margin on every side

Scan replacement adds 0.073 um2 a flop (``SDFHx1`` 0.365 um2 against
``DFFHQNx1`` 0.292 um2). The plan took about 6,000 um2 of cells (5,300 um2
before scan and about 700 um2 for it), which gives a core of 34,240 um2 and
226.6 x 151.2 um. The floorplans of the full RTL measured more:

===========================  ==================  =================  =================
Figure                       plan (estimate)     ``MCQ_DEPTH`` 64   ``MCQ_DEPTH`` 32
===========================  ==================  =================  =================
scan-inserted cell area      6,000 um2           8,799 um2          8,240 um2
scanned flops                about 9,700         10,261             9,749
core area                    34,240 um2          39,576 um2         38,461 um2
core                         226.6 x 151.2 um    243.5 x 162.5 um   239.8 x 160.4 um
die                          228.8 x 153.4 um    245.6 x 164.7 um   242.0 x 162.5 um
utilization                  53%                 52.9%              53.0%
===========================  ==================  =================  =================

The figures below are given at the current outline (``MCQ_DEPTH`` 32).

Keep-out
--------

The process and temperature monitor takes the north-west corner, a fifth of the
core width by a quarter of its height, 48.0 x 40.2 um (45.3 x 37.8 um in the
plan). The keep-out runs out to the die edge, so no pin or row is left beside
it. It is a placement blockage and a routing blockage on M1 to M7, and the M8
and M9 grid passes over it.

Regions
-------

Coordinates are from the core's lower-left corner, with W = 239.8 and
H = 160.4 um. The margins are fixed, so a larger outline widens the bank
channels and the north strip.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - west margin, x 0 to 22, below the keep-out
     - ingress registers, beat pairing, write rotation
   * - bank row, x 22 to W - 22, y 20 to 104
     - four bank pairs facing channels that hold each bank's registers, BIST
       mux and comparator
   * - south strip, y 0 to 20
     - write bus and command pipeline under the banks, APB, TAP, MBIST
       controller, clock and reset entry
   * - north strip, y 104 to H, east of the keep-out
     - link, descriptor and group macros at its west end, then the queue
       manager, scheduler and multicast queue, with the read bus running east
       above the banks
   * - east margin, x W - 22 to W
     - read rotation, egress registers

Banks are placed 0 to 7 from west to east, so the command pipeline runs
eastward, and neighbouring pairs stand back to back. The bank row is
W - 44 = 195.8 um wide and the banks take 8 x 16.72 = 133.8 um, which leaves
four channels of about (195.8 - 133.8) / 4 = 15.5 um (12.2 um in the plan). A
channel carries 2 x 267 = 534 macro signal pins.

Macro orientation
-----------------

The kit's macros have every pin on one vertical M4 edge, the west edge at R0,
with read data in the lower part (the lower 37 um of a bank) and write data,
address, enables and clock above it. Macros are placed only with that edge
vertical, and their pins on the M4 tracks. In a bank pair, the west bank is
R180 (pins east) and the east bank is MX (pins west). Both turns put read data
at the north end, so each channel gets write data and commands at its south
end, from the write bus, and gives read data at its north end, towards the read
bus. The link, descriptor and group macros stand at the top of the core beside
the keep-out, one channel width apart. They are MY, pins east, facing the queue
manager. Macro clock pins are taken off the macro tree and hung on the register
tree, so that bank and register clocks arrive together.

Pins
----

Ingress and egress pins are grouped by port, port 0 at the south end, each port
in the order of the buses in the port list. South pins keep the port list order
on either side of ``clk``, which enters at the middle of the edge.

======  ========================================  =====  ============================
Edge    Pins                                      Count  Length (M4/M5 pitch 48 nm)
======  ========================================  =====  ============================
west    ingress, 89 a port                        712    119 um below the keep-out,
                                                         one track in 3.5
east    egress, 93 a port                         744    160.4 um, one track in 4.5
south   clocks, resets, APB, TAP, scan            124    239.8 um, one track in 40
======  ========================================  =====  ============================

West and east pins are on M4, south pins on M5. At the planned outline the west
edge would have had 112 um, one track in 3.3.

Power grid and IR drop
======================

The grid has M1 and M2 rails on the 0.54 um row pairs, M5 and M6 straps at a
5.4 um pitch, M7 straps at 10.8 um and an M8/M9 mesh at 8 um with 1.6 um
straps, whose M9 carries the block's supply pins. Over the macros, M5 straps
at 2.7 um pick up the macros' M4 supply bars and join the M6 straps. The chip
feeds the mesh from bumps on a 50 um pitch per rail. VDD bumps sit at 25 + 50k
um in x and y and VSS bumps half a pitch off in both, which puts 15 VDD and 12
VSS sites over the die. Sign-off takes each bump as a 16 um landing pad and
feeds its rail at three points along each M9 strap of that net under the pad
(``scripts/bump_sources.py``). A single feed point a bump puts the current of
a whole bump into one strap and overstates the drop next to it (run08: VDD
4.45% with one point, 2.91% with the pad).

The limit is 3% per rail at 1.25 times full-load power. Full load is the
workload (all ports at line rate, half of the cells multicast), and static
drop scales with current, so the limit is 3% / 1.25 = 2.4% at the workload's
power.

* macros: 8 x 4.0 + 2 x 2.0 + 1.0 = 37 mW
* logic: 30 to 50 mW (estimate), so full load is 67 to 87 mW
* current at 0.63 V (SS): 106 to 138 mA, and 133 to 173 mA at 1.25 times
* budget at 0.63 V: 3% = 18.9 mV at 1.25 times, 2.4% = 15.1 mV at full load
* grid resistance seen from the bumps: at most about 18.9 mV / 173 mA = 0.11 ohm
  per rail, with about 14 mA a VSS bump at 1.25 times full load

Sign-off analyses the drop at the kit's typical corner, whose supply is the
library's nominal 0.70 V. There 2.4% is 16.8 mV and the same power draws 10%
less current, so the 0.63 V derivation is the tighter one. Full load is about
1.7 to 2.3 W/mm2 over the current core. The macro powers are the
specification's, and the macros have typical-only views, so every macro share of
power or timing is an estimate.

Sign-off measured 115.56 mW (estimate) for the workload on the routed block of
run26, with the activity of the last 128 frames of the workload run's first
steady-state window (146,265 to 148,197 ns of the run). 37 mW of it is the
macros' stated power, so the logic draws about 79 mW, above the 30 to 50 mW
estimated here, and the VDD drop is 2.38% against the 2.4% limit. Release
1.0.3's 106.11 mW (run18) was taken over the whole workload run.

Budgets
=======

The routed figures below name run18. run19, release 1.0.3, is ``make
signoff`` from an empty ``build/`` at commit ``e93f162``. It ended ``SIGNOFF
PASS`` and gave byte-identical databases, so its figures are the same.

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Full RTL at ``MCQ_DEPTH`` 32 (64 in parentheses)
   * - standard cells
     - about 50,000 in the routed block as handed over (no fill, tap or
       decap), hold buffers, repeaters and clock tree included
     - 61,151 at synthesis with the fanout buffers that placement removes
       (65,936), 60,076 after placement (64,406), 70,572 after the clock
       tree and hold repair (run06); 66,402 in run18's final database (66,280
       in run16, 66,095 in run15, 67,791 in run14)
   * - flops
     - about 9,700 (estimate)
     - 9,862 at synthesis (10,374); 10,041 once synthesis keeps every RTL
       register as a flop of its own (run18, as in run13 to run16)
   * - cell area
     - about 6,000 um2 scan-inserted (estimate)
     - 8,240 um2 at the floorplan (8,799); 8,291 um2 in run16
   * - utilization
     - 53% at the floorplan
     - 53.0% (52.9%); 53.0% of the fixed core in run16
   * - SLVT
     - at most 35% of standard cells
     - 2 of 60,076 cells after placement (run03); 370 of 66,402 cells
       (0.6%) in run18's final database
   * - scan
     - 16 chains, longest within 2% of shortest
     - 16 chains of 621 to 622 flops (0.16%), two lockup latches (run18)
   * - MBIST
     - under 5,000 core cycles
     - 2,634 derived from the start pulse, 2,752 measured by ``tap_mbist``
       from the APB start write (run18 sign-off)
   * - cut-through latency
     - at most 44 cycles
     - 40 derived, 40 measured by ``latency`` (run18 sign-off)
   * - throughput
     - 99% of egress beats in the workload, 100% with no drop under unicast
       permutation
     - 100.00% in ``workload`` (lowest of four steady-state windows, with
       the unicast shares), 100% with no drop in ``permutation`` (bench)

The plan put the cost of a multicast queue entry at about 65 cells. The two
syntheses measure about 150 (65,936 cells at a depth of 64 against 61,151 at
32), so the range of 32 to 96 entries moves the count by about 4,800 either way.
The default depth is 32, the end of the range nearest the plan, and the bench
passes there. Even so the synthesized block is 22%
above the planned 50,000 cells. The sign-off limits carry a ceiling of 100,000
cells, twice the plan, and the size check allows 1.5 times that at synthesis.

After the clock tree the block holds 70,572 standard cells (run06): 60,076 from
placement, about 1,000 clock buffers and 8,600 hold buffers, most of them at
the macro inputs, which need 50 ps of hold on every pin. No setting within the
architecture brings this near 50,000, so the planned size is corrected to about
71,000 standard cells in the routed block. run15's routed block held
66,095, which is 1,696 fewer than run14's. Its shorter clock tree has 578 fewer
clock cells and needs 1,032 fewer hold buffers. run16's holds 66,280, 185 more
than run15's: the ECO's repair of the nets near the slew limit added 239
buffers, hold repair needed 60 fewer buffers, and the hold stage added 6.
run18's holds 66,402, 122 more than run16's. Its ECO put a hold buffer in
front of the 126 scan-in pins under 15 ps of hold in ``shift`` and 2 more
hold buffers in that mode (79 against 77), and its hold stage added none
where run16's added 6.
Nothing was removed or added to move the count.

Macro-to-register paths carry the kit's 218 ps access and 50 ps setup and hold,
from typical-only views, so the margins at those paths are estimates at SS and
FF.

Protocol models
===============

The ownership rules and the queue manager pipeline that applies them were
checked in two Murphi models (``model/``, ``make model``), compiled by rumur
with ``-O2 -mcx16``. The build fails when a model reports an error or runs past
five minutes.

``buffer_protocol.m`` models the rules as agents that exchange messages (two
inputs, the allocator, two lists, the multicast queue, the scheduler, two
outputs), at two inputs, two outputs, four cells, a two-entry queue and a
window of two. A message that a state does not expect is an error. Ghost state
follows each cell (free, pending, allocated, queued, scheduled, returning) with
its readers, and the model checks ownership, data, order and that the empty
state is reached after six idle frames. It leaves out the cycle timing, the
error flags, the packed macros, MBIST and group table writes, and treats an
output's read as atomic with its frame.

``qm_pipeline.m`` steps the queue manager one cycle at a time with the
full-size cycle numbers of this document. Its two inputs stand for ports 0 and
5 and its two outputs for ports 0 and 7, the edge cases of cut-through (three
cycles from input 5 to output 0) and of reuse (five cycles from output 7 to
input 0). It checks every bank write and read against the cell that owns the
bank, descriptor and error flag ordering, ownership, order and the return to
the empty state after seven idle frames.

=====================  ==================================  ==========  ======  ========
Model                  Size                                States      Time    Result
=====================  ==================================  ==========  ======  ========
``buffer_protocol.m``  2 inputs, 2 outputs, 4 cells,       8,437,542   61 s    no error
                       queue of 2, window of 2, share of 2
``qm_pipeline.m``      inputs 0 and 5, outputs 0 and 7,    479,956     34 s    no error
                       3 cells, queue of 2, window of 2,
                       r = 0
=====================  ==================================  ==========  ======  ========

The figures are from ``make model`` on two threads at this release. The
protocol model holds each output's unicast count to its cells in an invariant,
and a cover fails the run if a unicast refusal with a cell free is never
reached. With two outputs the two shares of 2 make up the whole buffer, so
the model does not show the room that the full-size shares leave for the
multicast queue. The pipeline model has no share.

The pipeline model did not finish within five minutes at four cells, so it was
cut down. It leaves out:

* a fourth cell
* join places other than r = 0 (the smallest reuse margin)
* multicast cells from input 0, one of the two single-output bitmaps, and
  missing beats on multicast cells
* inputs 6 and 7 (an append in the point cycle, an allocation in the point
  cycle)
* the sharing of one packed word by two entries (it models only the old word
  returned when a read meets a write on one entry)
* MBIST stop and discard, group table writes, misaligned beats and the full
  queue depth

No rule of this specification was violated. Two legal sequences run the free
rule at its edge and are bench cases (``model_cases``): the late bank writes
of a dropped cell after its address is handed out again, and a new writer
taking a cell that output 6 or 7 is still reading. The decisions that the
models forced are stated above (when a head advance is owed, the single return
of a multicast cell) and in the interface notes (cell order holds within each
kind only).

RTL freeze
==========

The RTL is frozen at commit ``71ebbfd``, the last commit that changed
``rtl/``. At freeze the bench passes all twelve runs, the runs cover 99.6% of
the lines and 97.6% of the branches, and they catch 27 of 30 drawn mutants and
20 of 20 in control logic. The three survivors change nothing at the ports
(the design review keeps the reasoning for each, under Surviving mutants).

The scan-inserted standard cells at the floorplan of the frozen RTL take
8,244.0 um2 (run07) and the macros 12,148.8 um2, so a 53% utilization fixes the
core at 38,470 um2, 239.868 by 160.380 um (3:2), and the die at 242.028 by
162.540 um. From now on an RTL
change needs a reason from a report, a review or a failing test, named in its
commit, and the outline follows it only if the scan-inserted area moves.

Release 1.2 changes the RTL for three such reasons. It carries release 1.1's
room rule (Multicast queue room) in the RTL, it repairs two reset exits that
bench cases showed (Resets), and it splits each event counter. The counters
take their events from ports across the block, and in run25 synthesis rippled
a 32-bit carry with the event at its head, which missed setup by 105.6 ps at
global route. Each count now keeps its upper half's carry in a flag that is
set a cycle ahead and marks a lower half of all ones, so an event passes a
16-bit increment at most, and the count read over APB is unchanged. The
flag's carry is reached only after 65,536 events on one counter, which no
bench run reaches, as with the upper half of the count before.

Multicast queue room
====================

Handing the entries that a release frees to the pushes that follow in phase
order would make input 6 always first (design review, W1). The entries are
therefore offered in place order, by the rule below. Release 1.1 brought this
rule in as a functional ECO on release 1.0.3's routed database. From release
1.2 it is part of the RTL, and the block is built with it.

Rule
----

The entries that a release frees are offered in place order. Input p has
place k = (p - r) mod 8, where r is the allocator's index (Allocation) in
force at p's push in cycle 2p+4 of its frame of allocation; for inputs 6 and
7 that push falls in the next frame, under the next r. Under one r the pushes
come in the lookup's order 6, 7, 0, 1 to 5, so input p holds back one entry
for each input at a lower place whose push still comes later under that r,
h(p, r) of them, and the multicast queue is full for it when it holds
MCQ_DEPTH - h cells or more (MCQ_DEPTH is 32):

===========  ==============================================================
r            h(p, r)
===========  ==============================================================
0 to 5       6 - r for inputs 6, 7 and those below r (they push before
             input r); 0 for inputs r to 5
6            0 for every input (push order is place order)
7            7 for input 6; 0 for the others
===========  ==============================================================

h is at most k, and 0 for input r, which may fill the queue. r advances at
every point, so under sustained overload of every input each input is first
once in eight frames and the drops for a full queue are shared out like the
drops for no buffer.

* A release frees entries at the point. Under the next r, no input at a
  higher place takes an entry that an input at a lower place pushes for
  later. With one entry freed and every input pushing, only input r takes it.
* Several inputs that find the queue full under one r are each dropped and
  counted at their own input, and their addresses return at the next point.
* A zero bitmap is still counted as such, whatever the count.
* A core reset and MBIST clear r and the queue together, so the first frame
  after either has r = 0 and an empty queue. After MBIST, r is 0 in the frame
  in which done rises, and that frame's point advances it.
* r advances whether or not an input sends. With only some inputs
  overloaded, the input after a run of idle ones is first more often, so the
  even share is claimed for overload on every input only (design review,
  E4).

The queue still holds up to 32 cells. Below 25 cells no push is refused, so
the rule changes nothing at light load, and the window, the release and the
scheduler are untouched.

Logic
-----

The rule is in ``queue_manager``. The allocator's index ``rotate_q`` (three
flops) leaves ``cell_allocator`` as ``first_input``. The RTL states the rule
as written above, ``queue_count + h(push_src_q, first_input) >= MCQ_DEPTH``
with h a function of six bits, and ``push_valid`` and ``drop_full`` read the
result as ``queue_full``.

With t(x) = (x + 2) mod 8, an input's turn in the lookup's order, the rule is
the same as

    full = count[6] | count[5] | (count[4] & count[3] & count[2:0] >= t(r) & t(p) < t(r))

over every count from 0 to 127 and every p and r (enumerated).

Release 1.1's gate change, its route and the bounds of its sign-off
configuration are given in this document at commit ``4677c4c``, at which the
ECO scripts in ``eco/`` run.

Timing models
=============

Timing models that carry the latest clock-to-output alone, only the functional
mode, and arcs taken at ideal edges do not let a chip time hold on the slice's
outputs, nor scan shift, capture or MBIST (design review W13). The models are
therefore built as follows.

The chip needs, for each corner and each mode whose boundary arcs differ:

* setup and hold checks on every input that sign-off times in that mode,
  against the clock pin that captures it,
* the earliest and the latest clock-to-output of every output, ``scan_out``
  and ``tap_tdo`` included where the mode times them,
* the least and greatest insertion delay at each clock pin,
* each arc over the transition that the chip drives at the pin, from a sharp
  edge to the kit's 320 ps, and over the load on each output up to 46.08 fF.

OpenSTA reads a pair of libraries for one corner with ``read_liberty -max``
and ``-min``, and a Liberty arc has one table for each edge, so each model is
such a pair. The tables come from timing queries on the routed netlist and
SPEF, by an own script, at every point of a seven-by-seven grid of clock-pin
transition against data-pin transition or output load. The grid uses the
kit's transition points, so the model interpolates where the kit's cells do.
The budgets of the mode's SDC become zero from the ideal clock edge, and the
drivers, loads, uncertainty and derates stay the chip's. A mode shares another
mode's model when none of its boundary arcs differs.

The models are checked the way a chip uses them. For each mode and corner the
slice is timed twice with the same chip constraints, once as the routed
netlist with its SPEF and once as the model, at ideal edges of 5, 120 and
320 ps on every input and clock pin with loads of 1.44, 17.28 and 46.08 fF on
every output, and once more with kit drivers on the inputs. The middle points
lie between the grid's, where interpolation is worst. Every input's setup and
hold requirement, every output's earliest and latest clock-to-output and every
clock pin's least and greatest latency are compared. A figure may be
optimistic by 5 ps at most, the tolerance that the old check held the writer's
model to, and pessimistic by 20 ps at most, and every figure beyond 5 ps
either way is listed. The writer's functional models must fail this check.

One more case is built as the chip will build it: two slices with
``scan_out[k]`` of the first driving ``scan_in[k]`` of the second through a
chip buffer, timed in shift for hold at FF and for setup at SS, with the two
models and then with both routed netlists flat. Each chain's slack must agree
within 5 ps.
