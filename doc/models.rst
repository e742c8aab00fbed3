Protocol and pipeline models
============================

Two Murphi models check the ordering rules of the block before and alongside
the RTL. ``model/protocol.m`` describes the messages between the sources and
the block. ``model/pipeline.m`` describes the scoreboard pipeline cycle by
cycle, from the ingress decode stage to the response port. Both are small
on purpose: two sources and two granules, so two banks, are the smallest size
at which a get, a put and a fence of different sources can meet on one
granule and one bank.

``make model`` generates each verifier with rumur (Debian package ``rumur``),
compiles it with ``cc -O2 -mcx16 -pthread``, runs it on four threads and
writes the C source, the binary, the log and a one-line result to
``build/model/``. It fails when rumur is missing, when a verifier reports an
error or a deadlock, and when a model has no result after 300 s. It does not
run in CI.

Message protocol model
----------------------

The sources send puts, gets and fences over one request link, in any mix.
The block decodes them in arrival order, keeps accepted puts in a scoreboard
of two entries, writes their granules to memory and retires them in order,
and answers the gets and fences of each source in request order. Each source
keeps its own list of outstanding requests and checks every response against
it, so a response that its state does not expect (none outstanding, the wrong
kind or the wrong error bit) is an error.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - Sources, granules
     - 2, 2
   * - Data values
     - 2, as a scalarset (symmetry reduction)
   * - Scoreboard entries
     - 2
   * - Gets and fences outstanding
     - 2 per source, 2 over both sources
   * - Put ranges
     - granule 0, granule 1, both
   * - Get range
     - both granules
   * - Errors
     - put in error (sets the sticky flag), get answered in error not modelled here

The checks are:

- Data. Per granule, a get returns the value of the latest put that arrived
  before it, or of a put that arrived after it and before its answer. The
  model keeps, for every waiting get, the set of values it may return and
  asserts the returned value is in it.
- Fence. A fence is answered only when every put that its source sent before
  it has retired.
- Error bit. A fence returns the sticky flag of its source as read and
  cleared at decode, so a put in error shows on the next fence of its source
  and only there.
- Order. Responses of each source come in request order.
- Deadlock. From every reachable state the block can return to idle with
  every request answered (a rumur ``liveness`` property), and no state is
  stuck.

Scoreboard pipeline model
-------------------------

One rule firing is one clock cycle. The environment offers a request (or
none) on the request link and drives ``rsp_ready``. Every register then takes
its next value from the current state, as in the RTL. The model holds these
stages and tables:

- ingress decode stage, which takes a put only when ``sb_can_alloc`` is high
  and a get or fence only when its source has queue credit (two per source,
  the two head registers)
- decode register, which holds either a put (``alloc_valid``), allocated in
  that cycle, or a get or fence (``cmd_valid``), compared in that cycle with
  every valid entry
- scoreboard of two entries: valid, source, range, pending granule count,
  waiter count, allocation and retire pointers, youngest unretired put of
  each source
- two head registers per source, only the older one scheduled
- round-robin scheduler with the response credit counter (two credits) and
  the wait at a head that lacks credit
- pick register (``pick_valid`` and ``pick_ready``) and the read engine
- issue stage: the read beat takes its bank first, the drain's granules take
  free banks, and an urgent drain granule takes the bank from the read beat,
  which waits one cycle
- put buffer latency, which keeps a put's writes from the issue stage for two
  cycles after its allocation
- drain of the oldest put with granules left, one beat of two lanes, granted
  lane by lane in arrival order, with its wait counter
- response buffer of two beats, with ``rsp_ready`` from the environment

The decode stage and the compare follow ``rgr_ingress`` and
``rgr_scoreboard``. The ingress decodes one message a cycle into one set of
registers, so ``alloc_valid`` and ``cmd_valid`` are never high together. A put
decoded in cycle *n* is allocated at the end of cycle *n* + 1, and a get or
fence decoded right behind it is compared in cycle *n* + 2, when the put is
already a valid entry and the youngest put of its source. The compare
therefore has no term for an entry allocated in the same cycle, and neither
has the model. Because a put waits one cycle in the decode register before it
takes its entry, ``sb_can_alloc`` looks at the entry after the allocation
pointer while a put is in the decode register.

The put drain follows ``rgr_putbuf`` as closely as the time limit allows. In
the RTL the put buffer writes a put's header beat into its macro in the
``alloc_valid`` cycle, reads it back and loads the drain register, so the
first write can be granted four cycles after ``alloc_valid``. A get decoded
right behind the put is compared one cycle after ``alloc_valid`` and passes
the descriptor register, a head register and the pick register. If it is not
held, it is granted its read in that same fourth cycle and takes the bank
first. The model leaves out the descriptor register, so its get path is a
cycle short, and it holds a put's writes back for two cycles after the
allocation. The first write and the read of a get right behind the put then
meet in one cycle, as in the RTL.

