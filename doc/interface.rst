=======================
Kelowna-RGR interface
=======================

Kelowna-RGR (top module ``rgr``) talks to the tile router over two links on
``clk``. Requests arrive on the request link at the west edge, and get data
and fence answers leave on the response link at the east edge. Configuration
and status are reached over the register ring on ``ring_clk``. This document
gives what can be seen at the ports and registers, and it is the reference
for the testbench.

Ports
=====

=====================  ===  =====  ============  ==========================================================
Port                   Dir  Width  Clock         Meaning
=====================  ===  =====  ============  ==========================================================
``clk``                in   1      \-            core clock, 1.111 ns (``func``), 10 ns (``shift``)
``rst_n``              in   1      asynchronous  core reset, active low
``ring_clk``           in   1      \-            ring clock, 10 ns, asynchronous to ``clk``
``ring_rst_n``         in   1      asynchronous  ring reset, active low
``req_valid``          in   1      ``clk``       request beat valid
``req_ready``          out  1      ``clk``       request beat accepted when high with ``req_valid``
``req_first``          in   1      ``clk``       first beat (header beat) of a message
``req_hdr``            in   28     ``clk``       request header, valid on the first beat only
``req_data``           in   256    ``clk``       two granules of the message
``req_last``           in   1      ``clk``       last beat of a message
``rsp_valid``          out  1      ``clk``       response beat valid
``rsp_ready``          in   1      ``clk``       response beat taken when high with ``rsp_valid``
``rsp_hdr``            out  15     ``clk``       response header
``rsp_data``           out  256    ``clk``       two granules of get data, or zero
``rsp_last``           out  1      ``clk``       last beat of a response message
``ring_in_valid``      in   1      ``ring_clk``  packet from the upstream node
``ring_in_resp``       in   1      ``ring_clk``  packet is a response
``ring_in_write``      in   1      ``ring_clk``  access is a write
``ring_in_error``      in   1      ``ring_clk``  error flag of a response
``ring_in_hops``       in   8      ``ring_clk``  hops left before the target node
``ring_in_addr``       in   8      ``ring_clk``  register word address
``ring_in_data``       in   32     ``ring_clk``  write data, or read data in a response
``ring_out_valid``     out  1      ``ring_clk``  packet to the downstream node
``ring_out_resp``      out  1      ``ring_clk``  as ``ring_in_resp``
``ring_out_write``     out  1      ``ring_clk``  as ``ring_in_write``
``ring_out_error``     out  1      ``ring_clk``  as ``ring_in_error``
``ring_out_hops``      out  8      ``ring_clk``  as ``ring_in_hops``
``ring_out_addr``      out  8      ``ring_clk``  as ``ring_in_addr``
``ring_out_data``      out  32     ``ring_clk``  as ``ring_in_data``
``scan_en``            in   1      both          scan shift enable
``scan_in``            in   17     both          chain inputs, [15:0] core chains on ``clk``, [16] ring chain
``scan_out``           out  17     both          chain outputs, same order
=====================  ===  =====  ============  ==========================================================

All outputs except ``scan_out`` come straight from registers, and no path
runs from a link input to a link output without a register. ``scan_en`` is
held low in ``func``. In the RTL the scan inputs are unconnected and
``scan_out`` is tied low, and the chains exist only in the netlist.

Any ``ring_clk`` period not shorter than the ``clk`` period works. The bound
of 16 ``ring_clk`` cycles on a register access (Register ring) holds at the
rated periods.

Request link
============

A beat is transferred at a rising edge of ``clk`` at which ``req_valid`` and
``req_ready`` are both high. The router keeps ``req_valid`` and the beat
stable until it is transferred. ``req_ready`` does not depend on
``req_valid``, and the testbench must not assume it in any given cycle.

