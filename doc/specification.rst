=========================
Kelowna-RGR specification
=========================

Kelowna-RGR is the remote get responder of one accelerator tile. The
accelerator has 128 tiles, and each tile holds a 32 KB slice of the global
address space. Other tiles write into our slice with puts, read from it with
gets, and send fences to learn that their puts have landed. The block takes
these requests from the tile router on a 256-bit request link, keeps the slice
in eight SRAM banks, and returns get data and fence answers on a 256-bit
response link. It is one flat ASAP7 block, ``rgr``, with the core on ``clk``
at 900 MHz and a register ring on a separate 100 MHz clock, ``ring_clk``.
The interface document gives the ports, registers and ordering rules as seen
from outside, and this document explains how the block meets them.

Data flow
=========

Requests enter at the west edge and responses leave at the east edge. A
granule is 16 bytes, and a request moves 1 to 8 whole granules. A link beat
carries two granules, and a request of ``n`` granules takes ``ceil(n/2)``
beats.

A put is decoded by the ingress, which allocates a scoreboard entry for it and
writes its beats into the put buffer. The drain later presents the buffered
beats in arrival order to the bank issue stage, which grants each granule its
bank. The scoreboard counts the granules as they are granted, and the put
becomes visible when its entry retires.

A get is decoded by the ingress and compared in the next cycle with all
scoreboard entries. If it overlaps an unretired put, it is held on the
youngest such entry. It then waits in its source's queue until the hold has
cleared and the response buffer has room for all of its beats. The read
engine reads two granules a cycle, and the beats run down the read pipeline
to the response assembler and out on the response link.

A fence follows the get path. At decode it picks up its source's sticky error
flag, and at the scoreboard it is held on the youngest unretired put of its
source. It travels down the read pipeline as a beat without a bank access,
which keeps its answer behind the earlier gets of the same source.

A worked example
----------------

Take an idle block whose scoreboard allocation pointer stands at entry 5 and
whose round-robin pointer stands at source 0.
Source 3 puts 64 bytes (four granules) at granule ``0x010`` with tag
``0x21``. Source 5 then gets 32 bytes (two granules) at granule ``0x012``
with tag ``0x40``, and source 3 sends a fence with tag ``0x22``. With
``req_ready`` high, the put's two beats are accepted at edges 0 and 1, the
get at edge 2 and the fence at edge 3.

#. The ingress decodes the put header in cycle 1. Entry 5 is allocated with
   the range ``0x010`` to ``0x013`` and four pending granules, and it becomes
   the youngest put of source 3. The put buffer reserves two beats and stores
   both beats as they arrive.
#. The get is decoded in cycle 3 and compared in cycle 4. It overlaps entry 5
   in granules ``0x012`` and ``0x013``. It is held on entry 5, whose waiter
   count goes to one, and it goes straight into the empty head register of
   source 5.
#. The fence is decoded in cycle 4. It reads and clears the sticky flag of
   source 3, which is clear, and at the compare it is held on entry 5 as
   well. The waiter count goes to two.
#. The drain presents beat 0. Granule ``0x010`` lives in bank 0 at row 2 and
   granule ``0x011`` in bank 1 at row 2. Both are granted and the pending
   count drops to two. Beat 1 goes to banks 2 and 3, the count reaches zero,
   and entry 5, now the oldest, retires.
#. Both heads become ready in the same cycle. The round-robin pointer
   reaches source 3 first, so the fence is picked and leaves as one beat of
   kind 1 with source 3, tag ``0x22`` and the error bit clear.
#. The get is picked in the next cycle, and the read engine reads banks 2
   and 3 at row 2. The read is granted after the put's writes, and a grant
   reaches its bank after the same delay for reads and writes, which is why
   the read returns the new data. One beat leaves with kind 0, source 5, tag
   ``0x40`` and ``rsp_last`` set, with granule ``0x012`` in bits 127:0.
#. Each pick releases its hold. The waiter count of entry 5 returns to zero,
   and the entry can take a new put.

Had the put started at granule ``0x7FE``, its last granule would lie past
2,047. The ingress would then discard it with both beats and set the sticky
flag of source 3. The fence would hold on nothing and would be answered at
once with the error bit set.

Address map and memories
========================

The segment holds 2,048 granules, and a granule address ``g`` is 11 bits. The
granule lives in bank ``g[2:0]`` at row ``g[10:3]``. Consecutive granules are
in different banks, and a request of at most eight granules touches each bank
at most once.

============  ======================  =====  ================================  ============  ==================
Use           Macro                   Count  Organisation                      Size (um)     Wrapper
============  ======================  =====  ================================  ============  ==================
Segment       ``fakeram_256x128``     8      single port, 256 x 128            16.72 x 84.0  ``rgr_bank_ram``
Put buffer    ``fakeregfile_64x64``   4      1R1W, side by side as 64 x 256    8.36 x 28.0   ``rgr_putbuf_ram``
Get queues    ``fakeregfile_128x64``  2      1R1W, 8 sources x 16 descriptors  8.36 x 33.6   ``rgr_getq_ram``
============  ======================  =====  ================================  ============  ==================

The sizes are those of the kit's abstracts, and the 14 macros cover 12,734
um2. Get-queue macro 0 holds sources 0 to 7 and macro 1 holds sources 8 to
15, at row ``source[2:0] * 16 + slot``. The put-buffer macros hold bits 63:0,
127:64, 191:128 and 255:192 of a beat.

Each macro sits behind a wrapper, which registers the BIST bus, multiplexes
the macro pins between the functional inputs and BIST, holds the write mask at
all ones and compares read data during BIST. The wrapper also forces the chip,
read and write enables off while ``scan_en`` is high. The functional input
registers belong to the unit that uses the macro and are placed beside it.
Read data appears the cycle after the read.

The kit's macro views are typical-only. The clock-to-output delay of 218 ps
and the setup and hold of 50 ps used below come from them, and any timing or
power figure that rests on them is an estimate. The kit's register-file
simulation models are not usable and its bank model ORs the write data into
the row. The testbench therefore uses our models of all three macros.

Units and pipeline
==================

====================  ==================  ===================================================
Unit                  Module              Function
====================  ==================  ===================================================
Ingress               ``rgr_ingress``     skid buffer, decode, error check, split of requests
Scoreboard            ``rgr_scoreboard``  ``SB_DEPTH`` entries (24 in ``rgr``)
Get queues            ``rgr_getq``        per-source queues, head registers, scheduler
Put buffer            ``rgr_putbuf``      64 beats in four macros, put descriptors, drain
Bank array            ``rgr_bank_array``  issue stage, read engine, trunk, banks and channels
Response assembler    ``rgr_rsp``         response buffer with credits, output register
Register ring         ``rgr_ring``        ring node on ``ring_clk``, bridge to the registers
Memory BIST           ``rgr_mbist``       March C- on all 14 macros
====================  ==================  ===================================================

Ingress
-------

The ingress registers each accepted beat in a skid buffer and decodes headers
in the next cycle. ``req_ready`` comes from a flop. The ingress counts a
put's beats from its length field. A put header waits in the ingress until
the scoreboard can allocate (``sb_can_alloc``) and the put buffer has at
least four free beats (``pbuf_space_ok``), which is room for the longest put.
A get or fence waits until its source has a queue credit. Each source has 18
credits, one for each of its 16 queue slots and its two head registers. A
credit is taken at decode and returned when the source's head is picked. A
waiting header holds up the whole link, because messages on it do not
interleave.