.. list-table::
   :header-rows: 1

   * - Cycles after ``alloc_valid``
     - RTL put
     - RTL get right behind the put
     - Model
   * - 0
     - header beat written to the put buffer
     - decode stage
     - get decoded
   * - 1
     - put-buffer read issued
     - compare (``cmd_valid``)
     - compare
   * - 2
     - macro read
     - descriptor register
     - head register
   * - 3
     - drain register loaded
     - head register
     - pick register, read and first write offered to the issue stage
   * - 4
     - first write offered to the issue stage
     - pick register, read offered to the issue stage
     -

We read these cycles from the RTL and saw them in a directed simulation of
the RTL outside the repository. It sent a put of granules 0 and 1 from
source 1 and, in the next cycle, a get from source 0, once of granules 2 and
3 and once of granules 0 and 1. The first get was granted its read in the
cycle of the put's first write. The second was held and was granted its read
five cycles after that write.

Ghost fields, kept apart from the design state, record for every get how
many older puts still have to write each of its granules, for every fence
which puts of its source are still unwritten, and for every request how many
earlier requests of its source are still unanswered. A get or fence counts
every put decoded before it, whether that put has its entry yet or not, so
the ghosts do not depend on the allocation timing. The checks are:

- A get never reads a granule before the write of every older overlapping put
  to that granule has been granted.
- Writes to one granule are granted in arrival order.
- An entry is allocated only when it is invalid and its waiter count is zero.
- An entry is never allocated while a get or fence in a head register holds
  its index.
- Responses leave in request order for each source, and the beats of two
  messages never interleave.
- A fence beat is issued only after every earlier put of its source has been
  written.
- The credit counter plus the beats picked and not yet sent equals the buffer
  size, so the counter never exceeds the buffer and the buffer never
  overflows.
- Deadlock. From any state the environment can stop sending and hold
  ``rsp_ready`` high. The model must then reach idle with every accepted
  request answered, and a state that cannot move on is reported as a
  deadlock.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - Sources, granules and banks
     - 2, 2
   * - Scoreboard entries
     - 2
   * - Head registers, queue slots
     - 2 per source, none
   * - Response credits and buffer
     - 2 beats
   * - Drain wait before urgent
     - 1 cycle
   * - Put buffer latency
     - 2 cycles after allocation
   * - Put ranges
     - both granules
   * - Get range
     - both granules (two beats)

Results
-------

The figures come from ``make model`` at the commit that adds this change, on
this machine with four threads. Each model has 300 s, and the pipeline model
uses 210 s of it. No model has been run at a larger size.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - protocol
     - 4,909,326
     - 17,322,188
     - 70 s
     - no error, no deadlock
   * - pipeline
     - 15,380,904
     - 62,294,652
     - 210 s
     - no error, no deadlock

We also ran scratch copies of the pipeline model by hand, with the flags and
the thread count of ``make model``, to see what the put ranges and the drain
latency cost. None of them is in the repository.

.. list-table::
   :header-rows: 1

   * - Copy
     - States
     - Rules fired
     - Time
     - Result
   * - model before this change (put allocated from the decode stage,
       same-cycle compare term, no put buffer latency, puts of granule 1 or
       both)
     - 10,662,504
     - 49,539,596
     - 142 s
     - no error
   * - this model with puts of granule 1 alone as well
     - 55,648,656
     - 237,311,452
     - 778 s
     - no error, past the limit
   * - this model without the put buffer latency
     - 5,456,024
     - 22,668,868
     - 68 s
     - no error

The put buffer latency nearly triples the state count, most likely because
every put now spends two more cycles in the scoreboard while gets and fences
arrive behind it. With puts of granule 1 alone as well the model had explored
about 31 million states at 300 s, so those puts are left out (see
Weaknesses).

Decisions taken in the models
-----------------------------

The specification leaves these points open. The models take the choice
below, and the RTL should take the same one or the model must change.

- **Data rule per granule.** A get may return, for each granule on its own,
  the latest value before it or any value put after it and before its
  answer. A one-beat get reads all its granules in one cycle, so the
  protocol model reads them together, but a put's granules land one by one,
  so a get can return one granule old and the other new.
- **Waiter count at allocation.** Allocation does not write the waiter
  count, as in the RTL. The count is zero by the allocation rule, and the
  model asserts this at every allocation.