A message is one header beat, with ``req_first`` set, followed by the data
beats of a put, with ``req_first`` clear. ``req_last`` marks the last beat.
A get or a fence is a single beat with ``req_first`` and ``req_last`` both
set, and its ``req_data`` is ignored. A put of ``n`` granules has
``ceil(n/2)`` beats, and its header beat already carries granules 0 and 1.
Beat ``k`` carries message granule ``2k`` in ``req_data[127:0]`` and
``2k+1`` in ``req_data[255:128]``. The upper half of the last beat of an
odd-length put is ignored. The beats of one message are contiguous on the
link, with idle cycles allowed between them. ``req_hdr`` is ignored on beats
other than the first.

================  ======  ======================================================
Bits of req_hdr   Field   Meaning
================  ======  ======================================================
[27:26]           opcode  see below
[25:22]           source  sending tile's source number, 0 to 15
[21:14]           tag     returned in the response
[13:3]            addr    first granule address, 0 to 2,047
[2:0]             len_m1  number of granules minus one, 0 to 7 (16 to 128 bytes)
================  ======  ======================================================

======  ========  ==========================================================
Opcode  Request   Response
======  ========  ==========================================================
0       get       ``ceil(n/2)`` beats of data, or one error beat
1       put       none
2       fence     one beat when the source's earlier puts are visible
3       reserved  none, the message is discarded as an error
======  ========  ==========================================================

The ingress ends a put after the number of beats given by its length and a
reserved-opcode message at its beat with ``req_last``. A get or fence header
without ``req_last`` is still taken as a one-beat message, and the beats that
follow it without ``req_first`` are dropped. A ``req_last`` that disagrees
with a put's length, or a beat with ``req_first`` set inside a put, breaks
the protocol, and the outcome is not specified.

``req_ready`` is low while the core is in reset and from the end of a message
while BIST is requested or running. The ingress holds up to two beats, and
``req_ready`` also falls when both are taken, which happens one beat after a
header starts to wait. A put header waits until a scoreboard entry is free and
the put buffer has four free beats. A get or fence header waits while its
source already has 18 descriptors that have not been scheduled. Since messages
do not interleave, a waiting header holds up the link for all sources.

Response link
=============

A beat is transferred at a rising edge at which ``rsp_valid`` and
``rsp_ready`` are both high. Once ``rsp_valid`` is high, the beat stays
stable until it is transferred, unless a core reset intervenes.
``rsp_ready`` may stay low for any length of time.

=================  ======  ===============================================
Bits of rsp_hdr    Field   Meaning
=================  ======  ===============================================
[14:13]            kind    0 get data, 1 fence done (2 and 3 are not used)
[12]               error   request in error, or the fence's sticky error
[11:8]             source  source of the request
[7:0]              tag     tag of the request
=================  ======  ===============================================

Each response message repeats its header on each beat and sets ``rsp_last``
on its last beat. The messages are:

* A get not in error returns ``ceil(n/2)`` beats of kind 0 with the error bit
  clear, in the granule order of the request link. The upper half of the last
  beat of an odd-length get is zero.
* A get in error returns one beat of kind 0 with the error bit set and zero
  data.
* A fence returns one beat of kind 1 with zero data. Its error bit is the
  sticky error flag that the fence read (see below).

Beats of different messages do not interleave, but ``rsp_valid`` may be low
between beats of one message. For an uncontended get (an idle block, no
overlapping put, ``rsp_ready`` high) ``rsp_valid`` rises 11 cycles after the
edge of the header handshake, and the first beat can transfer at the twelfth
edge. The specification's limit is 12 cycles, which leaves no margin. A fence
with no put to wait for, and a get in error, take the same 11 cycles.

A stream of 64-byte gets with ``rsp_ready`` high keeps ``rsp_valid`` high in
each cycle from its second beat on (28.8 GB/s), also with one-beat puts that
do not overlap the gets in the request link's free cycles. One idle cycle
follows the first beat.

Errors
======