Each message starts with a beat that has ``req_first`` set, and after a core
reset the ingress drops accepted beats until it sees one. We need the bit
because a core reset in the middle of a put would otherwise leave the router
sending data beats that the ingress would take for a header. A beat without
``req_first`` that arrives where a header is expected is dropped in the same
way. A get or fence header without ``req_last`` is therefore taken as a
one-beat message, and the beats after it are dropped up to the next header.

A get or put is in error when its last granule lies past 2,047, and a message
with the reserved opcode is always in error. The ingress handles them as
follows:

* A get in error goes on to the queues marked as in error. It is not held,
  reads no bank, and is answered with one beat that has the error bit set.
* A put in error is accepted and discarded with all its beats. It sets the
  sticky error flag of its source.
* A reserved-opcode message is discarded up to its beat with ``req_last``. It
  sets the sticky flag of the source named in its header.

A fence reads and clears its source's sticky flag at decode and carries the
value in its descriptor. Reading the flag at decode, and not when the fence is
answered, ties each error to the first fence that arrives after the failed
put. A put error that arrives while a fence waits therefore shows on the next
fence. Each error request also counts in ``ERROR_COUNT``.

Scoreboard
----------

An entry holds a valid bit, the source, the first and last granule, a count
of pending granules (0 to 8) and a waiter count. Entries are allocated in
order at the allocation pointer, which wraps at ``SB_DEPTH``, and allocation
sets the pending count to the put's length. A granule counts as written when
its write is granted at the issue stage. The issue stage reports the grants
on ``wr_done`` one cycle after the grant, and the oldest entry retires when
its pending count is zero, at most one entry a cycle. Puts therefore become
visible in arrival order even when their granules reach the banks out of
order.

Counting at the grant is safe because reads and writes reach a bank a fixed
number of cycles after their grant. A get held on a put is granted in a later
cycle than the put's last write, and it reaches the bank later too.

A get or fence is compared with the valid entries in the cycle after its
decode, and the result loads the descriptor register at edge 2 of the
latency table. The ingress decodes one message a cycle and registers
``alloc_valid`` and ``cmd_valid`` at the same edge, so no put is allocated
in the cycle in which a get or fence is compared. Each put that arrived
before the get is already a valid entry by then, and the compare needs no
term for an entry allocated in the same cycle.

A get that is not in error holds on the youngest valid entry whose granule
range overlaps its range. A request of at most eight granules spans at most
two rows of eight granules, so an entry can overlap a get only when its first
row equals the get's row or lies one row either side. Each entry compares its
row with these three, and three-bit compares of the positions within the row
finish the decision. The youngest overlapping entry is found with a mask of
the entries allocated since the allocation pointer last wrapped.

A fence holds on the youngest unretired put of its source, which the
scoreboard keeps in a register per source and clears when that put retires.
A held descriptor carries ``hold`` and ``hold_index``. The entry's waiter
count is raised one cycle after the compare, from the descriptor register,
and in that cycle the entry named in the descriptor register is kept from
reallocation as if its count were already raised. The count is 9 bits wide,
since up to 16 x 18 = 288 descriptors can wait on one entry.

A held descriptor becomes ready when ``sb_valid[hold_index]`` is low. An
entry may be allocated only when it is invalid and its waiter count is zero,
and so an index held by a descriptor always names the put it was compared
with. The index needs no wrap bit for this reason, even when ``rsp_ready``
stays low while other sources retire many puts. When the queue picks a held
descriptor it returns the index on ``hold_release`` and the count is
decremented.

The compare and the hold decision take one cycle. They met timing at
placement, with ideal clocks, at 32 entries (r01, r03) and at 24 (r04). No run has been made
at 48 entries.

``SB_DEPTH`` is 24 in ``rgr``, the smallest depth that the specification
allows. At 32 entries placement held 59,262 instances (r03) against the
planned 48,000. At 24 synthesis gives 49,139 cells and placement 55,623
instances, 5,937 of them taps (r04).

Get queues and scheduler
------------------------

Each source has a FIFO of 16 descriptors in a queue macro and two head
registers, the older H0 and the younger H1. A descriptor goes straight into a
head register when its source's queue is empty. Only H0 takes part in
scheduling, and H1 only refills it. A source's requests issue strictly in
order, and an unheld get cannot pass an older held one.

H0 is ready when it is not held (or its entry is no longer valid) and the
response credit counter covers all of its beats. The check of the entry is
registered, so a held head becomes ready at the earliest one cycle after it
loads, which is one cycle later than a head without a hold. A get not in
error needs ``ceil(n/2)`` beats, and other descriptors need one. The counter
starts at 16, loses the beats at each pick and gains one for each
``rsp_credit_return`` pulse.

The scheduler is a round robin over the 16 sources and makes at most one pick
a cycle. The pointer goes to the first head at or after it whose hold is
clear. If that head lacks credit, the pointer waits there until the credit
has built up, and no other source is picked in the meantime. After a pick
the pointer moves past the picked source. Without the wait a stream of
one-beat gets could take each returning credit and starve a 128-byte get.

A refill from a queue macro takes four cycles for two slots. A single source
with a backlog of one-beat gets is therefore picked every other cycle (0.5
picks a cycle), while a stream of 64-byte gets needs only that rate to fill
the response link.

Put buffer and drain
--------------------

The put buffer is a circular FIFO of 64 beats of 256 bits. A put reserves its
beats when its header is decoded. ``pbuf_space_ok`` asks for four free beats,
or eight while the reservation of the put decoded in the previous cycle is
still on its way. The first granule and length of each put are kept in flops
at its scoreboard index, and the drain walks the indices in allocation order.
It reads beats from the macros ahead of need into two prefetch registers.

The drain presents one beat at a time with its two granules. Lane 0 carries
message granule ``2k`` and lane 1 carries ``2k+1``, and lane 1 is absent in
the last beat of an odd-length put. The drain moves on only when both
granules of the current beat have been granted. Writes to one bank are thus
granted in arrival order, and of two overlapping puts the later one lands
last. In-order retirement alone would not give this, since the two write
lanes could otherwise let an older granule be written after a newer one.

When a beat has been presented for four cycles without being fully granted,
``drain_urgent`` is set.

Bank issue stage and bank array
-------------------------------

All bank accesses are granted at the issue stage, which sits in the front
region beside the scheduler and the drain. In each cycle the read engine's
current beat takes its one or two banks first, and the drain's waiting
granules take any banks left free. When ``drain_urgent`` is set and a waiting
granule needs a bank that the read beat wants, the granule takes the bank and
the whole read beat waits one cycle. Apart from these waits the beats of one
get issue in consecutive cycles, and the beats of different messages do not
interleave. Fences and error answers pass through the read engine and the
read pipeline as one beat without a bank enable.

``pick_ready`` comes from a flop. The read engine takes a pick whenever it is
free, even when the pick's first beat must wait. ``drain_grant`` is
combinational within the cycle, and ``wr_done`` is registered one cycle after
the grant.

A grant reaches its bank the same number of cycles later for reads and
writes. The channels thus accept each access they are given, and a read sees
all writes granted before it. The grant-to-beat latency is the bank array's
localparam ``GRANT_TO_BEAT``, five edges.

The banks stand in four mirrored pairs with a channel between the two banks
of each pair. The grant register drives a trunk stage in the north strip,
which feeds the bank input registers in the channels. Each channel holds, for
its two banks:

* the bank input registers (chip enable, write enable, row and 128 bits of
  write data),
* the write lane select, which takes each bank's data from write lane 0 or 1,
* the read capture registers,
* the read lane merge, which places each bank's granule onto read lane 0 or 1.