- **Retire and compare in one cycle.** The compare sees the entry still
  valid, holds on it and increments its waiter count. The get is ready in the
  next cycle, and the entry stays out of allocation until the get is picked.
- **Hold index after the pick.** The waiter count is decremented at the pick,
  so a put may reuse the entry while the picked get waits in the pick
  register or the read engine. Nothing after the head registers may use
  ``hold_index``. Our first version of the alias check also covered the pick
  register and failed for this reason. The specification's rule is right, and
  the check now stops at the head registers.
- **Round robin with credit.** The scan starts at the pointer and stops at
  the first head whose hold is clear. If that head lacks credit the scheduler
  picks nothing until the credit has built up. A head still held by the
  scoreboard is passed over. The pointer moves to the source after the one
  picked. The RTL differs in where the pointer rests meanwhile (see below).
- **Credit and beat size.** In the pipeline model a response beat carries one
  granule, so a get of two granules is two beats and needs both credits,
  while a fence needs one. With two granules this is the only way for gets
  and fences to need different credit, which is what the wait at a head
  lacking credit is about.
- **Drain wait.** The wait counter counts cycles in which the current drain
  beat was offered and not fully granted, and clears when the beat
  completes. At the limit the beat is urgent until it completes.

Findings and bench cases
------------------------

Neither model found a counterexample to the specification's rules at the
sizes above, within the limits that Weaknesses gives. The points below are
behaviour that the bench should pin down, because a plausible RTL choice
breaks it.

.. list-table::
   :header-rows: 1

   * - Case
     - What the bench checks
     - Run
   * - get then overlapping put, back to back
     - A get of granules 0 and 1 from source 0, followed in the next cycle by
       a put to the same granules from source 1. The get returns, per
       granule, the old or the new value, and it is answered.
     - ``test=order``
   * - fence on a retiring put
     - A put, then a fence of the same source arriving as the put retires,
       then puts from other sources until the scoreboard wraps. The fence is
       answered once and its entry is not reused before the fence is picked.
     - ``test=order``
   * - entry reused after the pick
     - With ``rsp_ready`` low, a get held on a put waits in the pick register
       behind an earlier get, and new puts reuse its entry. The get is
       answered when ``rsp_ready`` rises and is not held again.
     - ``test=backpressure``
   * - long get against short answers
     - Source 0 sends a 128-byte get while source 1 sends 16-byte gets and
       fences, with ``rsp_ready`` high one cycle in four. The long get is
       answered.
     - ``test=backpressure``
   * - put error before and after a fence
     - A put in error, a fence, a second fence, another put in error and a
       third fence from one source. The fences return error 1, 0 and 1.
     - ``test=errors``

Differences from the RTL
------------------------

The pipeline model follows the RTL in the decode stage, the compare and the
allocation. It still differs from the RTL in these points, most of them
because a register stage was left out to keep the state space small.

.. list-table::
   :header-rows: 1

   * - Point
     - RTL
     - Model
   * - Put drain latency
     - The put buffer writes the header beat, reads it back from its macro
       and loads the drain register, so a put's first write is granted four
       cycles after ``alloc_valid`` at the earliest (``rgr_putbuf``).
     - A put's writes wait two cycles after its allocation, so the first one
       is granted three cycles after ``alloc_valid`` at the earliest. The get
       path is a cycle short as well (next row), so the two meet in the same
       cycle as in the RTL.
   * - Descriptor register
     - The compare result loads the descriptor register, and the waiter
       count rises one cycle later. Meanwhile the entry named there is kept
       from allocation.
     - The compare result goes straight to the head registers, and the
       waiter count rises at the same edge.
   * - Hold clear
     - A held head becomes eligible one cycle after ``sb_valid`` of its
       entry falls, and never in its first cycle in the head register.
     - A held head is eligible in the cycle after its entry retires.
   * - Releases at the pick
     - ``hold_release`` and ``q_release`` are registered, so the waiter count
       drops one cycle after the pick and the queue credit is usable two
       cycles after it.
     - The waiter count drops at the pick, and the queue credit is usable in
       the next cycle.
   * - Round-robin pointer
     - When the first eligible head lacks credit, or the pick register is
       full, the pointer moves to that head and stays there.
     - The pointer stays where it was, and the next scan starts from it
       again.
   * - Write count
     - ``wr_done`` reaches the scoreboard one cycle after the grant.
     - The pending count drops at the grant.

