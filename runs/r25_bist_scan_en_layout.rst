=====================================================================
r25: new layout after the BIST and scan_en fixes
=====================================================================

r25 is the new layout of the block after the RTL mends of commit 54c1bd3
(BIST stop at the decode's message boundaries, ``segment_lost`` at the edge
of ``bist_done``; run records b04 and b05) and the shift constraints of
commit 1eefd11 (``scan_en`` free in the shift mode). It is one
``make signoff`` in the working checkout on 28 and 29 December at commit
1eefd11's flow, started at 19:31 UTC with an empty build folder, at the
default threads (eight, fourteen for the detailed router, four for the late
change's other steps). Every stage ran from synthesis.

The block reached its GDS and its sign-off, which failed; the late change
stopped in its edit. What was not run is listed at the end.

Stages
======

==================  ======  =================================================
Stage               Ended   Notes
==================  ======  =================================================
synthesis           19:32   49,745 cells (5,197 SLVT, 44,548 LVT), 14 macros;
                            release 1.0's RTL gave 49,770
floorplan           19:33
placement           19:40   the flow's checks passed; 53.03% utilization
tree stage          19:48   3,687 hold buffers (r24: 3,101); clk at the 12,660
                            flop clock pins, placement estimate: SS 501.2 to
                            641.3 ps, mean 540.0, skew 140.1; FF 304.6 to
                            379.2, mean 324.7, skew 74.6
global route        21:36   108 min, 82 of them in the repair script; no
                            overflow (28.75% of the resources), 820,720 um;
                            before repair setup +2.8 ps, hold -143.9 ps on
                            1,690 endpoints; the hold repair inserted 9
                            buffers and resized 32 cells (r24's flow: 574
                            hold buffers); after it setup +2.5 ps, hold -56.0
                            ps on 19 endpoints, 14 pins over the slew limit
detailed route      22:46   70 min at 14 threads (36.8 GB peak), 0 markers,
                            704,504 um, 750,831 vias
repair stage        00:38   sign-off's extraction before: setup -8.9 ps, hold
                            -60.7 ps on 69 endpoints, 22 slew misses; port
                            registers -39.0 to +28.0 ps of the mean (892
                            registers); 293 new or resized cells (207 hold
                            buffers), 583 nets routed again in three attempts
                            (see below), 0 markers; own extraction after:
                            setup +13.9 ps, hold +6.6 ps, 6 slew misses
hold round          01:11   repair_design and the slew split: net17421 (434.8
                            ps on 4 pins, behind a wire buffer, as net17942
                            in r23) and four nets from 315.6 to 322.2 ps each
                            got a BUFx8 halfway to their far loads, 136.9 ps
                            or less after it on the placement estimate; then
                            setup +13.9 ps, hold +6.6 ps, 0 slew misses; 5
                            new or resized cells, 15 nets routed again, 0
                            markers
swaps, GDS          01:15   no Vt swap kept
sign-off            01:33   ``signoff run signoff/rgr.toml -j 8``: SIGNOFF FAIL
late change edit    01:33   stopped with a Tcl error (below)
==================  ======  =================================================

The repair stage's route stopped on DRT-1231 twice, each time after about
35 minutes, on pins that the repair had not touched, and the flow started
it again each time with the pin's net ripped up first::

    [ERROR DRT-1231] Pin u_bank_array.trunk_lane0\[101\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin u_ring.u_bridge.response_data\[29\]$_SDFF_PP0_/SI does not have access point

The third attempt, the last that the flow allows, started at 00:22 with
both nets ripped up first and routed with 0 markers.

The early sign-off run on the placed database
(``signoff run signoff/rgr.toml --early build/rgr/3_place.odb -j 4``, with
its own ``--out``) passed lock, placement, constrained, exceptions and sdc,
with the shift mode's ``scan_en`` free: 42,492 timed endpoints, 13
exceptions.

Sign-off
========

``signoff run signoff/rgr.toml -j 8`` ended in SIGNOFF FAIL with 25 checks
passed and four failed; not applicable: frozen, antenna, rebuilt, levels,
faults.

- slack: the shift mode, which now times ``scan_en``, fails setup at every
  corner::

      fail setup/shift/SS: -4.4918 ns (at least 0), scan_en to u_ring.u_bridge.response_addr[6]$_SDFF_PP0_/SE; 149 of 40174 endpoints miss, by 657.5 ns in all

  The path is from ``scan_en`` (input delay 4 ns against ``clk``) to scan
  enables of flops on ``ring_clk``. Its required time is the shift
  constraints' bound of 1.111 ns on ``clk`` to ``ring_clk`` crossings
  (``set_max_delay -ignore_clock_latency``), meant for the bridge, which
  also catches a port whose input delay counts from ``clk``. The path's own
  delay from the port is 0.92 ns at SS. The cause lies in the constraints,
  not in the layout. The functional mode passes: setup +12.5 ps at SS, hold
  +6.7 ps at FF, +13.0 at TT, +10.7 at SS; shift hold as in the functional
  mode.
- crossings: with ``scan_en`` free in the shift mode, the three reset
  crossings (``rst_n`` and ``ring_rst_n`` to their synchronizers) are
  searched there too, and the reset entries of the configuration name only
  the functional mode: ``fail unlisted/shift: 3 crossings with no
  [[crossing]] entry``.
- goals: ``placed_cells`` 63,133 against at most 63,000 (r24 on the RTL
  before the mend: 58,561). Standard-cell power passes at 38.08 mW (at most
  38.9; r24 36.92).
- record: cell area 9,799.6 um2 (r24 9,317.5), standard-cell power, setup
  slack and the exception figures (13 exceptions and 618 excepted endpoints
  against 14 and 320; 68,138 timed endpoints against 55,215, since the
  shift mode now times the functional paths too) lie outside runs/signoff.csv.

Passed among the rest: electrical (no signal pin over the slew limit),
clocks, parasitics, power (121.87 mW in the window, 83.79 of it in the
macros; clock 7.52, sequential 11.95, combinational 18.60 mW), ir (worst
1.84%, 12.9 mV), drc, lvs, routing, gatesim, bench, coverage, mutants,
equiv, rtl. The four failures stand in signoff/pending with these reasons.

Our own checks on the block passed (``make signoff``'s own_checks, status
0): scan shift through 17 chains in 1,616 cycles, the four-state reset with
11 control outputs known in 221 samples on the RTL, the synthesized and the
final netlist, the floorplan targets with SLVT at 5.04% of 63,133 cells, and
the IR maps. ``make signoff`` ended with exit status 2 at 01:35 (sign-off
status 1, own checks 0, late change 2).

Late change
-----------

The late change's edit stopped in the port step::

    Port arrival: 6 early port registers of clock_balance_net_867 get a buffer
    Error: late_change.tcl, 339 invalid command name "NULL"

Line 339 calls the port step (``port_arrival::run`` in
``flow/eco_port_arrival.tcl``), whose branch for early port registers had
not run in any earlier late change: an odb query there gave no object. Not
diagnosed further in the session.

Picture
=======

The detailed-routed database before the repair stage (the picture script
run by hand on a copy of the route's ``6_final.odb``):

.. image:: pictures/r25_route.png
   :width: 100%

What was not run
================

The late change (from its edit on), its sign-off, window and own checks,
``make breakdown``, the final picture, the hand-off views from r25, and the
renewal of runs/signoff.csv. The constraint cause of the shift-mode miss,
the shift-mode reset crossings, the cell goal and the late edit's error
are open.

What we read from it
====================

- The global-route hold repair took 82 min and inserted 9 buffers where
  r24's flow inserted 574, and it left 19 endpoints at up to -56.0 ps after
  legalization; the tree stage inserted 586 more than in r24. The repair
  stage starts from worse hold (-60.7 ps) than r23 did.
- The repair stage's route met DRT-1231 twice on pins it had not touched,
  as r23 and the late change of r24 did. Each costs one attempt of about
  35 minutes.