The two 128-bit write lanes run east from the put buffer over the banks, and
the two 128-bit read lanes run east to the response assembler. The merged
read lanes are registered at the east end of the bank array.

Response assembler
------------------

The response buffer holds 16 beats in flops, and the output register holds
one more. A beat that arrives when the buffer and the output register are
both empty goes straight to the output register, and otherwise it joins the
buffer in arrival order. The bypass does not look at ``rsp_ready``, which
arrives late in the cycle, so the slots' clock-gate enables never depend on
it, and the output register has a plain load enable rather than a clock gate
for the same reason (run r05). While the link streams, one beat waits in the
buffer and the output still moves one beat a cycle. All outputs of the
response link come from registers. Credit for each beat is taken at the pick, and a credit is
returned when a beat enters the output register, so the buffer never holds
more than 16 beats. The return pulse, ``rsp_credit_return``, crosses the
block to the scheduler through two flops. Granule slots past a get's length,
and all fence and error beats, carry zeros.

Register ring and bridge
------------------------

The ring node runs on ``ring_clk`` and has no flow control. A packet for
another node is forwarded one cycle later, with its hop count reduced by one
when it is a request. A request whose hop count is zero is for this node. The
node forwards nothing for it, performs the access over the bridge and then
sends a response packet, which waits in a register while forwarded traffic
uses the output. Only one access to the node can be outstanding, and a second
request for the node that arrives meanwhile is dropped. The node sends the
response only after the bridge handshake has returned to idle. A master that
waits for the response before its next access to the node is then not
dropped.

The bridge is a four-phase request and acknowledge handshake through
``rgr_sync`` two-flop synchronizers. Address, write flag and write data stay
stable while the request is up, and read data stays stable while the
acknowledge is up. The registers live on the core side. The whole bridge
belongs to the ring reset, and its core half is reset by ``ring_rst_n``
synchronized to ``clk``. A core reset alone therefore cannot cut a handshake
in half. While the core registers are not ready, the core half still answers
each request, but with the error bit set and without touching a register.
They are not ready during a core reset and in the first ``clk`` cycle after
it. The response to a write carries the write data back.

Memory BIST
-----------

A ring write of 1 to ``CONTROL`` bit 0 requests BIST. The ingress stops
accepting at the next message boundary, which is at once when it is between
messages and otherwise after the beat that ends the current message. The port
finds the boundaries by the same parse as the decode: a get or fence header,
and a beat without ``req_first`` where a header is expected, end their message
whatever ``req_last`` says; a put ends after the beats that its length gives,
and a reserved-opcode message at its beat with ``req_last``. Stopping
inside a put would leave the put unfinished and the put buffer not empty, and
the block would hang. BIST starts when all units report idle:

* the ingress, with its skid buffer and decode stage empty and no message
  in progress,
* the scoreboard, with no valid entry and an empty compare stage,
* the get queues, with empty queues, head registers and pick register,
* the put buffer, with no beats and an empty descriptor FIFO and drain,
* the bank array, with its read engine and both pipelines empty,
* the response assembler, with its buffer and output register empty.

The AND of these idle signals is registered at the top as ``core_idle``.
BIST waits until ``core_idle`` has been high for 16 cycles in a row, because
a beat accepted just as the request rises reaches the idle signals only a few
cycles later. Each request accepted before the stop is answered, and each
accepted put is written, before BIST touches a macro.

BIST runs March C- on all 14 macros in parallel from one address counter of
0 to 255. A macro with fewer than 256 words ignores the addresses beyond its
depth, which keeps the down elements from aliasing in it. The elements are:

#. up, write 0
#. up, read 0, write 1
#. up, read 1, write 0
#. down, read 0, write 1
#. down, read 1, write 0
#. up, read 0

The data background is all zeros or all ones. There are ten operations per
address, one a cycle, and the march takes 10 x 256 = 2,560 cycles. Each
wrapper compares its read data with the expected bit replicated, one cycle
after the read, and keeps a sticky fail flag that is cleared when
``bist_active`` rises. The controller samples the fail flags 16 cycles after
the last operation, when the last compare has settled. From the first of the
16 idle cycles to ``bist_done`` BIST takes about 16 + 2,560 + 16 = 2,592
cycles, or 2.9 us at 900 MHz.

At the end the status shows that BIST is done, whether it passed, the fail
mask, and that the segment contents are lost. The request is then cleared and
the ingress accepts again. The segment must be treated as unknown after BIST.

A core reset aborts BIST and clears ``bist_busy``, ``bist_done``,
``bist_pass`` and the fail mask, but not ``segment_lost``. The bit tells a
master that the segment no longer holds what was put there, so it must
survive the reset that a master may well apply to a block that seems stuck
in BIST. The rules are:

* Every completed run sets ``segment_lost``, because the march has
  overwritten every word. It is set at the edge that sets ``bist_done``.
* A core reset that arrives while the march is under way sets it. The march
  is under way while ``bist_running`` is high, from the cycle in which BIST
  leaves its wait for idle, before its first write, until the cycle in which
  ``bist_done`` is set.
* A core reset while BIST still waits for idle leaves the bit as it was,
  since no macro has been touched. Any other core reset, and a ring reset
  alone, also leave it as it was.
* A write of 1 to ``STATUS`` bit 3 clears it. The master writes it once it
  has written the whole segment again, after a completed run as well as
  after an aborted one.
* Both resets together, as at power-on, clear it.

Every flop is reset synchronously, so at the first ``clk`` edge with
``core_rst`` high ``bist_running`` still shows the old march state, and
``segment_lost`` takes it at that edge. The power-on clear uses
``bridge_rst``, the ring reset already synchronized to ``clk`` for the core
half of the bridge, ANDed with ``core_rst``. No new crossing is added.

The block cannot tell a reset of both domains from power-on, so both resets
together clear ``segment_lost`` even in the middle of a march. A master that
applies both resets during BIST must treat the segment as unknown.

Latency
=======

Edge 0 is the clock edge of the header handshake, which loads the ingress
input register. The table gives the edge at which each stage's register loads
for an uncontended get.

====  ======================================================  ==================
Edge  Register loaded                                         Unit
====  ======================================================  ==================
1     decoded command (``cmd_valid``)                         ingress
2     scoreboard compare and hold decision (``desc_valid``)   scoreboard
3     head register H0 (queue bypass)                         get queues
4     pick register                                           get queues
5     issue registers (pick consumed, banks granted)          bank array
6     trunk stage                                             bank array
7     bank input register in the channel                      bank array
8     macro read                                              bank array
9     read capture in the channel                             bank array
10    read lane merge (``beat_valid``)                        bank array
11    output register (``rsp_valid``)                         response assembler
====  ======================================================  ==================

``rsp_valid`` rises 11 cycles after the header handshake, and with
``rsp_ready`` high the first beat is transferred 12 cycles after it. That is
the specification's limit of 12, with no margin, so no stage can be added on
this path. The bench run ``test=latency`` measured 12 cycles for uncontended
gets of one to eight granules. Writes use the same edges from the grant
onward.

Throughput
==========

The response link moves one 32-byte beat a cycle, which at 900 MHz is 32 x
0.9 = 28.8 GB/s. What a stream of gets shows at the ports, puts beside it
included, is given in the interface description (Response link). A 64-byte
get is two beats, and the read engine has to start a new get every other
cycle. The two head registers let H1 refill H0 while the previous get is
still issuing, which keeps the link full even from a single source. The
second beat of a stream cannot take the response assembler's bypass while
the output register holds the first, which leaves the one idle cycle after
the first beat. The request link carries one beat per get and is half idle
in this stream. The bench run ``test=stream`` measured 28.8 GB/s for 64-byte
gets from one source and from all 16 sources.

