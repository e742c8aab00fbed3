=====================================================================
r27: idle hold buffers taken out, the block's slew step, late change
=====================================================================

r27 runs r25's layout again from its hold round with the hold round's new
first step, which takes out hold buffers that routing left idle, so that the
block meets the specification's goal of at most 63,000 placed cells. It ran
in the working checkout on 29 December (UTC), at the default threads (eight,
fourteen for the detailed router, four for the late change's other steps),
with the build cache of r25 and r26: every stage up to the repair stage was
up to date by its key.

Result: the block's sign-off ended in SIGNOFF PASS with 29 checks passed,
and the late change's in SIGNOFF PASS with 30 passed. The late change ran
from the block's database before the block's slew step (see below).

Changes since r26
=================

- Hold round (commits f1ee982, c95f31b): ``flow/hold_trim.tcl`` measures
  every hold buffer in the functional and shift modes at both corners on
  the round's extraction and chooses those whose removal keeps 20 ps of hold
  slack in all four, whose driver keeps 30 ps of setup slack and whose
  joined net spans at most 60 um, at most 600 and no two on one path
  (specification, Hold buffers). ``flow/eco_hold.tcl`` joins each chosen
  buffer's nets between its two ``repair_design`` runs and destroys the
  buffer and its old nets before the route.
- Block finishing stage (commit f8af3f6): the late change's slew step
  (``eco/late_slew.tcl``) follows the Vt swaps for timing.
- signoff/pending is removed: both goal rows no longer fail.

Hold round
==========

The first try (``make signoff``, stopped at 15:26) ended in the round's route
on DRT-0222 (``Pin hold19176/A is not visited by any guide``, and more):
the removed buffers then stayed until after the route, on nets with their
pin alone. They now go before the route (commit c95f31b). The second
``make signoff`` started at 15:30:

- Extraction 15:30; the four measuring sessions 15:31 to 15:32 on r25's
  repair-stage database: functional setup +12.4 ps at SS, hold +6.6 ps at
  FF, the same as the round's own timing.
- Choice: 600 of 6,656 hold buffers; 5,412 left for the margin, 93 in a
  chosen one's cone, 77 for driver setup, 6 for span, 468 over the limit.
- Round: before, setup +13.9 ps, hold +6.6 ps, 6 slew misses; 600 buffers
  out; the slew split on 5 nets (net17421 at 434.8 ps among them); after
  repair, setup +13.2 ps, hold +6.6 ps, no hold violation found and no slew
  miss; 5 new or resized cells, 614 nets routed, 0 markers (route 37 min,
  37.0 GB peak), ended 16:14.
- Vt swaps: none needed (setup +12.5 ps, hold +6.7 ps). GDS at 16:16.

Block sign-off
==============

The first sign-off (16:17 to 16:39, ``-j 8``) ended in SIGNOFF FAIL with 27
passed: electrical failed on one net, ``hold21193/Y`` at 335.6 ps and
``bank_pair[1].u_channel.capture0[72]/SI`` at 339.4 ps at SS against 320
ps, and goals failed only because the pending row of the cell goal no
longer failed (62,533 placed cells). The net is ``hold_trim_net_356``: the
round had taken out the hold buffer between ``hold21193`` (an HB4xp67 at x
249.9 um) and the scan input at x 203.9 um, and its placement estimate had
read the joined net under the limit. A swap of ``hold21193`` to its SLVT
twin read 289.2 ps in our own session on sign-off's extraction.

The block's finishing stage then took the late change's slew step (commit
f8af3f6) and ran again (17:29 to 17:40): ``SLEW swap hold21193 HB4xp67 L to
SL: ... from 339.4 to 293.6 ps``, setup +12.5 ps and hold +6.7 ps
unchanged. ``signoff run signoff/rgr.toml -j 8`` (18:13 to 18:45): SIGNOFF
PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults.

- placed cells 62,533 (at most 63,000; r25 63,133); standard-cell power
  38.009 mW (at most 38.9); power 121.80 mW, 83.79 of it in the macros
  (clock 7.52, sequential 11.96, combinational 18.53).
- setup +12.4 ps at SS in the functional mode (+168.4 TT, +247.8 FF); hold
  +6.7 ps at FF, +12.9 TT, +10.4 SS; shift setup +440.1 ps at SS.
- worst signal slew 312.3 ps at SS (``u_putbuf.drain_meta[19]/SI``); clock
  pin slew 39.1 ps at TT; port skew 40.5 ps at SS, 31.8 TT, 26.8 FF (890
  registers).
- IR: VDD 1.84% (12.9 mV), VSS 1.80% (12.6 mV) in the virus window.
- cell area 9,738.5 um2; wire 703,625 um; DRC, LVS, routing, gatesim,
  bench, coverage, mutants, equiv, rtl, record passed.

Our own checks ran in the same ``make signoff`` on the block's database
before the slew step, and ``make own_checks`` ran them again on the
signed-off database after it (from about 19:25): scan shift through 17 chains,
four-state reset on the RTL, synthesized and final netlists, floorplan
targets, SLVT share and IR maps, all passed both times.

Late change
===========

The late change ran in the same ``make signoff`` from 16:39, on the block's
database before the slew step and on that database's sign-off (the failed
one above): the start differs from the signed-off block in the cell of
``hold21193`` alone.

