=========================
Kelowna-RGR design review
=========================

Before design work the plan was reviewed by working concrete cases through it,
and each of the faults DR-1 to DR-16 was shown with a failing case and then
fixed in the plan. A second review of the plan added DR-13 to DR-16, whose
failing cases also hold for the plan as it was first written. The last column
names the testbench run (by its ``+test`` plusarg) or the check that covers
each case. All twelve testbench runs pass in the sign-off bench check at
commit 28e475f, and again in the closing run r17 (commit 53386d2, after the
DR-17 fix). DR-11 was first covered by the IR analysis at placement of r04,
which read 1.63% on VDD and 1.68% on VSS against 2.4% (estimates); sign-off's
IR check on r17's routed database read 1.82% on VDD and 1.84% on VSS at
120.0 mW, also estimates (see the integration notes, Figures that are
estimates). DR-12 is covered by the floorplan check run in CI, which passed
on r04, and on r17's final database. DR-17 comes from a reading of the RTL,
not from the review of the plan, and it is fixed in the RTL. DR-18 to DR-22
come from the review of the plan for release 1.1 and have a table of their
own below, and DR-23 to DR-25, found after release 1.0 at the ports and in
the constraint files, have the last table.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 32 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - A get is held on scoreboard entry 0 while ``rsp_ready`` stays low and
       other sources retire more than 2 x ``SB_DEPTH`` puts. The allocation
       pointer laps the stored index, and the get, or a fence holding a stale
       youngest-put index of its source, waits on unrelated puts or for ever.
     - Each entry counts the descriptors held on it and is not reallocated
       while the count is nonzero. A held descriptor is ready when its entry
       is invalid, with no wrap bit. The youngest-put register of a source is
       cleared when its put retires.
     - ``test=backpressure``
   * - DR-2
     - serious
     - A put covers banks 0 to 3. Bank 0 is busy with reads, granules 2 and 3
       are written first, and the put retires on the last granule to arrive.
       A held get of the range then reads stale data from bank 0.
     - Each entry counts its unwritten granules, and the oldest entry retires
       only when the count is zero.
     - ``test=order``, ``test=random``
   * - DR-3
     - serious
     - Flops behind a closed clock gate miss the synchronous reset. Scoreboard
       valid bits survive a reset in mid-traffic, and the first get after it
       is held on an entry that does not exist.
     - The enable of each clock gate is ORed with the synchronized reset of
       its domain.
     - ``test=reset``, the four-state reset simulation
   * - DR-4
     - serious
     - A core reset lands while the acknowledge of a ring read is crossing.
       The return register is cleared under the ring's capture edge, and the
       ring takes a corrupt word as a good one.
     - The whole bridge belongs to the ring reset, and its core half is reset
       by ``ring_rst_n`` synchronized to ``clk``. It answers each request, with
       the error bit while the core is in reset.
     - ``test=reset``
   * - DR-5
     - serious
     - BIST started with gets queued and puts not yet drained overwrites the
       queue and buffer macros. Responses then carry tag 0, and the drain
       writes zeros that become visible as puts.
     - BIST waits with ``req_ready`` low until the queues, buffers and
       pipelines are empty. The status shows that the segment is lost.
     - ``test=bist``
   * - DR-6
     - minor
     - A put that runs past granule 2,047 is dropped, the next fence of its
       source reports success, and the consumer reads old data.
     - Each source has a sticky error flag, which its next fence returns and
       clears.
     - ``test=errors``
   * - DR-7
     - serious
     - With the banks arbitrated in the channels and no back-pressure, a write
       that had waited four cycles took bank 0 from a read already scheduled,
       and a response beat left with one lane empty.
     - All bank grants are made at the issue stage in the front region, with
       the same fixed latency to the banks for reads and writes.
     - ``test=order``
   * - DR-8
     - serious
     - With two head registers per source, a younger get without a hold
       issued while the older head waited on a put. The source's responses
       left out of order.
     - Only the older head takes part in scheduling, and the younger one only
       refills it.
     - ``test=order``
   * - DR-9
     - serious
     - A fence picked two cycles after a 64-byte get of its source reached
       the assembler by a shorter path and left ahead of the get's data.
     - Fences and error answers travel down the read pipeline as beats
       without a bank enable.
     - ``test=order``
   * - DR-10
     - minor
     - With ``rsp_ready`` high one cycle in four, each returned credit went to
       a one-beat get, and a 128-byte get waited for ever.
     - The round-robin pointer stops at a head that lacks credit until the
       credit has built up.
     - ``test=backpressure``
   * - DR-11
     - serious
     - Only two rows of 50 um bump sites fit over the 95 um block, which
       leaves eight bumps per rail. An estimate scaled from the kit's figures
       for a weak upper grid gives about 3.5% drop at virus power, against the
       limit of 2.4%.
     - The upper grid is wide and dense, each pad feeds its rail at several
       strap points, and IR drop is analysed at placement before the grid is
       frozen. The bumps stay a 50 um checkerboard.
     - IR analysis at placement (r04), sign-off IR check (r17: 1.82% on VDD,
       1.84% on VSS)
   * - DR-12
     - minor
     - Turned by 90 degrees, the six register files need 179 um of edge and
       overrun an 85 um front region. Their M4 pins are also hard to reach on
       a turned macro.
     - No macro is turned. The register files stand upright in stacks, and
       the front region grows to about 100 um.
     - floorplan check in CI (macro orientation), passed on r04
   * - DR-13
     - serious
     - BIST is requested in the middle of a multi-beat put. The ingress drops
       ``req_ready`` at once, the put's remaining beats cannot arrive, its
       scoreboard entry does not retire, and BIST waits for ever. The idle list
       also left out the ingress and compare stages, where a decoded request
       could still sit when BIST began.
     - The ingress stops only at a message boundary, and the idle condition
       includes the ingress skid and decode stages and the scoreboard compare
       stage.
     - ``test=bist``
   * - DR-14
     - serious
     - Two puts write the same granule, the older one through write lane 1 and
       the newer through lane 0. The newer granule is granted first, the older
       one lands after it, and in-order retirement does not prevent the
       overwrite.
     - The drain grants writes to one bank strictly in arrival order, with
       both granules of a beat granted before the next beat.
     - ``test=order``
   * - DR-15
     - serious
     - A core reset lands in the middle of a put. The router goes on sending
       the remaining data beats, and the ingress decodes the first of them as
       a header.
     - A ``req_first`` sideband bit marks each header beat, and after a core
       reset the ingress discards beats until one with it set.
     - ``test=reset``
   * - DR-16
     - minor
     - A fence waits on a put while a later put of its source fails. The fence
       reads the sticky flag when it is answered, reports the later error, and
       the fence that should report it returns success.
     - The sticky flag is read and cleared when the fence is decoded, and the
       value travels in the fence descriptor.
     - ``test=errors``
   * - DR-17
     - minor
     - BIST is running when a core reset arrives. The march has already
       overwritten part of the segment, but the reset clears ``STATUS``, so
       ``segment_lost`` reads 0 and a master that checks it after the reset
       takes March data for the segment.
     - A core reset no longer clears ``segment_lost``, and it sets the bit
       when the march was running (``bist_running`` in the first reset
       cycle). Only a write of 1 and both resets together clear it, and a
       completed run sets it again.
     - ``test=bist``: after a core reset in the march ``STATUS`` reads
       ``0x18``, also after a second core reset, a ring reset and traffic,
       and it reads ``0x10`` only after a rewrite and a write of 1, or after
       both resets.