The response credits must cover the loop from a pick to the credit's return.
A credit is taken when the pick register loads (edge 4) and returned when
the beat enters the output register (edge 11). The two flops of
``rsp_credit_return`` bring it back to the counter at edge 13, and a pick
can use it again at edge 14. The loop is therefore 10 cycles, and a stream
of one beat a cycle needs 10 credits. A pick takes credit for all of its
beats at once, and a stream of 128-byte gets needs up to 10 + 4 - 1 = 13.
The 16 credits cover both.

The stream holds at both scoreboard depths, with the puts that the interface
description allows beside it. A short put holds its entry for roughly eight
cycles from decode to retirement (an estimate), and 24 entries are enough for
one put per cycle.

Clocks and resets
=================

============  ========================================  =============================================
Clock         Period                                    Domain
============  ========================================  =============================================
``clk``       1.111 ns (``func``), 10 ns (``shift``)    the core, including the macros and BIST
``ring_clk``  10 ns, asynchronous to ``clk``            ring node and the ring half of the bridge
============  ========================================  =============================================

ASAP7 has no scan flop with an asynchronous reset. All flops are reset
synchronously, and both clocks run during reset. Wide data registers that
need no reset value go without one. Each reset passes through a two-flop
synchronizer in each domain that it resets.

==============  ============  ==============  =====================================================
Reset           Clock         Source          Resets
==============  ============  ==============  =====================================================
``core_rst``    ``clk``       ``rst_n``       the core flops except the bridge and ``segment_lost``
``ring_rst``    ``ring_clk``  ``ring_rst_n``  ring node and the ring half of the bridge
``bridge_rst``  ``clk``       ``ring_rst_n``  the core half of the bridge, and with ``core_rst``
                                              ``segment_lost``
==============  ============  ==============  =====================================================

Core reset alone
----------------

A core reset clears the ingress, scoreboard, queues, put buffer pointers,
bank pipelines, response buffer, BIST controller, sticky error flags and the
core registers (``CONTROL``, ``STATUS``, ``BIST_FAIL``, the counters and
``SCRATCH``), with the exception of ``STATUS`` bit 3 (``segment_lost``).
Requests and responses in flight are abandoned. The macros keep their
contents, and the segment survives unless the BIST march was under way, in
which case ``segment_lost`` is set as described under Memory BIST. A write
already in a bank input register at the first reset edge still completes, and
the others are dropped. A granule of a put that was in flight thus holds
either its old or its new 16 bytes. The ring node and the bridge keep
running, and a register access that reaches the core half while ``core_rst``
is high, or in the first ``clk`` cycle after it falls, is answered with the
error bit set.

``rst_n`` must be low for at least 16 ``clk`` cycles. The synchronizer passes
the assertion within three edges, and one edge with ``core_rst`` high clears
all core flops, because the clock gates open during reset. The bridge is not
involved, and the pipeline needs no flush since it is cleared in one edge.
The rest of the 16 cycles is margin.

``req_ready`` and ``rsp_valid`` are low from the first edge with ``core_rst``
high until the edge after it falls. Beats that the ingress accepted in the two
or three cycles before ``core_rst`` rose are lost with the rest of the state.
After the reset the ingress waits for ``req_first``.

Ring reset alone
----------------

A ring reset clears the ring node and both halves of the bridge. Packets in
the node and an access in flight are lost, and a register write in flight has
either taken effect or not. The core, its registers, BIST and both links run
on unaffected.

``ring_rst_n`` must be low for at least four ``ring_clk`` cycles and at least
36 ``clk`` cycles, which are both 40 ns at the functional clocks. The ring
synchronizer asserts within three ring edges, and one more edge clears the
ring half. ``bridge_rst`` asserts within three ``clk`` edges and stays high
for the rest of the 36 cycles. Both halves of the bridge and the handshake
synchronizers are then in reset together, and neither half can see a stale
level from the other when they come out of reset.

While ``ring_rst`` is high, ``ring_out_valid`` is low and arriving packets are
dropped. A packet sent in the first three ``ring_clk`` cycles after
``ring_rst_n`` rises can still be dropped.

When both resets are applied together, each behaves as described above and
the block starts from its full reset state. This is the only reset that
clears ``segment_lost``. It needs ``core_rst`` and ``bridge_rst`` high at the
same ``clk`` edge, which holds when ``rst_n`` and ``ring_rst_n`` are low
together for at least four ``clk`` cycles, as they are at power-on.

Scan and clock gating
=====================

All flops are on scan chains. The core flops form 16 chains on ``clk`` and
the ring flops one chain on ``ring_clk``, which gives the test ports
``scan_en``, ``scan_in[16:0]`` and ``scan_out[16:0]`` with bit 16 for the
ring. The chains are stitched in the flow. In the RTL ``scan_in`` is left
unconnected and ``scan_out`` is tied low. Both clocks run at 100 MHz in
``shift``.

Clock gates are ``rgr_clock_gate`` instances, which wrap the kit's
``ICGx1_ASAP7_75t_L`` with ``scan_en`` as the test enable. Registers of 32 or
more bits that share a load enable go behind a gate. Each gate's enable is
the load enable ORed with the synchronized reset of its domain. Without the
OR, flops behind a closed gate would miss the synchronous reset, and a stale
scoreboard valid bit could hold the first get after a reset.

The wrappers force the macro enables off while ``scan_en`` is high. Shift data
passing through the macro input registers would otherwise write the banks and
draw access current.

``scan_en`` switches at each boundary between shift and capture, at the shift
clock. The functional constraints hold it low. The shift constraints leave it
free, so that its paths to the scan multiplexers, the clock gates' test pins
and the macro enable gating are timed at the shift clock: 6 ns from the port
after its 4 ns input delay. It reaches the registers of both clocks, so it
has that input delay against ``clk`` and against ``ring_clk``, and the shift
mode's bounds on crossings between the two clocks start at registers. The
flow's own constraints bound it by the same 6 ns in the functional mode,
where the tree and repair are built.

Floorplan
=========

Die size
--------

The floorplan script sizes the die from the synthesized netlist for 53%
utilization, counting cells and macros against the core area. The cell area
below is that of the netlist synthesized from the frozen RTL (49,562 cells,
runs r07 to r10). The macro areas come from the kit's abstracts.

=============================================  ==========
Item                                           Area (um2)
=============================================  ==========
eight banks, 8 x 16.72 x 84.0                  11,236
four put-buffer files, 4 x 8.36 x 28.0         936
two get-queue files, 2 x 8.36 x 33.6           562
standard cells                                 7,068
total                                          19,802
core at 53%                                    37,362
=============================================  ==========

The script keeps the core 2.16 um inside the die on every side and makes the
die, not the core, 4:1. That gives a core of 393.12 x 95.04 um in a die of
397.44 x 99.36 um, or 39,489.6 um2. This outline is the recorded die area of
the block, and a later change to it needs a reason from a run. Placement adds
taps and repair buffers, which is why the design places about 56,900
instances from 49,562 synthesized cells.

Regions
-------

==========  =================  ===========================================================
Region      x (um, approx.)    Contents
==========  =================  ===========================================================
Front       0 to 100           request and ring pins, ingress, scoreboard, issue stage,
                               get queues with two macros, put buffer with four macros,
                               ring node, BIST controller
Bank array  100 to 347         eight banks in four mirrored pairs, a 28 um channel per pair
Back        347 to 392         response buffer and output registers, response pins
==========  =================  ===========================================================