- Window: bank pair 0's channel (x 118.9 to 147.5 um) and the trunk section
  above it; 99 leaf clock buffers.
- Edit: 3 clock buffers split, 16 moved, 4 resized; after the buffer edits
  setup +12.5 ps, hold -1.4 ps on one endpoint and 2 slew misses; after
  repair +12.5 ps and +10.2 ps and none (21 new or resized cells; its
  ``repair_design`` made ``hold21193`` a BUFx2); straps on M5 to M7; 2,169
  nets to route again.
- Route: 0 markers, 37 min 42 s, 35.9 GB peak.
- Clock step: none. First hold round: before, hold +1.0 ps and 28 slew
  misses; 11 cells, 23 nets, 0 markers; setup +8.6 ps, hold +5.8 ps. Second
  round: nothing changed, no route.
- Late SDC step: setup -4.5 ps on its own extraction; one Vt swap kept
  (``hold15441`` to SLVT); after, setup +11.1 ps, hold +5.1 ps; no slew swap.
  GDS at 18:20.

``signoff run signoff/rgr_eco.toml -j 4`` (18:21 to about 18:56): SIGNOFF
PASS, 30 passed; not applicable: antenna, rebuilt, levels, faults.

- placed cells 62,566; standard-cell power 37.94 mW; power 121.74 mW.
- setup +9.2 ps at SS (functional), hold +5.1 ps at FF, +11.8 TT, +12.5 SS;
  shift setup +442.0 ps at SS.
- worst signal slew 312.2 ps at SS; clock pin slew 39.1 ps at TT; port skew
  46.6 ps at SS, 35.8 TT, 29.0 FF.
- IR: VDD 1.83% (12.8 mV), VSS 1.80% (12.6 mV).
- Window check: VDD 6.24 mV before, 4.68 mV after (25.1% lower); VSS 5.88
  mV before, 3.66 mV after (37.8% lower): PASS. Own checks on the change's
  database: scan shift 17 chains, four-state reset, floorplan, SLVT 5.09% of
  62,566 cells, IR maps: passed.

``signoff run ... --only placement,power,constrained,exceptions,slack,goals,size,routing
--record``, once for each configuration with its own ``--out`` (19:30 to 19:50), wrote
the block's and the change's rows of runs/signoff.csv from r27 (goals read no bench
figure in those partial runs, as expected).

``make handoff`` built every view from the change's final database
(18:27; GDS 101 MB, LEF, six timing models, netlists, SPEF per corner, SDC
per mode, pins, chains).

Picture of the change's final database (``scripts/final_picture.tcl`` run on
it directly, cells and signal routing):

.. image:: pictures/r27_late_final.png

What was not run, and weaknesses
================================

- The late change has not run from the block's signed-off database (after
  the slew step). Its start held ``hold21193`` as an LVT HB4xp67, and its
  edit's ``repair_design`` made it a BUFx2; a ``make signoff`` from a clean
  build would start the change from the SLVT HB4xp67.
- The trim's span bound does not depend on the driver: a joined net driven
  by a delay cell 46 um from its load read 339.4 ps at SS on sign-off's
  extraction, and only the finishing stage's slew step took it under the
  limit.
- ``make breakdown`` was not run on r27.
