====================================================
r18: the late grid and clock-tree change on r16
====================================================

r18 is the late change (``make late``) on r16's final database, whose DEF
is the same as the closing run r17's, followed by
``make late_signoff SIGNOFF_FLAGS=--release``: sign-off of the changed
database with signoff/rgr_eco.toml and the release bars, then the window
check and our own checks on it. The start's sign-off run is r16's
(build/signoff/rgr). The edit ran in the previous session (08:28 to 08:32
UTC, 26 December, four threads), its route from 14:13 to 14:55, and the
steps after the route at commit 25a688c from 17:07.
The detailed router ran at 14 threads, every other step at four.

Window
======

``make late_window`` chose bank pair 0 from r16's sign-off virus run: the
channel at x = 118.88 to 147.47 um, y = 2.16 to 86.16 um, and the trunk
section at x = 102.16 to 164.19 um, y = 86.16 to 97.20 um.

====  ================  ===============  ==========  =====
Pair  Channel x (um)    Worst drop (mV)  W/mm2       Score
====  ================  ===============  ==========  =====
0     118.9 to 147.5    5.68, VDD        1.53        2.000
1     181.0 to 209.5    3.71, VDD        1.41        1.575
2     243.0 to 271.5    4.06, VDD        1.33        1.583
3     305.1 to 333.6    3.59, VDD        0.69        1.082
====  ================  ===============  ==========  =====

Pair 0 has both the highest drop and the highest power density, 0.417
ahead of the next. Its worst node is on the buffer ``max_length13004`` at
(145.2, 64.5). The block's worst drop is outside every candidate, at the
put-buffer files (12.77 mV on VDD, 12.89 mV on VSS).

What changed
============

==============================  ================================================
Step                            r18
==============================  ================================================
Leaf clock buffers in window    105; 4 of the window's 37 bins at 85% or more
Split                           2 leaves (``clkbuf_leaf_106_clk_regs``,
                                ``clkbuf_leaf_108_clk_regs``), 8 of 16 sinks to
                                each copy
Moved                           18 buffers, out of bins at 87% to 92% into
                                neighbours at 14% to 25%
Resized                         9 one size down; the two bank clock buffers of
                                the pair kept at BUFx8 (they clock a macro)
Port registers                  2 moved ahead of their clock buffer (+58.3 and
                                +43.4 ps from the mean before)
Timing repair of the edit       296 new or resized cells; its own timing: setup
                                +12.1 ps, hold +10.0 ps
Straps (pieces, each rail)      M5 32, M6 17, M7 32 (VDD) and 33 (VSS), with
                                their vias from M2 up to M8
Nets routed again               3,035 (2,417 crossed by the new straps, 632 of
                                the changed buffers and the repair)
Detailed route                  14:13 to 14:55; 9,611, 1,069, 846, 40, 12, 8,
                                8 and 0 markers
Clock-pin slew step             3 register clock pins over 60 ps at SS (81.0,
                                80.7, 77.4 ps) moved to 2 new BUFx8 fed from
                                their nets; 4 nets to route again; 17:07 to
                                17:10
First hold round                own extraction: setup +11.1 ps, hold -36.1 ps
                                on 75 endpoints; repaired to +5.3 ps with 119
                                new or resized cells; 238 nets routed again,
                                1,221, 216, 189, 7, 6, 6 and 0 markers, 17:10
                                to 17:47
Second hold round               own extraction: hold -7.0 ps on 1 endpoint
                                (the bank pair 1 register behind the second
                                new buffer); repaired to +5.1 ps with 4 cells;
                                8 nets routed again; 155, 149,
                                149, 3, 3 and 0 markers, 17:52 to 18:28
Vt swaps for timing             none (own extraction: setup +11.2 ps, hold
                                +5.1 ps)
Slew step                       1 register to SLVT
                                (``u_getq.write_data[2]``): ``_56875_/A2``
                                from 321.8 to 278.8 ps; finishing and GDS by
                                18:32
==============================  ================================================

Each step after the route came from a miss that a run on r16 showed, and
each was added to ``make late`` before the next run:

- A sign-off of the database straight after the route failed on hold
  (-36.1 ps at FF, 56 endpoints, the worst a scan path from the get queues
  into a write-data register of bank pair 0). It was ended by the kernel's
  out-of-memory killer beside another run's detailed route after the timing
  checks. That brought the hold round (commit 7192a3a).