The banks are 84 um tall in a 95 um core, and they set the floorplan. They sit
on the south edge of the core and leave a strip of about 10 um along the north
edge for the trunk of addresses, grants and control. Each pair is a bank
mirrored to face east, a channel, and a bank facing west, and both banks'
pins face the channel. The bank array runs from 100 um to 45 um short of the
east edge of the core, and the channels share what the banks leave. In r04's
core that is (247 - 8 x 16.72) / 4, or about 28 um per channel.

The macro pins are on M4 along one long edge, and no macro is turned by 90
degrees. The register files stand upright in the front region, the put-buffer
files in two stacks of two (56 um tall) and the get-queue files in one stack
(67.2 um tall), each with its pin edge toward the logic it serves. Turned on
their side they would need 179 um of edge, far more than the front region
has.

The scoreboard compare and the issue stage stay next to the ingress register,
and no decision path crosses the block. A signal that travels more than about
150 um gets a register stage, which is why the trunk register is placed near
the middle of the north strip.

Pins sit only on the west and east edges. The west edge carries the request
link (288 pins), the ring (104), the clocks and resets (4) and the scan ports
(35), which is 431 pins on 99 um. The east edge carries the response link
(274 pins). At the 48 nm pitch of M4 a 99 um edge has about 2,070 tracks.

Lane tracks
-----------

The two write lanes and two read lanes are 512 signals, and with the bank
controls about 600 signals run east-west over the banks on M6. At the 64 nm
M6 pitch an 84 um bank has 1,312 tracks over it. The lanes take under half of
them, which leaves room for the M6 power straps. The macros block only M1 to
M4.

Clock tree
==========

``clk`` enters at the west edge and is carried east through the bank array to
the back region. The insertion delay to the output registers counts against
the response link's output budget, and the branch to the back region is built
from strong buffers and kept short. The bank clock pins get a deliberate early
arrival, which meets the banks' 50 ps hold without hold buffers on the 128
data inputs and gives the 218 ps read path more room to the read capture
register. ``ring_clk`` has a small tree in the front region and is not
balanced with ``clk``.

The registers on port paths of ``clk`` must sit within 5% of the period
(55.6 ps) of the mean clock arrival at all registers, at every corner. The
repair stage on the routed database brings them back inside 40 ps at SS
before it repairs setup and hold (``flow/eco_port_arrival.tcl``). A late
port register's branch, the pin on the output of the lowest delay buffer on
its clock path that the builder or the leaf balance added, moves to that
buffer's input net, and a buffer left with no load is removed. A move may not
take any port register of the branch past 40 ps early. A late port register
with no such buffer on its path moves alone to the nearest leaf net behind
the same clock gates whose registers all arrive within 20 ps of the mean,
if one has a register within 15 um and its own net keeps other loads. Early port registers
of one net share a new buffer on their clock pins, and an SRAM keeps its
clock tap. The same step runs in the late change after its buffer edits.

The move to another leaf came with the leaf balance floor of release 1.1
(Power and area recovery), which no longer raises the early leaves and so
lowers the mean arrival. On the routed database of r23 a register of the
put buffer stood 72.9 ps after the mean at SS, on a leaf behind three of
the tree's wire-length buffers and with no delay buffer on its path. It
moved 0.9 um to a leaf at the mean, and the port registers then lay from
-19.3 to +40.6 ps on sign-off's extraction of the routed database, before
the repair.

After the repair stage's route, a hold round (``flow/eco_hold.tcl``) times
the routed database on an extraction made in a session of its own, takes
out the hold buffers that the wires left idle (see Hold buffers), repairs
hold with a 5 ps margin, legalizes the new buffers with every other cell
locked and routes only the nets whose pins changed. On r15 the repair
stage's route had left hold at -4.7 ps on 23 endpoints from a 10 ps margin
on its own timing. A round that changes no cell and no net does not route:
the router's incremental mode builds and checks every region of the die
however few nets changed, and the late change's second hold round in r24,
which changed nothing, took about 30 min in its route.

The hold round also mends the slew misses that ``repair_design`` leaves on
the extraction (``flow/eco_slew_split.tcl``). ``repair_design`` estimates
the nets it visits from placement: on r23's hold-round input it counted two
slew violations elsewhere and left net17942, whose three far NAND2 inputs
read up to 380.1 ps at SS against the 320 ps limit. The net's driver, a
BUFx24 wire buffer, stands at x 207 um and its loads at x 248 to 311 um;
its routed wire is 240 um long on M2 to M7 where a Steiner tree of its pins
is about 120 um. After ``repair_design``, each net with a load pin within
5 ps of the limit on the extraction gets one BUFx8 of its driver's
threshold voltage, halfway between the driver and the centre of those
pins, which takes them and every load nearer to it than to the driver. The
net's pins move to two new nets, so that a second ``repair_design`` gives
both the placement estimate: the timer keeps a read net's parasitics after
its pins change, and destroying the old net at once stopped that repair
(EST-0104), so the emptied net is destroyed after the route. The new buffer
is legalized and routed with the round's hold buffers. On r23's hold-round
input, tried outside the flow, the split put net17942's loads at 59.0 ps on
the placement estimate.

The routes after an edit (the repair stage, the hold round and the late
change's routes) can stop on a pin without access point (DRT-1231), on a net
that the edit did not touch. The stage then runs again in a new session,
which rips up the nets of those pins before it routes, up to three attempts
(``flow/route_retry.tcl``, ``route_attempts`` in ``mk/flow.mk``). Started
again in the same session, as before r23, the router ended r23's third
attempt with 1,449 markers that 25 more passes did not change. A route that
leaves any marker now fails its stage, and ``flow/eco_known_pins.txt`` lists
the pins that stopped earlier routes, whose nets are ripped up first.

Last timing misses after the route are taken by threshold-voltage swaps on
the routed database (``flow/vt_swap.tcl``, ahead of the finishing step of
the main flow and of the late change). An LVT cell and its SLVT twin have the
same size, pins and obstructions in the kit's LEF, and differ only in the
implant layer, so a swap moves no cell and changes no wire. A setup miss
takes SLVT on its data path, a hold miss takes LVT back on its data path,
each swap kept only where its endpoint gains and the other side's worst
slack stays at or above the lower of its previous value and 2 ps. Registers,
clock gates, clock-network cells and macros keep their cells. The step times
on its own extraction of the routed database, and a second session makes
the chosen swaps on the database as routed (``flow/vt_apply.tcl``):
extraction rewrites every wire of its session's database and drops the
router's patches. r12's routed database holds 115,852 RECT patches, and the
same database after ``extract_parasitics`` none. The repair stage wrote its
database after its own extraction until r14, which is why r13's layout
failed sign-off's deck with 19,353 V1 enclosures by M2; it now writes the
database first. On r13's final database it
read sign-off's -3.6 ps setup and -4.8 ps hold, and one swap to SLVT took
setup to +1.9 ps; hold on the scan links stayed at -4.8 ps, since those paths
have no SLVT cell to give back.

After the swaps for timing, a second step on the same extraction takes slew
misses by swapping the net's driver to its SLVT twin (``eco/late_slew.tcl``,
in the block's finishing stage and in the late change's), kept only when every
pin of the net comes under 318 ps and the worst setup and hold slack stay at
or above the lower of their previous value and 2 ps. It may take a register
or a hold buffer, since there the driver is one. In r27 the hold round had
joined a hold buffer's output to a scan input 46 um away (its downstream
hold buffer taken out), and the HB4xp67 drove it at 339.4 ps at SS on the
extraction where the round's placement estimate had read it under the
limit; its SLVT twin brought it to 293.6 ps.

