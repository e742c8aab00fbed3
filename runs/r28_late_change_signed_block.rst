===================================================
r28: the late change of the signed-off block (r27)
===================================================

r28 runs the late grid and clock-tree change from the block's signed-off
database, r27's final database after the finishing stage's slew step, as
``make signoff`` and ``make late_signoff`` do from a clean build. It ran as
``make late_signoff`` in the working checkout on 29 December (UTC) from
21:27, at the default threads (fourteen for the detailed router, four for
the change's other steps and its sign-off), with r27's block and its
sign-off in the build cache. The block and its sign-off are r27's (run
record "r27: idle hold buffers taken out, the block's slew step, late
change"); no block stage ran again.

Result: ``signoff run signoff/rgr_eco.toml -j 4`` ended in SIGNOFF PASS with
30 checks passed; not applicable: antenna, rebuilt, levels, faults. The
window check and our own checks on the change's database passed.

Change since r27
================

- Late SDC step (commit 834051e): the report line names the reference
  registers without braces, which the logger had read as format fields. The
  written SDC is the same.

The late change's edit is keyed on the content of its start, so every step
of the change ran again: window, edit, route, clock step, both hold rounds,
SDC step, Vt and slew steps, GDS.

Steps
=====

- Window (from the block's sign-off voltage files): bank pair 0's channel,
  x 118.880 to 147.470 um, and the trunk section above it, x 102.160 to
  164.190 um; 99 leaf clock buffers, 4 of 37 bins at 85% or more.
- Edit (21:27 to 21:30): 3 clock buffers split, 16 moved, 4 resized, 2 kept
  because they clock a macro. After the buffer edits setup +12.5 ps, hold
  -1.4 ps on one endpoint, no slew miss; after repair +12.5 ps and +10.2
  ps, 19 new or resized cells. Straps on M5 to M7, 81 on VDD and 82 on
  VSS; 2,165 nets to route again (the edit's log lines):

  ::

    LATE straps added: M7 VDD 32
    LATE straps added: M6 VDD 17
    LATE straps added: M5 VDD 32
    LATE straps added: M7 VSS 33
    LATE straps added: M6 VSS 17
    LATE straps added: M5 VSS 32
    LATE nets to reroute: 2165 (79 nets of the changed buffers and the repair)

- Route (to 22:15): 0 markers, 41 min 13 s, 35.9 GB peak, no DRT-1231 stop.
- Clock-pin slew step: no clock net over 60 ps at SS; nothing added.
- First hold round (to 22:55): before, setup +1.6 ps, hold -7.0 ps on 2
  endpoints, 5 slew misses; the slew split gave ``net17397`` (317.6 ps on 6
  pins) a buffer halfway to its 32 loads; after, hold +5.1 ps, no slew miss;
  25 new or resized cells, 51 nets routed, 0 markers (route 32 min 43 s,
  39.0 GB peak).
- Second hold round: nothing changed, no route.
- Late SDC step: reference registers
  ``u_putbuf.g_prefetch[0].data[145]$_DFF_P_/CLK`` (``clk``) and
  ``u_ring.u_node.ring_out_data[22]$_SDFF_PP0_/CLK`` (``ring_clk``); setup
  -1.7 ps, hold +5.2 ps on the change's own extraction.
- Vt swaps: one kept, ``hold15441`` HB4xp67 LVT to SLVT; after, setup +1.4
  ps, hold +5.2 ps. Slew step: no pin over 318 ps, no swap. GDS at 23:08.

Sign-off
========

``signoff run signoff/rgr_eco.toml -j 4 --out build/signoff/rgr_eco`` (23:08
to 23:35): SIGNOFF PASS, 30 passed.

- placed cells 62,578 (at most 63,000); standard-cell power 37.95 mW (at
  most 38.9); power 121.74 mW, 83.79 of it in the macros (clock 7.53,
  sequential 11.95, combinational 18.47).
- Against the start: 45 cells added, 7 resized, 17 moved, none removed;
  2,460 nets routed again.
- setup +1.4 ps at SS in the functional mode (+163.5 TT, +246.7 FF); hold
  +5.2 ps at FF, +9.5 TT, +7.2 SS; shift setup +441.9 ps at SS.
- worst signal slew 312.2 ps at SS (``_51691_/C``); clock-pin slew 39.1 ps
  at TT; port skew 48.5 ps at SS, 37.3 TT, 30.2 FF (890 registers, limit
  55.6 ps).
- IR: VDD 1.83% (12.8 mV), VSS 1.80% (12.6 mV) in the virus window.
- cell area 9,743.1 um2; wire 701,820 um; DRC, LVS, routing, frozen,
  gatesim, bench, coverage, mutants, equiv, rtl, record passed.

Worst paths (``make late_paths``, the block's sign-off against the
change's):

::

  run      mode   corner  check  slack_ps  startpoint                               endpoint
  rgr      func   SS      setup  +12.4     rsp_ready                                u_rsp.rsp_hdr[5]$_SDFFE_PP0P_
  rgr      func   FF      hold   +6.7      u_bank_array.bank_pair[1].u_channel.read_returned[1]$_SDFF_PP0_  ...capture1[124]$_DFF_P_
  rgr_eco  func   SS      setup  +1.4      u_getq.g_source[10].entry0[5]$_DFF_P_    u_getq.pick_addr[4]$_DFFE_PP_
  rgr_eco  func   FF      hold   +5.2      u_bank_array.trunk_write_lane[0]$_SDFF_PP0_  ...bank[0].ram_wdata[126]$_DFF_P_

The worst setup path is in the get queue, outside the window. On the block
it had +15.0 ps. The change moved its launch clock 6.1 ps later (0.724 to
0.730 ns at SS) and its capture clock 9.8 ps earlier (0.559 to 0.549 ns);
both branches pass through the trunk section that the change edits. The
Vt step keeps a swap only below its 2 ps margin when one helps, and none
helped this path. r27's late change, which started from the database before
the block's slew step, ended at +9.2 ps.

Late checks
===========

``make late_checks`` in the same run:

- Window: VDD 6.24 mV before, 4.66 mV after (25.3% lower, at least 10%) at
  ``wire13670`` (115.4, 88.8) um; VSS 5.88 mV before, 3.80 mV after (35.4%
  lower) at ``delaybuf_12_clk`` (145.0, 54.5) um: PASS.
- Own checks on the change's database: scan shift through 17 chains, the
  four-state reset on the final netlist, floorplan targets, SLVT 5.09% of
  62,578 cells (3,183 SLVT), IR maps per rail: all passed.

Records and hand-off
====================

``signoff run signoff/rgr_eco.toml --only
placement,power,constrained,exceptions,slack,goals,size,routing --record -j
4 --out build/signoff/record_eco28`` wrote the change's rows of
runs/signoff.csv from this database (cell area, hold, power, setup,
standard-cell power, wire length changed). Its goals item failed because
those partial runs measure no bench figure, as in r27; the bench rows are
unchanged.

``make handoff`` built every view from the change's final database in 5 min
15 s (GDS 106 MB, LEF, six timing models, netlists, SPEF per corner, SDC
per mode, pins, chains). ``make integration_pins HANDOFF_RUN=r28`` wrote the
pin table of the integration notes; only its header changed.

Picture of the change's final database (``make late_picture``, cells and
signal routing):

.. image:: pictures/r28_late_final.png

What was not run, and weaknesses
================================

- Setup at SS is +1.4 ps after the change, against +12.4 ps on the block:
  the change's edits in the trunk move the get queue's launch and capture
  clocks apart (above). No step of the change aims for more margin than
  the Vt step's 2 ps.
- Hold at FF is +5.2 ps, the flow's 5 ps hold margin.
- The block was not built again in this run; its figures are r27's.