A get or put is in error when ``addr + len_m1`` exceeds 2,047. A message with
the reserved opcode is always in error. A fence cannot be in error itself.

=====================  ===================================================================
Request in error       Effect
=====================  ===================================================================
get                    answered with one error beat, in order with its source's responses
put                    accepted and discarded with all its beats, sets the source's sticky flag
reserved opcode        discarded up to ``req_last``, sets the sticky flag of the header's source
=====================  ===================================================================

Each of them increments ``ERROR_COUNT``. Each source has one sticky error
flag. A fence reads and clears its source's flag when it is decoded, and its
answer carries the value read, however long the fence then waits.

Register ring
=============

The ring is a chain of nodes on ``ring_clk`` without flow control. A packet is
a cycle with ``ring_in_valid`` high and the fields below.

==========  =====  ===========================================================
Field       Width  Meaning
==========  =====  ===========================================================
``resp``    1      0 for a request from the master, 1 for a response
``write``   1      1 for a write, 0 for a read
``error``   1      set in a response when the access failed, 0 in a request
``hops``    8      nodes still to pass before the target
``addr``    8      register word address
``data``    32     write data in a request, read or write data in a response
==========  =====  ===========================================================

The node handles each arriving packet as follows:

* A response is forwarded unchanged one cycle later.
* A request with ``hops`` not zero is forwarded one cycle later with ``hops``
  reduced by one.
* A request with ``hops`` zero is for this node. Nothing is forwarded for it.
  The node performs the access and then sends a response with ``resp`` set,
  ``hops`` zero, the same ``write`` and ``addr``, the read data (for a read)
  or the write data (for a write), and ``error`` as given below.

Forwarded packets have priority, and the node's response waits while they
use the output. Only one access to the node can be outstanding. A second
request for the node that arrives before the response has been sent is
dropped without a response, and the master must wait for the response before
its next access to the node. A request that arrives in the cycle in which the
node's response is on the output is served. The delay from the request to the response is not
fixed, because the access crosses to ``clk`` and back through synchronizers,
but without forwarded traffic it is under 16 ``ring_clk`` cycles.

A response carries ``error`` set when the address is not in the table below,
or when the core is in reset or in the first ``clk`` cycle after a core reset
ends. Such an access has no effect, a read returns 0, and a write's response
carries the write data as usual.

Registers
=========

The registers are 32 bits wide at word addresses. All of them except ``ID``
and ``segment_lost`` are reset by a core reset, and none by a ring reset
alone. ``segment_lost`` is cleared only by both resets together and by a
write of 1, as described under Memory BIST.

====  ===============  ==========  =======  ===================================================
Addr  Name             Access      Reset    Fields
====  ===============  ==========  =======  ===================================================
0x00  ``ID``           RO          \-       ``32'h5247_5201``
0x01  ``CONTROL``      W           0        bit 0 ``bist_start``, bit 1 ``clear_counters``
0x02  ``STATUS``       RO, bit 3   0        bit 0 ``bist_busy``, bit 1 ``bist_done``, bit 2
                       W1C                  ``bist_pass``, bit 3 ``segment_lost``, bit 4
                                            ``core_idle``
0x03  ``BIST_FAIL``    RO          0        [13:0] fail mask of the last BIST
0x04  ``ERROR_COUNT``  RO          0        requests in error
0x05  ``PUT_COUNT``    RO          0        accepted puts not in error
0x06  ``GET_COUNT``    RO          0        accepted gets not in error
0x07  ``FENCE_COUNT``  RO          0        accepted fences
0x08  ``SCRATCH``      RW          0        32 bits with no effect
====  ===============  ==========  =======  ===================================================

Bits that are not listed read as 0, and writes to them have no effect.

* ``CONTROL`` reads as zero. Writing 1 to bit 0 requests BIST, and bit 0 is
  ignored while ``bist_busy`` is set. Writing 1 to bit 1 clears the four
  counters, also while BIST is busy.