Power grid and IR drop
======================

The cell rails are on M1 and M2. Straps run on M5, M6 and M7 at a pitch set
from the IR map, and M8 and M9 form a dense power-only mesh. The macros' power
pins on M4 join M5 straps laid over each macro. The block is fed from a bump
array at 50 um pitch with VDD and VSS in a checkerboard and a 16 um pad at
each site. The IR sources of each rail are the points of its M9 straps under
its pads, which a script derives from the die size.

Static drop must stay within 3% of the supply at 1.25 times the power-virus
power. Static drop is linear in the load current, which puts the limit at the
virus power at 3 / 1.25 = 2.4%.

The virus is the testbench run with both links busy in each cycle with
toggling data, puts and gets reaching the banks in each cycle and the
scoreboard full. The SRAMs are counted at 3 mW a bank and 1.5 mW a register
file, 33 mW in all. The kit's SRAM views also carry a clock-pin energy of
about 2.4 mW per clock pin at 900 MHz, and the specification's figure is
counted in its place. We estimate the whole block at 80 mW in 0.037 mm2, about
2.1 W/mm2, with the banks, lanes and their clock buffers as the hot spot.

Over a 99 um tall die only two rows of 50 um sites fit, and the 397 um
length takes eight columns. That makes 16 sites and eight bumps per rail, and
each VDD bump carries about 14 mA at 0.7 V (an estimate). A weak upper grid
would miss the limit with so few bumps. M8 and M9 are therefore wide and
dense, each pad feeds its rail at several strap points, and the M5 to M7
straps over the bank array are as close as the signal tracks allow. We run the
IR analysis at placement, with an estimate of the virus power, before the
grid is frozen. On r04 it read 1.63% on VDD and 1.68% on VSS at an estimated
69 mW. These figures are estimates, since the activity is assumed, the clock
tree is missing and the SRAMs draw the figures given above (Kelowna-RGR
power grid, Drop at placement). Sign-off's IR check on the late change's
final database (r28) reads 1.83% on VDD and 1.80% on VSS at 121.7 mW, in the
full-load window of the virus run.

Late grid and clock-tree change
===============================

The grid and the leaf clock buffers change once more on the routed
database, as a scripted change (``make late``) that leaves the frozen RTL and
flow scripts alone. Inside a window over one bank channel and the trunk above
its pair, it adds a strap pair halfway between each existing pair on M5, M6
and M7, with their vias from M2 up to M8, and it splits, moves and resizes
the leaf clock buffers there. Only the nets that the new straps cross, and
the clock nets of the changed buffers, are routed again. The change ends
with a routed database and GDS of its own.

Choice of the window
--------------------

The power-virus case puts its current where the banks, the crossbars and
their clock buffers crowd together. In this floorplan that is the bank
channels, which hold the lanes into the banks and the bank-side clock
buffers, and the trunk, which carries the crossbar north of the banks. We
therefore take one candidate per bank pair, made of two rectangles:

- the channel, between the pair's two banks and over their height;
- the trunk section, from the west edge of the pair's west bank to the east
  edge of its east bank, and from the top of the banks to the top of the
  core.

The edges come from the placed bank macros of the start database, so they
follow the floorplan of whatever run the change starts from. Each candidate
is scored from the sign-off virus run of that same database, with two terms
of equal weight:

- its worst node drop on either rail, divided by the highest of the four;
- its power density, which is the power of the instances placed in it over
  its area, divided by the highest of the four.

An instance is placed at the mean of its nodes in the VDD voltage file. The
candidate with the highest score is the window. ``make late_window`` writes
it, with the scores, into the build folder, and both the edit and the window
check read that one file. The choice fails, and writes no window, when a
voltage or power file is missing or has a line it cannot parse, or when the
start database and the sign-off run hold different numbers of instances.

The final database starts from r16's (the same layout as the closing run
r17), and on r16's sign-off virus run the scores were:

====  ================  ===============  ==========  =====
Pair  Channel x (um)    Worst drop (mV)  W/mm2       Score
====  ================  ===============  ==========  =====
0     118.9 to 147.5    5.68, VDD        1.53        2.000
1     181.0 to 209.5    3.71, VDD        1.41        1.575
2     243.0 to 271.5    4.06, VDD        1.33        1.583
3     305.1 to 333.6    3.59, VDD        0.69        1.082
====  ================  ===============  ==========  =====

The window is pair 0, which is the channel at x = 118.88 to 147.47 um and
y = 2.16 to 86.16 um and the trunk section at x = 102.16 to 164.19 um and
y = 86.16 to 97.20 um. It has both the highest drop and the highest power
density of the four, so it scores 2.000, 0.417 ahead of the next. Its worst
node is on the buffer ``max_length13004`` at (145.2, 64.5), in the column
of 10 um bins at x = 142.2 to 152.2 um where the edit found the channel's
clock buffers most crowded (four bins at 87% to 92%). On r10,
before the repair stage and the hold round, pair 1 had scored highest
(1.994, pair 0 at 1.885); on r11 and r13 it was pair 0 again.

The block's worst drop is not in any candidate. In r16 it is at the
put-buffer files in the front region, 12.77 mV (1.82%) on VDD at the third
file (60.7, 16.1) and 12.89 mV (1.84%) on VSS at the first (36.3, 16.1). The
late change does not lower the drop there, and the front region meets the
IR-drop limit by its own grid.

Clock-tree rules
----------------

A leaf buffer is a buffer placed inside the window whose output net is a
clock net with at least one clock pin among its loads. r16's window holds
105 of them. Density is counted in 10 um bins over the window's bounding box, as
cell area over free area. Bins off the window, and bins whose free area is
less than a quarter of the bin once the macros and their 2 um halo are taken
out, are left out as sources and as destinations. On r16, 4 of the 37 bins
that count were filled to 85% or more.

=========  ==========================================================  ===
Change     Rule                                                        r16
=========  ==========================================================  ===
Split      12 sinks or more over a half perimeter above 30 um, at the  2
           median of the longer side. The copy is driven from the
           same net, takes the far half of the sinks and is placed at
           their centroid.
Move       a buffer in a bin filled to 85% or more goes to the near    18
           edge of the sparsest neighbouring bin below 85%, and keeps
           its sinks
Resize     four sinks or fewer: one size down (BUFx12f to BUFx8,       9
           BUFx8 to BUFx4)
=========  ==========================================================  ===

The split is the only rule that moves sinks between buffers. A buffer that
clocks a macro keeps its size, because it sets the slew at the macro's clock
pin and the bank's clock arrival. On r16 that kept the two bank clock
buffers of pair 0 at BUFx8. Every other cell is locked while the changed
buffers are legalized.

The new straps are cut to the window, and M5 is kept off the macros and
their halo, where the macros' own grid has M5. A strap that a window edge
cuts along its length is dropped, to avoid a sliver. On r16 the edit added
32 pieces on M5 and 17 on M6 for each rail, and 32 on M7 for VDD and 33 for
VSS, and left 3,035 nets to route again (2,417 crossed by the new straps and
632 nets of the changed buffers and the repair, some of them both). The grid
outside the window was left exactly as it was.

Timing through the change: after the buffer edits, the change times every
net that kept its pins on the start's sign-off extraction and every changed
net on the placement estimate, brings the port registers back to the mean
clock arrival as the repair stage does, and repairs setup and then hold with
10 ps margins, the repair stage's. A port register still late after that
step, with no delay buffer left on its clock path, moves alone to the input
net of the buffer that clocks it, where that keeps it inside the step's
40 ps window. The repair's cells are legalized with the changed buffers.