Release 1.1 plan
----------------

The plan for release 1.1, which takes back cells and standard-cell power
with the RTL frozen, was reviewed the same way against its budgets and
limits, and DR-18 to DR-22 came out of it. The last column names the run
record or check that shows each one handled.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 32 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-18
     - serious
     - Hold buffers are cut to 5,000 and nothing else changes. The block then
       places 62,597 cells, the late change adds its 421 and the final
       database fails 63,000. The saving is also only 1.5 mW, short of the
       power goal, because hold buffers are the cheapest class.
     - The block is budgeted at 62,400 cells and the late change at 600. The
       power saving is planned over hold buffers, the leaf balance and the
       wire-length buffers.
     - ``make breakdown`` in every run record from r21 on, both goals for the
       block and for the late change
   * - DR-19
     - serious
     - The hold margin of the tree stage is lowered and judged at the tree.
       The tree stage then inserts fewer hold buffers, and the global-route
       repair, the repair stage and the hold round insert more into a routed
       block.
     - Tree stage and global route are screens only. A change is accepted on
       the final database after the hold round, with hold buffers counted by
       the stage that inserted them.
     - hold buffers by stage in r21 and r22
   * - DR-20
     - serious
     - The candidate list reorders the scan chains again, which the flow
       already does a leaf at a time after the tree. Dropping the banks'
       early clock adds 2,000 to 5,000 hold buffers on the 1,024 bank data
       inputs. The 60 um wire bound applies to every net, not to the lanes
       alone.
     - Chain order and the banks' early clock stay. The wire bound is relaxed
       only on nets that a query shows to be slack-rich. The kit's delay
       cells for hold repair alone are added as a candidate.
     - Power and area recovery in the specification, each cause confirmed or
       rejected from the reports of r21 and r22
   * - DR-21
     - serious
     - A trunk with balanced branches raises the mean clock arrival toward
       release 1.0's maximum of 610 ps while it cuts skew and hold buffers,
       and an aim on the mean rejects it.
     - The tree is judged by skew at FF and by the unshared latency on the
       hold-critical pairs. Mean and maximum latency are only reported.
     - clock figures per corner in r21 and r22
   * - DR-22
     - serious
     - Power and IR were averaged over the whole virus run (4,078.7 ns with
       its fill and drain), and the window was not part of the limits. A
       moved window could meet the power goal with no change to the design,
       and release 1.0's IR was read below its full-load power.
     - The full-load window (1,059.5 to 3,948.1 ns) is part of the locked
       limits, the virus load has goals of its own, and the RTL stays frozen.
     - sign-off's power and IR checks in the window on r21, and release 1.0's
       figures restated from r21 in the README