All but the round-robin pointer make the model faster than the RTL at that
point, so a bug that needs the RTL's longer delays is out of the model's
reach. The path from a put's last write to the read of a get held on it is
the clearest case. The model grants that read three cycles after the write,
and the RTL five cycles after it in the simulation above.

Weaknesses
----------

Every put and every get covers both granules, so every put overlaps every
get and the range compare is exercised only at full overlap. A compare that
ignored the ranges, or that held a get on the youngest valid entry instead
of the youngest overlapping one, would pass this model. Every drain beat also
has both lanes, so a beat with lane 1 absent is not checked. Puts of granule
1 alone take the model to 55,648,656 states and 778 s (see Results), well
past the 300 s limit, so puts of one granule are left out and this part of
the check is unmet. Partial overlaps are checked only at the message level,
by the protocol model, which has puts of granule 0, granule 1 and both.

The put buffer latency is what lets the model see a missed hold. In scratch
copies with the latency set to zero, a get that holds on no entry (2,284,240
states, 35 s), a fence that holds on no entry (2,818,648 states, 41 s) and a
put allocated one cycle late (6,777,904 states, 87 s) all passed. The drain
then always wrote before a get or fence behind the put was issued. The
latency is tied to the RTL's put buffer and must change with it.

What is left out
----------------

- Both models: reset, BIST, the register ring, multi-beat puts and the put
  buffer space limit, granule addresses past the segment (the errors are
  abstract flags), and sizes above two sources and two granules.
- Protocol model: gets of a single granule, gets answered in error, more
  than two gets and fences in flight over both sources.
- Pipeline model: the register stages listed under Differences from the RTL,
  the get queue macros (the two head registers are the whole queue), the
  fixed grant-to-beat latency (one cycle here, equal for reads and writes),
  gets of one granule, puts of one granule, errors and the sticky flag,
  and a drain wait of four cycles (one here). The cuts were needed to finish
  within five minutes. The deadlock check stops traffic and holds
  ``rsp_ready`` high, so it shows that every accepted request is then
  answered. It does not show that a request is answered under an environment
  that keeps sending and lowers ``rsp_ready`` at chosen cycles, so starvation
  in the round robin is left to the back-pressure run.

Planted bugs
------------

Each bug below was planted in a scratch copy of a model and run by hand with
the flags of ``make model`` and a 300 s limit, to show whether the checks can
fail. None is in the repository. The pipeline rows were run against the
model of this change. The protocol row was run when that model was written
and has not been repeated.

.. list-table::
   :header-rows: 1

   * - Model
     - Bug
     - Result
   * - protocol
     - A get holds on the oldest overlapping put instead of the youngest.
     - ``get returned a value it may not see`` after 11 steps: two puts to
       granule 0 are pending, a get arrives and holds on the older one, the
       older one writes and retires, and the get returns its value instead
       of the younger put's.
   * - pipeline
     - A get holds on no entry.
     - ``get read a granule before an older put wrote it`` after 6 cycles
       (691 states): a put of source 1 and, right behind it, a get of source
       0. The get is granted its read of granule 0 in the cycle of the put's
       first write and takes the bank first.
   * - pipeline
     - A fence holds on no entry.
     - ``fence answered before its source's puts were written`` after 6
       cycles (32,416 states): a put of source 1 and, right behind it, a fence
       of source 1, which is issued in the cycle of the put's first write.
   * - pipeline
     - The put is allocated one cycle later than the get or fence behind it
       is compared, and the compare has no same-cycle term.
     - ``get read a granule before an older put wrote it`` after 6 cycles
       (8,864 states): a put of source 1 and, right behind it, a get of
       source 0, which is compared before the put has its entry.
   * - pipeline
     - ``sb_can_alloc`` looks at the allocation pointer even while a put is
       in the decode register.
     - ``entry allocated while in use`` after 5 cycles (4,339 states): a put
       of source 1 and two of source 0 arrive back to back. The third is
       accepted because entry 1 is free, although the second is taking it,
       and is then allocated entry 0, which the first still holds.
   * - pipeline
     - The scheduler asks for one credit more than the head's beats.
     - ``deadlock`` after 3 cycles and a stop (7,569 states): a two-beat get
       of source 0 is accepted, traffic stops, and the get waits at its head
       for a third credit that never comes.
   * - pipeline
     - ``sb_can_alloc`` ignores the waiter count.
     - ``entry allocated while in use`` after 9 cycles (23,651 states): a put
       of source 1 takes entry 0, gets of sources 1 and 0 hold on it, it
       retires, a put of source 0 takes entry 1, the get of source 0 is
       picked, and a second put of source 0 takes entry 0 while the get of
       source 1 still waits on it.