Route of the change: the nets that the new straps cross, the nets whose
pins the edits and the repair changed, and the nets of the two pins that
stopped earlier repair routes with DRT-1231 lose their wires; every other
net keeps its route, and so its timing. Guides come from one global route.
A full route of the design after the repair stage's edits (r14) reached 0
router markers but moved setup by 50 ps and hold to -44.6 ps. The layout
failures of r13 and r14 came from extraction dropping the router's patches
(see the clock tree section above), not from the incremental route.

Steps after the route: the edit times its changed nets on the placement
estimate, and each later step exists because a sign-off or a timing report
of r16's change showed a miss.

- Clock-pin slew. The two port registers that the edit hangs ahead of their
  clock buffer sit on that buffer's long input net, and a third register of
  bank pair 1 on a split buffer that the edit moved and took down a size.
  Sign-off read 71.5, 71.2 and 69.0 ps at TT on them, against 60 ps. A
  larger driver did not help (BUFx12f left 71.7 ps at SS on the step's own
  extraction), since the wires set the slew. So the register clock pins over
  60 ps at SS on one net move to a new BUFx8, legalized with every other cell
  locked (two buffers on r16). Where one of them is a port register, the
  buffer is fed from the input net of the net's driver and placed beside that
  driver, so that those registers skip the driver's stage instead of gaining
  one. Otherwise it is fed from the net itself, at the registers' centre. The
  first form exists because r18 placed both buffers at their registers: the
  two port registers, 62 um from their net's driver, moved from +31.5 ps of
  the mean arrival after the route to +59.3 ps, past the 55.6 ps limit.
- Hold. As after the repair stage of the main flow, a hold round times the
  routed change on an extraction made in a session of its own, repairs hold
  with a 5 ps margin, legalizes the new cells with every other cell locked
  and routes only the nets whose pins changed, with the clock step's nets.
  On r16 the route had left -36.1 ps on 75 endpoints (the worst a scan path
  from the get queues into a write-data register of bank pair 0); the round
  added or resized 119 cells and routed 238 nets. Its route in turn left
  -7.0 ps at SS on the bank pair 1 register behind the clock step's second
  buffer, whose new nets the round had timed on the placement estimate, so a
  second round runs on the first one's routed database.
- Slew. A hold round's route can move wires of nets that it did not change:
  on r16 it took the pin ``_56875_/A2`` from 309.8 to 321.9 ps at SS, over
  the 320 ps limit. After the Vt swaps for timing, the cell that drives a
  net with a pin over 318 ps is swapped to its SLVT twin, a register too,
  where that brings every pin of the net under 318 ps and costs neither
  setup nor hold below the lower of its value before and 2 ps. The twins
  have the same size and pins, so no wire changes (on the first try, one
  register, 321.9 to 279.0 ps).

The new M7 pairs sit at a 2.7 um pitch from 2.35 um, halfway between the
block's M7 pairs (2.7 um pitch from 1.0 um). Until r13 they were placed at
a 5.4 um pitch from 3.7 um, on top of the block's own straps, and pdngen
left every one of them out; that is why r11 and r13 got no M7 strap.

Sign-off of the change
----------------------

Sign-off of the change has its own configuration, which keeps logic, pins
and outline frozen against the start database. Its targets are those of the
block, timing in both modes at SS and FF at zero slack or better, and a worst
drop inside the window at least 10% below the start on each rail
(``make late_checks``). On r16 that means at most 5.11 mV on VDD and
4.42 mV on VSS, from 5.68 mV and 4.91 mV.

On r16's change the first run, r18, passed everything but port skew at SS
(59.2 ps against 55.6 ps, from the clock-pin slew step as described above).
With that step's buffer beside the driver, run r19 ended in SIGNOFF PASS with
the release bars: logic, pins and outline kept, setup +11.2 ps at SS, hold
+5.0 ps at FF, port skew 33.2 ps at SS, and the window's worst drop 24.7%
lower on VDD (5.68 to 4.27 mV) and 28.2% lower on VSS (4.91 to 3.53 mV). The
other figures are in its run record.

Earlier runs of the edit, on r11 and r13, chose pair 0 too (scores 2.000,
the next at 1.770 and 1.588) and went only as far as the edited database and
its global route. The edit of r13 showed that two port registers could stay
beyond the 55.6 ps limit with no delay buffer left to bypass, which brought
in the move of a single late register, and that the new M7 straps had sat on
top of the block's own (fixed before r16).

Power and area recovery
=======================

Release 1.0 placed 68,086 cells from the 49,770 of synthesis, 68,507 after
the late change, and its standard cells drew 40.96 mW in the virus test's
full-load window. Release 1.1 keeps the frozen RTL and must place at most
63,000 cells after the late change and draw at most 38.9 mW in its standard
cells. We budget 62,400 cells for the block and 600 for the late change, which
added 421 in release 1.0. ``make breakdown`` counts the placed cells of a
build by cause and by the stage that inserted them, follows each hold buffer
to the pin that it serves, reports the clock arrival per corner and sums
sign-off's power of each instance by cause (``scripts/cell_breakdown.tcl``).

The causes below were read from run r21, release 1.0's flow rebuilt, and each
change was screened in run r22 at the tree stage and at global route. A screen
decides nothing: a repair that is skipped early is often made later on the
routed block, so a change is kept only on the block's final database after
the hold round, with sign-off's placement, power, timing and electrical
checks. r21's placed cells at global route, by cause:

=====================================  ==========  =====================================
Cause                                  Cells       Inserted by
=====================================  ==========  =====================================
synthesized logic, flops, clock gates  46,164      synthesis
hold buffers                           9,771       tree stage 7,078, global route 2,693
slew and wire-length repair            4,344       placement 3,875, global route 469
placement buffers                      2,810       placement
clock tree buffers and dummy loads     2,069       tree stage
clock balance buffers                  862         tree stage
port buffers and ties                  1,087       placement and tree stage
other clock and setup repair           278         tree stage and global route
total                                  67,385
=====================================  ==========  =====================================

Hold buffers
------------

Hold is repaired at the tree stage with a 15 ps margin, at global route with
10 ps, in the repair stage with 10 ps and in the hold round with 5 ps. The
resizer picks one hold buffer by delay per area. The platform's ``*xp*``
dont-use pattern bars the kit's delay cells HB1xp67 to HB4xp67, so every
hold buffer of the tree stage and of global route is a BUFx2 of about 12 ps
at FF, and 3,932 of r21's 9,771 have three or more hold buffers behind
them on the way to the pin that they serve. An HB4xp67
gives about 30 ps in 0.102 um2. We now free the delay cells around hold
repair alone (``flow/delay_cells.tcl``) and bar them again at once, so that
synthesis and slew and setup repair never use them.

The repair stage and the hold round load the routed database themselves,
and the flow's dont-use list is set by the flow's own stage scripts, not by
``load_design``. Their repairs could therefore pick any cell of the kit, and
their hold buffers were already HB4xp67 in release 1.0. Both set the list
first now, and so does the late change's edit.

The tree does not cause most of the hold buffers. Of the paths that r22 first
repaired at the tree stage, about one in eight had 20 ps or more between the
capture and the launch clock. The others are scan links and data paths
inside one leaf or between leaves of equal arrival, inputs of the request
link, and SRAM inputs, whose 50 ps hold the banks' early clock covers only in
part. So neither a lower margin nor a better tree would take many of them
away, and the banks keep their early clock.