- A sign-off after the hold round failed only on signal slew, 321.9 ps at
  ``_56875_/A2`` against 320 ps, and was ended the same way. That brought
  the slew step (d5680e4), whose swap took the pin to 279.0 ps.
- A full sign-off with the release bars then failed on clock-pin slew at
  TT (71.5, 71.2 and 69.0 ps against 60 on three registers) and on the
  record, which had no row for rgr_eco yet; every other check passed, and
  the window check and our own checks passed. That brought the clock-pin
  slew step (06ddb85). Resizing the drivers to BUFx12f was tried first and
  left 71.7 and 69.1 ps at SS.
- After the clock step, the hold round's own timing report read -7.0 ps at
  SS on the register behind the second new buffer, since the round had
  timed the new buffer's nets on the placement estimate. An SLVT twin of
  that buffer gave -2.2 ps. That brought the second hold round (25a688c).

Sign-off
========

``signoff run signoff/rgr_eco.toml -j 6 --record`` on the final database,
with its own ``--out``, 18:32 to 18:48: **SIGNOFF FAIL**, 28 checks passed,
failed: clocks; not applicable: antenna, rebuilt, levels, faults, record (it
records). The one failed item is port skew at SS:

::

  fail port_skew/func/SS/clk: 0.059236 ns (at most 0.05555),
    u_bank_array.bank_pair[0].u_channel.bank[0].u_bank.mismatch[2]$_SDFF_PP0_/CLK
    at 0.5626, mean 0.5033; 2 of 889 port registers over

The two registers are the port registers that the edit had moved ahead of
their clock buffer and that the clock-pin slew step then moved to its new
buffer. That buffer sits beside them at the far end of the long net it is
fed from, so its input is slow and it takes 45.9 ps at SS on our own
extraction (the path from ``clk`` runs through ``wire12963``, ``wire12962``
and ``late_clock_buffer_0``). The runs/signoff.csv that the run wrote, with
rows for rgr_eco, was not committed, since the database fails.

``make late_signoff SIGNOFF_FLAGS=--release ECO_CORES=8`` then ran sign-off
with the release bars into build/signoff/rgr_eco, 18:48 to 19:01: **SIGNOFF
FAIL**, 28 checks passed (the mutants too), failed: clocks (the same port
skew item) and record (an error: runs/signoff.csv has no row for rgr_eco);
not applicable: antenna, rebuilt, levels, faults. The same target then ran
``make late_checks``, which passed: the window check below, and our own
checks on the changed database (scan shift through 17 chains in 1,616
cycles, the four-state reset on the final netlist with 11 control outputs
known, the floorplan targets, SLVT at 6.22% of 68,509 cells, and the IR maps).
A first start of that target at 18:34 stopped at once, because ``make
late_picture`` had been started beside it in the same folder and both
rewrote the window's key file.

``signoff run signoff/rgr.toml -j 6 --release`` on r16's build (the start
of the change), with its own ``--out``, 16:46 to 17:07: **SIGNOFF PASS**,
29 checks passed (the release bars run the mutants too: 2 of 2 items
passed), not applicable: frozen, antenna, rebuilt, levels, faults. The record
check passed all 24 items.

