=====================================================================
r26: r25's block under the mended shift constraints, its late change
=====================================================================

r26 signs off r25's block again after two constraint-side mends, runs the
late change on it, and screens a cause of r25's cell count at the tree
stage. Everything ran in the working checkout on 29 December (UTC), at the
default threads (eight, fourteen for the detailed router, four for the late
change's other steps), with the build cache that r25 left.

Changes since r25
=================

- Shift constraints (commit 2a1647c): ``scan_en`` takes the 4 ns input
  delay against ``ring_clk`` as well as against ``clk`` (``-add_delay``),
  and the shift mode's 1.111 ns bounds on ``clk`` to ``ring_clk`` crossings
  start at the registers of the launching clock instead of at the clock, so
  that they no longer take the paths from ``scan_en`` to the flops of
  ``ring_clk``. Those paths failed the bound by 4.49 ns in r25.
- Sign-off configuration (same commit): shift-mode ``[[crossing]]``
  entries for the three reset crossings, for signoff/rgr.toml and
  signoff/rgr_eco.toml alike.
- Late change (commit 4016c0e): the edit numbers the port step's buffers on
  from the highest ``port_balance_N`` in the start database. r25's repair
  stage had inserted ``port_balance_0`` to ``port_balance_36`` and their
  nets; the late edit then asked odb for ``port_balance_net_0`` again,
  odb returned no net, and the next call on it stopped the edit with
  ``invalid command name "NULL"`` (r25's error). The port step itself
  (``flow/eco_port_arrival.tcl``) is unchanged, since it is an input of the
  block's repair stage.

Placement was not run again in the main build. shift.sdc is an input of the
placement stage's key, because the stage's own check reads it. The stage was
run with the new constraints in a separate worktree and build folder
(02:12 to 02:20): it wrote a ``3_place.odb`` byte for byte equal to r25's
(sha256 ``69ad3cd9...``). Its key and results were copied into the main
build, after which ``make gds`` found every later stage up to date.

Partial sign-off before the full run
====================================

``signoff run signoff/rgr.toml --only
crossings,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``
with its own ``--out`` on r25's final database, with the new constraints
(01:53 to 02:01): every item passed but the two pending rows of r25, which no
longer failed (``nothing fails under the pending row``). The rows were
removed.

Our own timing session on the same database and r25's SS extraction read:
``scan_en`` against ``ring_clk`` to the ``ring_clk`` flops, setup slack
+4,954 ps; against ``clk`` to the ``ring_clk`` flops +4,490 ps, and against
``ring_clk`` to the ``clk`` flops +4,608 ps (the plain setup checks that
the comment in shift.sdc describes); hold against ``ring_clk`` to the
``ring_clk`` flops +526 ps.

A full sign-off from 02:06 to 02:19 ended in SIGNOFF FAIL on the exceptions
check alone: a comment line was added to shift.sdc while it ran, so its
sessions read two versions of the file and two exceptions were found by line
numbers that matched no path. It is not counted; the run below is the one
that stands.

Block sign-off
==============

``make signoff`` at commit 4016c0e, started 02:21: ``signoff run
signoff/rgr.toml -j 8`` ended at 02:36 in SIGNOFF OPEN with 27 checks
passed; open: goals and record; not applicable: frozen, antenna, rebuilt,
levels, faults.

- goals: ``placed_cells`` 63,133 against at most 63,000 (pending row).
  Standard-cell power 38.076 mW passes (at most 38.9).
- record: cell area 9,799.6 um2 (recorded 9,317.5), standard-cell power
  38.076 mW (36.916), 13 exceptions (14), 13,238 excepted endpoints (320)
  and 68,138 timed endpoints (55,215) lie outside the rows of r24 (pending
  row). The excepted endpoints grew because the hold false path from
  ``ring_clk`` to ``clk`` now also covers the paths of ``scan_en``'s
  ``ring_clk``-referenced delay to the 12,813 ``clk`` endpoints that it
  reaches; each of them keeps its hold check against ``clk``.
- Passed, among the rest: slack in both modes at every corner (functional
  setup +12.5 ps at SS, hold +6.7 ps at FF), crossings, constrained,
  exceptions (each matches paths in some mode), sdc, clocks,
  electrical, power (121.87 mW), ir, drc, lvs, routing, gatesim, bench,
  coverage, mutants, equiv, rtl.

Our own checks on the block passed (status 0).

Late change
===========

The late change ran on r25's final database (the block's sign-off above) in
the same ``make signoff``, from 02:36. Its steps, from their logs:

- Window: bank pair 0's channel (x 118.9 to 147.5 um) and the trunk section
  above it (x 102.2 to 164.2 um), with 99 leaf clock buffers and 4 of 37
  bins at 85% density or more.
- Edit: 3 clock buffers split, 16 moved, 4 resized; two macro clock
  buffers kept. The port step buffered six early port registers, now named
  from ``port_balance_37`` on. After the buffer edits setup +13.6 ps and
  hold -1.4 ps on one endpoint; after repair +13.6 ps and +10.0 ps, with 16
  new or resized cells. Straps added on M5 to M7 (VDD 81, VSS 82); 2,201
  nets to route again (2,136 crossed by the straps, 74 of the changed
  buffers and the repair).
- Detailed route: 0 router markers (about 40 minutes, about 35 GB).
- Clock step: no register clock pin over 60 ps at SS; no buffer.
- First hold round: before, hold -0.7 ps on 2 endpoints and 23 slew misses
  on its extraction; 8 new or resized cells (6 hold buffers), 16 nets
  routed, 0 markers; setup +8.3 ps, hold +5.3 ps.
- Second hold round: 3 cells, 6 nets, 0 markers; setup +6.7 ps, hold
  +5.6 ps.
- Vt swaps: none, on the start's written SDC.

The late sign-off (``signoff run signoff/rgr_eco.toml -j 4``) ended in
SIGNOFF FAIL with 27 checks passed. slack failed: setup in the functional
mode at SS -4.283 ps from ``rsp_ready`` to ``u_rsp.credit_pulse``. The
late change's steps after the route timed port paths with the SDC that the
start wrote, whose ``-reference_pin`` for the port budgets is
``u_rsp.slot[5].beat[267]``; sign-off sources the constraints on the changed
tree and takes ``u_bank_array.bank_pair[1].u_channel.read_returned[1]``,
whose clock arrives later, so the input budget left less time than the swap
step saw (+6.5 ps there). goals failed on ``placed_cells`` (63,162) and on
the standard-cell power row of signoff/pending, which no longer failed;
record failed against release 1.0's rows. The window check passed.

Commit 59958c1 adds a step before the swaps (``eco/late_sdc.tcl``): a
session on the changed tree sources the flow's constraints, as sign-off
does, and writes the SDC that the swap, slew and apply steps read. The
final stage alone was run again (``make late_signoff``, from 05:24):

- Late SDC step: setup -6.2 ps, hold +5.3 ps on its own extraction.
- Vt swaps: one kept (``hold15441`` HB4xp67 from L to SL); after, setup
  +9.4 ps and hold +5.3 ps. No slew swap.
- Late sign-off (05:40 to 06:06): SIGNOFF OPEN, 28 checks passed; open:
  goals (``placed_cells`` 63,162, pending row) and record (pending row);
  not applicable: antenna, rebuilt, levels, faults. slack passed:
  functional setup +11.3 ps at SS (``rsp_ready`` to
  ``u_rsp.credit_pulse``), hold +5.3 ps at FF; power 121.81 mW, of which
  38.02 mW in the standard cells.
- Window check: VDD 6.25 mV before, 4.67 mV after (25.3% lower); VSS 5.89
  mV before, 3.72 mV after (36.8% lower); at least 10% asked: PASS.
- Our own checks on the change's final database: scan shift (17 chains),
  four-state reset, floorplan, SLVT 5.04% of 63,162 cells, IR maps (VDD
  12.83 mV, 1.83%; VSS 12.59 mV, 1.80%): all passed.

Worst paths (``make late_paths``, block against change, ps):

======  ======  =====  ======  ======================================================
Run     Mode    Check  Slack   Endpoint
======  ======  =====  ======  ======================================================
block   func    setup  +12.5   ``u_rsp.rsp_hdr[7]`` (from ``rsp_ready``), SS
block   func    hold   +6.7    ``bank_pair[1].u_channel.capture1[124]``, FF
change  func    setup  +11.3   ``u_rsp.credit_pulse`` (from ``rsp_ready``), SS
change  func    hold   +5.3    ``bank_pair[0].u_channel.bank[1].ram_wdata[53]``, FF
change  shift   hold   +5.3    the same endpoint, FF
======  ======  =====  ======  ======================================================

``signoff run signoff/rgr_eco.toml --only
placement,power,constrained,exceptions,slack,goals,size,routing --record``
with its own ``--out`` then wrote the change's rows of runs/signoff.csv
(goals read no bench figure in that partial run, as expected), and the
record pending row was removed.

A weakness seen in the rerun: the late SDC step's report line of the
reference registers failed in the logger (braces in the message), so the
log does not name them; the SDC it wrote is complete. Not changed, so as
not to move the final stage's key.

Cell count screens
==================

r25 holds 4,572 more placed cells than r24. ``make breakdown`` on r25
gives by inserting stage: synthesis 46,135, placement 4,998, tree stage
7,950, global route 3,758, repair stage 287, hold round 5. The tree stage
added 1,910 balance buffers (r24: 204): the gated branch of bank pair 1's
``capture1`` sits behind the tree builder's delay chain
(``delaybuf_10`` to ``delaybuf_16``) at 632.6 ps at SS, and the balance
floor is the latest 1% of the flops, so every earlier leaf was pulled
toward it. Clock at SS: 493.4 to 798.4 ps, mean 573.5, skew 305.0 ps.

Two screens ran in a separate worktree and build folder from r25's
placement:

- s1, ``-delay_buffer_derate 0`` for the tree builder: no effect (the same
  38 delay buffers, floor 632.6 ps, 1,910 balance buffers).
- s2, a patch to the tree repair that removes a builder delay buffer whose
  whole cone lies more than 85 ps after the mean (runs/patches/
  r26_s2_delay_trim.patch, which applies to ``flow/clock_tree_repair.tcl``
  at commit 59958c1; it is not part of the flow): ``delaybuf_11``, ``_9``
  and ``_10`` removed in two passes; floor 593.0 ps; 845 balance buffers;
  3,134 tree-stage hold buffers (r25 3,687); clock at SS mean 511.9 ps,
  skew 140.0 ps; setup +13.6 ps and hold +10.6 ps at the tree stage. Its
  global route (02:42 to 06:38, 3 h 56 min) spent hours in hold repair at
  -188.4 ps on 2,038 endpoints and ended at setup -11.1 ps, hold -52.5 ps on
  37 endpoints and 179 pins over the slew limit. Not taken: it would need a
  new layout from the tree stage, and its global route did not converge.

Picture of the late change's final database (``scripts/final_picture.tcl``
run on it directly, cells and signal routing; the window's channel spans x
118.9 to 147.5 um of the 397.4 um die):

.. image:: pictures/r26_late_final.png

What was not run
================

- ``make handoff`` was not run on r26.
- ``make breakdown`` was run on r25's block, not on the late change.
