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

The run did not finish in the working session: the state at its end is given
below, and what was not run is listed at the end.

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
hold round          see     repair_design and the slew split: net17421 (434.8
                    below   ps on 4 pins, behind a wire buffer, as net17942
                            in r23) and four nets from 315.6 to 322.2 ps each
                            got a BUFx8 halfway to their far loads, 136.9 ps
                            or less after it on the placement estimate; then
                            setup +13.9 ps, hold +6.6 ps, 0 slew misses; 5
                            new or resized cells, 15 nets to route again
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

Picture
=======

The detailed-routed database before the repair stage (the picture script
run by hand on a copy of the route's ``6_final.odb``):

.. image:: pictures/r25_route.png
   :width: 100%

What we read from it
====================

- The global-route hold repair took 82 min and inserted 9 buffers where
  r24's flow inserted 574, and it left 19 endpoints at up to -56.0 ps after
  legalization; the tree stage inserted 586 more than in r24. The repair
  stage starts from worse hold (-60.7 ps) than r23 did.
- The repair stage's route met DRT-1231 twice on pins it had not touched,
  as r23 and the late change of r24 did. Each costs one attempt of about
  35 minutes.