Frozen figures of the change (sign-off's): 423 cells added, 0 removed, 10
resized, 18 moved, 3,798 nets routed again; logic, pins and outline kept (0
changes each).

=============================  ==========================  ==========================
Class                          r16 (start)                 r18
=============================  ==========================  ==========================
Setup, func SS                 +12.1 ps                    +11.2 ps
Hold, func FF / SS / TT        +5.2 / +12.1 / +12.5 ps     +5.1 / +11.3 / +8.1 ps
Scan shift setup at SS         +501.6 ps                   +505.3 ps
Clock-pin slew at TT           52.1 ps                     54.1 ps
Signal slew at SS              310.2 ps                    317.0 ps
Port skew SS / TT / FF         47.8 / 34.5 / 28.0 ps       **59.2** / 45.3 / 38.9 ps
IR drop VDD / VSS              1.82% / 1.84%, 120.0 mW     1.82% / 1.84%, 119.8 mW
Cells, area                    68,086, 10,067 um2          68,509, 10,110 um2
Utilization after routing      61.5%                       61.6%
DRC, routing rules, LVS        pass                        pass
=============================  ==========================  ==========================

Worst paths
===========

``make late_paths`` (scripts/worst_paths.py) on r16's sign-off run and on
r18's, the worst path of each mode, corner and check (slack in ps):

==========  =====  ========  ==================================================================
Run         Check  Slack     Path
==========  =====  ========  ==================================================================
r16         setup  +12.1     ``u_rsp.read_pointer[1]`` to ``u_rsp.rsp_data[35]``, func SS
r16         hold   +5.2      ``u_ingress.main_data[7]`` to ``u_ingress.pbuf_wr_data[7]``, FF
r16         hold   +12.1     bank pair 1's SRAM to ``capture0[12]``, SS
r18         setup  +11.2     ``u_rsp.read_pointer[1]`` to ``u_rsp.rsp_data[35]``, func SS
r18         hold   +5.1      ``u_bank_array.trunk_lane0[98]`` to bank pair 0's
                             ``ram_wdata[98]``, FF
r18         hold   +11.3     ``u_bank_array.trunk_lane0[77]`` to bank pair 0's
                             ``capture1[95]``, SS
==========  =====  ========  ==================================================================

The shift mode has the same hold paths; its setup is the reset input's
``set_max_delay`` path (+501.6 and +505.3 ps). The worst hold paths moved
into the window: both end on registers of bank pair 0, whose clocks the edit
changed.

Drop in the window
==================

``make late_checks`` (scripts/late_window.py) on r16's and r18's voltage
files, worst node inside the window:

====  ===============  ===============  =========  ================================================
Rail  r16 (start)      r18              Lower by   Worst node in r18
====  ===============  ===============  =========  ================================================
VDD   5.68 mV          4.27 mV          24.7%      ``clkbuf_4_9_0_...bank[0].u_wdata_gate.gclk``
                                                   (121.9, 74.8)
VSS   4.91 mV          3.53 mV          28.1%      ``delaybuf_0_clk`` (144.9, 24.3)
====  ===============  ===============  =========  ================================================

The target is at least 10% lower on each rail. The block's worst drop stays
outside the window, at the put-buffer files: 12.71 mV (1.82%) on VDD at the
third, (60.7, 16.08) um, and 12.88 mV (1.84%) on VSS at the first,
(36.34, 16.08) um (our own IR maps of r18, below, from sign-off's voltage
files). Both IR maps of r16 are in the r17 record, whose figures they equal.

.. image:: pictures/r18_final.png
   :width: 100%

.. image:: pictures/r18_clock.png
   :width: 100%

.. image:: pictures/r18_ir_vdd.png
   :width: 49%

.. image:: pictures/r18_ir_vss.png
   :width: 49%

Hand-off
========

``make handoff`` built every view from r18's final database in 4.5 minutes
(18:34 to 18:39): GDS 107 MB, abstract LEF 112 kB, six timing models of
about 570 kB, netlists of 8.5 and 16 MB, three SPEF files of 127 MB. The
functional model at SS gives the clock tree's earliest and latest arrival at
``clk`` as 344.7 and 610.0 ps for a rising edge (r16: 358.9 and 599.4). The
database fails sign-off, so these views are not for use at a top.

Router threads on this design
=============================

Beside r18, a fresh clone of commit 7192a3a with an empty build folder ran
``make grt`` and then ``make signoff`` under ``env -i`` with an empty HOME,
at the defaults (eight threads, the detailed router at 14). Its detailed
route was held back until r18's route had ended, for memory, and ran from
15:47 to 16:45 (59 min 57 s, peak 36.1 GB, against 1 h 34 min 29 s and
34.1 GB at eight threads in r17). Its markers per pass were r17's: 32,406,
6,235, 5,206, 254, 7, 3, 3 and 0. Written as DEF, its databases after global
route, after detailed route and after the filler cells are byte for byte
r17's. We then ended that run, to give r18's hold round and sign-off the
machine's memory; it did not reach the repair stage. Its driver script held
the route back by waiting on a process of r18's route, and its top make was
stopped by a signal from 16:11 to 16:53 so that it started no stage beside
r18's sign-off runs. So on this design the
detailed route at 14 threads gives the route of eight threads; the repair
stage's and the hold round's routes at 14 threads have not been compared.