* ``bist_busy`` is set from the request until BIST ends. ``bist_done`` is set
  when BIST ends and cleared by the next request. ``bist_pass`` is valid with
  ``bist_done`` and is set when the fail mask is zero. ``segment_lost`` is
  set when BIST ends or when a core reset aborts the march, and cleared by
  writing 1. A write of 1 in the ``clk`` cycle in which BIST ends leaves the
  bit set. ``core_idle`` is set while all units are empty, so an idle block
  reads ``STATUS`` as ``0x10`` after power-on, or as ``0x18`` after a core
  reset that aborted the march.
* ``BIST_FAIL`` bits [7:0] are banks 0 to 7, [11:8] the put-buffer macros 0
  to 3 and [13:12] the get-queue macros 0 and 1.
* The counters count when a request is decoded and wrap at 32 bits. A
  header that waits in the ingress counts when its wait ends.
* A write to a read-only register has no effect and is answered without
  error.

Memory BIST
===========

After ``bist_start`` the ingress finishes the message in progress and then
holds ``req_ready`` low. BIST begins once all requests accepted so far have
been answered on the response link, all accepted puts have been written and
the block has then been idle for 16 ``clk`` cycles, which means that it also
waits for ``rsp_ready``. It runs March C- on all 14 macros, and from the
first idle cycle to the end it takes about 2,592 ``clk`` cycles. At the end
``STATUS`` and ``BIST_FAIL`` show the result, ``segment_lost`` is set and
``req_ready`` rises again. The segment contents are unknown after BIST, and
the testbench's reference model must treat all granules as unwritten.

A core reset aborts BIST and clears ``bist_busy``, ``bist_done``,
``bist_pass`` and ``BIST_FAIL``. What it does to ``segment_lost`` and to the
segment depends on how far BIST had gone:

=============================================  ============================  ========================
Core reset arrives                             ``segment_lost`` after it     Segment
=============================================  ============================  ========================
with no BIST requested                         unchanged                     kept
while BIST waits for the block to go idle      unchanged                     kept
while the march is under way                   set                           unknown
=============================================  ============================  ========================

The march is under way from the end of the 16 idle cycles until
``bist_done`` is set. For example, a master that requests BIST on an idle
block, resets the core 500 ``clk`` cycles later and then reads ``STATUS``
sees ``0x18``, and it sees ``0x18`` again after any number of further core
resets or ring resets. Only two things clear ``segment_lost``: a write of 1
to ``STATUS`` bit 3, which the master makes once it has written the whole
segment again, and both resets together. A new BIST run does not clear it,
because it sets the bit again at its end. Both resets together clear it even
in the middle of a march, so a master that resets both domains during BIST
must treat the segment as unknown.

Resets
======

Both clocks must run during either reset. Outside reset either clock may
stop. The other domain runs on, and a register access waits until ``clk``
runs. Each reset input is synchronized
inside, and its effect starts two or three cycles of the clock concerned after
the input falls and ends two or three cycles after it rises.

==============  ===========================  ===============================================  ===============================================
Reset           Minimum low time             Seen at the ports during reset                   Seen just after
==============  ===========================  ===============================================  ===============================================
``rst_n``       16 ``clk`` cycles            ``req_ready`` and ``rsp_valid`` low, register    ``req_ready`` rises, beats are discarded until
                                             accesses answered with ``error``, ring traffic   one with ``req_first``, registers at reset
                                             forwarded as usual                               values except ``segment_lost``, ``rsp_valid``
                                                                                              low until a new response, register accesses
                                                                                              in the first ``clk`` cycle answered with
                                                                                              ``error``
``ring_rst_n``  4 ``ring_clk`` cycles and    ``ring_out_valid`` low, arriving packets         packets in the first three ``ring_clk`` cycles
                36 ``clk`` cycles            dropped, both links run as usual                 may be dropped, then normal
