=============================================================
r14: repair stage with a full route, and the router's patches
=============================================================

r14 is the repair stage on r12's routed database (``make eco``) at commit
6150306 with the setup margin of c653fd2, then the finishing step with the
new threshold-voltage swap step (08591da), then
``signoff run signoff/rgr.toml -j 8 --record``. r12's synthesis, floorplan,
placement, tree, global route and detailed route are kept at the same keys.
Eight threads throughout. The stage ran from 02:36 to 04:43 (UTC,
26 December), finishing from 04:43 to 04:50, sign-off from 04:50 to 05:05.

Changes against r13
===================

- After its repair the stage removed the wires of every signal net (68,551)
  and routed the whole design again from one global route with the flow's
  layers, as a scratch session had done on r13's repaired database.
- Setup and hold margins of 10 ps in the repair, since r13's route had
  moved both by up to 10 ps against the repair's own timing.
- A threshold-voltage swap step ahead of finishing (``flow/vt_swap.tcl``):
  LVT and SLVT twins have the same footprint, so a swap moves no wire.

Repair stage
============

======================================  =========================================
Step                                    Result (the stage's own timing)
======================================  =========================================
Before, sign-off's SS and FF SPEF       setup -27.0 ps, hold -17.7 ps on 29
                                        endpoints
Port step, three passes                 891 port registers from -60.4..+84.3 to
                                        -33.9..+44.7 ps, as in r13
Repair at 10 ps margins                 680 new or resized cells, 1,383 nets with
                                        changed pins
Detailed route of the whole design      32,912, 6,948, 5,359, 360, 67, 49, 23,
                                        19, 18, 18, 15, 5, 5, 0 violations
                                        (02:49 to about 04:40), no DRT-1231
After route, own extraction             setup -56.5 ps on 8 endpoints, hold
                                        -44.6 ps on 169, 60 slew and 3
                                        capacitance misses
Threshold-voltage swaps                 12 to SLVT for setup, 24 to LVT for
                                        hold: setup +1.6 ps, hold -44.6 ps on
                                        160 endpoints
======================================  =========================================

The router reached 0 markers, but the new route undid the repair: every net
got new wires, the clock nets among them, and the timing moved by up to
50 ps against the parasitics that the repair had used.

Sign-off
========

SIGNOFF FAIL with 22 checks passed; failed ``routing``, ``drc``, ``lvs``,
``clocks`` and ``electrical``; ``slack`` open on the pending hold row
(whose figure no longer matches).

===========================  ========================  ========================
Class                        r13                       r14
===========================  ========================  ========================
Setup, func SS               -3.6 ps, 1 endpoint       +1.6 ps
Hold, func FF                -4.8 ps, 5 endpoints      -44.6 ps, 159 endpoints
Hold, func SS                +6.3 ps                   -27.7 ps, 3 endpoints
Signal slew at SS            none over (312.9 ps)      60 pins, 831.9 ps
Capacitance                  none over                 3 pins
Clock-pin slew at TT         52.0 ps                   140.6 ps, 15 pins
Port skew at SS (55.6 ps)    47.3 ps                   49.2 ps
IR drop (worst rail)         1.84%                     1.84% at 120.1 mW
Cells, area                  67,842, 10,042 um2        68,014, 10,060 um2
DRC                          21,640 violations         21,512: 19,277
                                                       V1.M2.EN.2, 2,219
                                                       corner spacings, 16
                                                       others
Routing rules                37,666 markers            37,421: 27,413 minimum
                                                       area on M2 to M5,
                                                       9,993 corner spacing,
                                                       15 others
LVS (GDS against database)   10 wires missing          8 wires missing
===========================  ========================  ========================

Cause of the layout failures
============================

r14's layout fails sign-off's deck with the same V1 enclosures by M2 as
r13's (19,277 against 19,353), although its router started from guides
alone and ended at 0 markers. So the incremental route was not the cause of
r13's failures. Written out as DEF and counted:

============================================  ==============
Database                                      RECT patches
============================================  ==============
r12, route stage (passed sign-off's deck)     115,852
r12 finished (``6_final.odb``)                115,852
r13 repaired and finished                     0
r14 repaired and finished                     0
scratch route of r13, the flow's own step     115,698
r12 finished, after ``extract_parasitics``    0
============================================  ==============

``extract_parasitics`` rewrites every wire of its session's database and
drops the router's patches, and the repair stage wrote its database after
its own extraction. The patches are the small rectangles with which the
router meets the enclosure and minimum-area rules at vias; without them
sign-off's deck finds the V1 enclosures, its routing check the minimum-area
and corner-spacing markers, and its GDS comparison the missing M2 shapes.

The repair stage now writes its database before the extraction (f0ac4b1),
and the swap step chooses its swaps on an extraction and makes them in a
second session on the database as routed (``flow/vt_apply.tcl``). Applied
to r12's finished database, that second session kept all 115,852 patches.

Since the full route moved timing by 50 ps and the layout failures had
another cause, the stage goes back to routing only the nets whose pins
changed (65a828a), with the nets of the two earlier DRT-1231 stops ripped
up first. That is r15.

.. image:: pictures/r14_final.png
   :width: 100%

.. image:: pictures/r14_clock.png
   :width: 100%

Not run
=======

- Our own checks and the IR maps on r14's final database; the congestion
  picture.
- The late change on r14, which was chained after this sign-off and
  stopped before it started, once the cause above was found.