After release 1.0
-----------------

DR-23 and DR-24 are defects of release 1.0's RTL, and DR-25 of its
constraints. Each is fixed where it arises; the last column names the test.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 32 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-23
     - serious
     - BIST is requested after a get or fence header, or a stray beat,
       without ``req_last``. The ingress took ``req_last`` as the end of
       every message, so it never stopped: a put sent during the march was
       accepted and overwritten by the march, and gets and fences were
       answered during it.
     - The port counts messages by the decode's parse: a get or fence header
       and a stray beat end at once, a put after the beats of its length, a
       reserved-opcode message at ``req_last``.
     - ``test=bist`` (run records b04 and b05)
   * - DR-24
     - minor
     - ``segment_lost`` was set one edge after ``bist_done``. A ``STATUS``
       read in that cycle showed the run done with the segment kept, and a
       core reset in that cycle dropped the set for good.
     - ``segment_lost`` is set at the edge that sets ``bist_done``; a core
       reset at that edge still sees ``bist_running``.
     - ``test=bist``: a core reset swept across the end of BIST, and
       ``STATUS`` reads swept across it
   * - DR-25
     - serious
     - Both sign-off modes held ``scan_en`` by case analysis, so no path from
       the port, which drives about 13,000 loads and switches at each
       boundary between shift and capture, was timed in any mode, and the
       hand-off constraints carried no bound for it.
     - The shift mode leaves ``scan_en`` free, with the 4 ns input delay of
       the other core inputs against each shift clock: 6 ns to its loads at
       the shift clock. The shift mode's bounds on ``clk`` to ``ring_clk``
       crossings start at registers, so that they do not take the paths
       from ``scan_en`` to the flops of ``ring_clk`` (r25 failed them by
       4.49 ns against the 1.111 ns bound).
     - sign-off's timing checks in the shift mode (run records r25 and
       r26)