==============  ===========================  ===============================================  ===============================================

From the first edge of its synchronized reset each control output
(``req_ready``, ``rsp_valid``, ``ring_out_valid``) is low and known. The
other outputs are meaningful only with their valid.

Ordering and collisions
=======================

"Before" and "after" refer to the order of header handshakes on the request
link, which is the only order the block knows. The source of a put does not
matter to the gets that read it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Put, then a get that overlaps it
     - The get returns the put's data in every overlapping granule.
   * - Get, then a put that overlaps it
     - Free. Each granule of the get returns either the old or the new data,
       independently of the others. A granule is not mixed.
   * - Two overlapping puts
     - They take effect in arrival order, and a get after both returns the
       later put's data in the overlap.
   * - Put, get and put on one granule
     - The get returns the first put's data or the second's.
   * - Gets or puts on one bank without overlap
     - No ordering relation. Each get returns the data of the puts before it.
   * - Fence
     - Answered only after each put of its source accepted before it is
       visible to any later get. A fence with no such put waiting is answered
       without delay, behind its source's earlier responses. It does not wait
       for later puts.
   * - Put in error, then a fence of its source
     - The fence is answered with the error bit set, and the flag is
       cleared. A second fence is clear unless a new error arrives.
   * - Fence, then a put in error of its source
     - The fence carries the flag as it was at its decode, even if it is
       still waiting. The next fence of the source carries the new error.
   * - Reserved opcode, then a fence
     - As a put in error, for the source in the reserved message's header.
   * - Gets and fences of one source
     - Answered in request order, error beats included.
   * - Requests of different sources
     - The order of their responses is free. Responses interleave only at
       message boundaries.
   * - BIST requested with traffic in flight
     - Each accepted request is answered and each accepted put is written
       before BIST starts. Requests not yet accepted wait until BIST ends.
   * - BIST requested in the middle of a put
     - The rest of the put is accepted and written, and ``req_ready`` falls
       after its last beat.
   * - ``clear_counters`` in the cycle of a counted request
     - The clear wins, and a request whose count falls in the ``clk`` cycle
       of the clear is not counted.
   * - Core reset alone
     - All requests in flight and all responses not yet transferred are
       abandoned, and a response message may be cut. Leftover beats of a
       message cut by the reset are discarded until a beat with
       ``req_first``. A granule of a put in flight holds its old or its new
       data, and the rest of the segment is kept. A put is in flight until a
       later fence of its source has been answered or a get has returned its
       data. Sticky flags, counters and
       BIST are cleared. ``segment_lost`` keeps its value.
   * - Core reset while BIST waits for idle
     - BIST stops before it touches a macro. ``STATUS`` and ``BIST_FAIL``
       read as after a reset, except that ``segment_lost`` keeps its value.
       The segment is kept.
   * - Core reset during the BIST march
     - BIST stops, ``BIST_FAIL`` and ``STATUS`` bits 0 to 2 read as after a
       reset, and ``segment_lost`` is set. The segment is unknown.
   * - Ring reset alone
     - The links run on unaffected. A register access in flight is lost
       without a response, and a write in flight may or may not take effect.
   * - Core reset during a ring read
     - The response carries the right word, or the error bit.
   * - Both resets
     - The effects of both, and the block starts from its reset state with
       ``segment_lost`` clear, also when the reset came during the BIST
       march.
   * - Request beat in the first cycle after ``rst_n`` rises
     - It waits with ``req_valid`` high until ``req_ready`` rises a few
       cycles later, and is then accepted. It is discarded unless it has
       ``req_first`` set.
   * - Ring packet in the first cycle after ``ring_rst_n`` rises
     - It may be dropped. From the fourth ``ring_clk`` cycle on packets are
       handled.
   * - Register access right after ``rst_n`` rises
     - Answered with the error bit while the core is in reset and in the
       first ``clk`` cycle after it, then normally.