Routing leaves some hold buffers with nothing to do. The tree stage and
global route repair hold on the placement estimate, before the wires and the
final tree are known, and their margins are kept on every path. On r25's
final database, timed on sign-off's extraction, 2,922 of its 6,656 hold
buffers had more hold slack at their output, in the functional and the
shift mode and at both corners, than their own delay there, and 1,242 kept
20 ps after it. The hold round therefore takes such buffers out before its
own repair (``flow/hold_trim.tcl``). Four sessions on the round's
extraction, one per mode and corner, measure each hold buffer's worst hold
slack at its output, its delay (the larger of the rise and fall differences
of the earliest arrivals at output and input) and the setup slack at its
driver. A buffer is chosen, best first, when its slack less its delay is at
least 20 ps in all four, its driver has at least 30 ps of setup slack for
the longer net, and its input and output pins other than its own span at
most 60 um; at most 600 are chosen. Removal takes a buffer's delay off
every path through it, so once one is chosen, no hold buffer in its fan-in
or fan-out cone can be, and no path loses two. The round joins the
buffer's input and output nets into a new net, which its repairs time on
the placement estimate, repairs slew and hold as before (a path that the
joined net moved below the round's 5 ps margin gets a buffer back), and
destroys the buffer and its old nets before the route. In r27, on r25's
repair-stage database, the round took out 600 buffers, found no hold
violation in its repair and ended at setup +13.2 ps and hold +6.6 ps on its
own timing; the block then held 62,533 placed cells (r25: 63,133), and 62,566
after the late change, which added 33.

Leaf balance
------------

The tree builder puts the 90 clock gates on a tree of their own and balances
it against the register tree only coarsely, and at the tree stage its leaves
spread over 232 ps at SS. The leaf balance then gave every leaf more than
100 ps ahead of the latest one a buffer of its own, a buffer a pass. In r21
the latest were three leaves of 24 flops in the first channel, behind a chain
of four wire-length buffers on their branch, 27 ps beyond the leaf that only
1% of the flops follow. So 862 of the 1,218 leaves got a balance buffer, each
toggling with the clock. The floor now counts from that 1% leaf, and the
screen put 333 balance buffers in place of 862, for 330 more hold buffers and
the same skew at FF.

Two other tree changes were screened and left out. The builder's own level
balance (``-balance_levels``) built exactly the same tree. A buffer ahead of
the root cell of each subtree whose every leaf was early put 194 subtree
buffers and 571 leaf buffers in place of 862.

Wire-length buffers
-------------------

The lane repair at placement keeps every net to 60 um between buffers, about
one bank pair and its channel. At r21's tree stage 3,571 of the 3,832
buffers of that bound sat on paths with 400 ps or more of setup slack at SS,
most of them 500 to 800 ps, where a lane needs its buffers for slew alone. A buffer of the bound whose
output keeps 400 ps of slack now comes out again, and a slew repair with the
usual 20% margin for the extraction gap follows. In the screen 3,522 came out
and 891 went back in for slew. The removal left -29.8 ps of setup at
placement, and the setup repair of the tree stage and of global route
brought it back to +2.6 ps.

Screens at global route
-----------------------

=====================================  ========  ======  =======  =========  ===========
Build (run r21 or r22 screen)          Placed    Hold    Wire     Balance    Setup, hold
=====================================  ========  ======  =======  =========  ===========
release 1.0 (r21)                      67,385    9,771   4,248    862        +1.0, -8.1
delay cells for hold (s1)              61,567    3,922   4,264    862        +0.1, -7.7
s1 and slack-rich lanes (s3)           58,750    3,299   2,163    763        +2.6, -24.9
s1 and the 1% balance floor (s5)       60,715    3,694   4,188    333        -0.0, +7.0
s1, s3 and s5 (s6)                     58,440    3,675   2,065    204        +3.1, +5.8
=====================================  ========  ======  =======  =========  ===========

Wire counts the buffers of the wire-length bound (``wire*``). Slack is in ps
at global route after its repair, setup at SS and hold at FF.
Release 1.0 went from 67,385 cells at global route to 68,086 on its final
database. The flow now carries the three changes of s6. Its standard-cell
power can only be read on a routed database, so the power goal is judged on
the first full run of the changed flow.

Timing plan
===========

Setup is closed at SS, 0.63 V and 100 C, and hold at both SS and FF. The
setup uncertainty is 35 ps, the hold uncertainty 8 ps, and on-chip variation
is 5% early and late. Cells are mapped to LVT first, and SLVT goes only on
paths that need it, at most 25% of the cells. A mapping that starts from RVT
would not reach 1.111 ns.

Each macro input and output is registered beside the macro, and each link
port is registered. No combinational path runs from a link input to a link
output.

``rsp_ready`` is the one link input that does not go straight into a
register. At the edge where a beat leaves, the output register must already
load the next one, so ``rsp_ready`` selects between holding and loading the
output register and moves the buffer's read pointer and fill count. That
logic is a few gates deep and fans out to the 272 output flops, within the
611 ps that the router leaves after its input delay. A registered copy would need a second output stage
behind a multiplexer, which breaks the rule that link outputs come from a
register, or a lost cycle on every stall.

=============================  ==============  ==============================================
Ports                          External delay  Left inside the block
=============================  ==============  ==============================================
``req_*`` inputs               500 ps          611 ps less 35 ps uncertainty
``req_ready``, ``rsp_*`` out   560 ps          551 ps less 35 ps, including clock insertion
``ring_*``                     4 ns each way   6 ns of the 10 ns ring period
=============================  ==============  ==============================================

Placed timing at the slow corner, with scan, clock gates, OCV and uncertainty
in, must be within 5% of the period (56 ps) before routing. r04 placed with
+148.6 ps of setup slack at SS with ideal clocks. These figures rest on the
typical-only SRAM views and are estimates. Hold, the shift mode and the clock
tree have not been run yet.

Protocol models
===============

Two Murphi models, one of the message protocol and one of the scoreboard
pipeline cycle by cycle, are run by ``make model`` outside CI at two sources,
two granules and two scoreboard entries. Neither found a counterexample. In
``make model`` at the commit that adds this change, the protocol model
reached 4,909,326 states in 70 s and the pipeline model 15,380,904 states in
210 s, with no error and no deadlock. The models decided that a get may
return each granule old or new on its own, that allocation leaves the waiter
count alone, and that nothing after the head registers may use
``hold_index``, because the count drops at the pick. The pipeline model
allocates a put from the decode register as the RTL does, so its compare has
no term for an entry allocated in the same cycle. It leaves out the
descriptor register between the compare and the heads, and it holds a put's
writes back for two cycles after allocation, so that the first write meets
the read of a get right behind the put in the same cycle as in the RTL. It
has puts of both granules only, because puts of one granule take it past the
300 s limit, and partial overlaps are therefore checked only by the protocol
model. Protocol and pipeline models (Results, Differences from the RTL,
Weaknesses) gives the details.

RTL freeze
==========

The RTL was first frozen at commit c04800a, which kept ``rsp_ready`` out of
the response buffer's clock-gate enables after run r05. It is frozen now at
commit b6a8d6e, which fixes design review finding DR-17: a core reset in
mid-march sets ``segment_lost`` instead of clearing it. That change touches
only the status register and its two inputs, and the bench, coverage and
mutants passed on it again (bench 12 of 12 runs, 99.7% of lines and 99.8% of
branches, mutants 29 of 30 and 19 of 20). A later RTL change needs a reason
from a run report, a design review finding or a failing test, and its commit
names that reason.
