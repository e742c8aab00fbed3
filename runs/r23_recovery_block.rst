=====================================================================
r23: the recovery flow's block to GDS and its sign-off
=====================================================================

r23 is the first full run of the recovery flow (the flow of r22's screen
s6), from s6's global route to the block's GDS and its sign-off, in the
working checkout on 27 December at eight threads and fourteen for the
detailed router. It took three starts of the repair stage. Each start
below ran ``make gds`` on the committed flow of its time.

Starts
======

========  =============  ==================================================
Start     Time (UTC)     What happened
========  =============  ==================================================
1         18:35 - 20:20  detailed route 70 min (36.0 GB peak), 0 markers.
                         The repair stage's port step left a port register
                         of the put buffer at +75.1 ps of the mean clock
                         arrival at SS (limit 55.6): no delay buffer on its
                         clock path to bypass. Stopped in the repair
                         stage's route.
2         20:24 - 22:02  with the port step's move to another leaf (commit
                         4665f58): port registers from -19.3 to +40.6 ps.
                         The route stopped twice on DRT-1231 (two scan
                         enable pins) and was started again in the same
                         session each time, as the flow then did; the third
                         attempt ended with 1,449 markers that its last 25
                         passes did not change. Stopped in the hold round.
3         22:03 -        with DRT-1231 handled in a new session, any marker
                         failing the stage, and both pins ripped up first
                         (commit e4e8fb6). See below.
========  =============  ==================================================

Start 3 (``make gds`` from 22:03; sign-off 23:41 to 23:59):

==================  ======  =================================================
Stage               Ended   Notes
==================  ======  =================================================
repair stage        22:58   port registers -19.3 to +40.6 ps at SS; 141 new or
                            resized cells, 294 nets routed again, 0 markers;
                            own extraction: setup -3.9 ps, hold +0.8 ps, 11
                            slew misses
hold round          23:34   4 new or resized cells, 8 nets; hold +7.2 ps, 3
                            slew misses left; route 34 min, 0 markers
swaps, GDS          23:41   one SLVT swap: setup +1.6 ps, hold +6.5 ps
==================  ======  =================================================

Sign-off
========

``signoff run signoff/rgr.toml -j 8`` ended in SIGNOFF FAIL with 26 checks
passed and three failed:

- electrical: three signal pins over the 320 ps slew limit at every corner
  and in both modes, all on one net: the B inputs of three NAND2x1
  (_51692_, _51409_, _50191_, from x 267.6 to 310.9 um) behind the wire
  buffer wire17943 (BUFx24), at 379.5, 379.3 and 329.5 ps at SS. The repair
  stage and the hold round had left them on their own extraction. Open.
- goals: both goals of the release passed, so the two pending rows of the
  block had nothing left under them; they are removed from signoff/pending.
  The virus-load goals passed (99.7%, 99.8%, 43.6%).
- record: cell area, power, standard-cell power and wire length moved from
  r21's recorded figures. runs/signoff.csv is left as r21 wrote it until the
  block is signed off.

============================  ==============  ==============
Figure                        r21 (1.0 flow)  r23
============================  ==============  ==============
placed cells                  68,086          58,560
power in the window           124.69 mW       120.65 mW
in the macros                 83.73 mW        83.73 mW
in the standard cells         40.96 mW        36.92 mW
clock, sequential, comb.      7.25, 11.95,    6.75, 11.95,
                              21.76           18.22
cell area                     10,067 um2      9,317 um2
wire length                   732,280 um      699,667 um
setup at SS                   +12.1 ps        +1.6 ps
hold at FF                    +5.2 ps         +6.5 ps
port skew SS, TT, FF          47.8, 34.5,     40.6, 39.5,
                              28.0            38.6
clock-pin slew at TT          52.1 ps         48.0 ps
static drop VDD, VSS          1.85%, 1.87%    1.83%, 1.79%
============================  ==============  ==============

Cells and power by cause
========================

``make breakdown`` on the final database, with sign-off's parasitics and
power (placed cells by the stage that inserted them):

==============================  ======  =====  =====  =====  ======  ====  ==========
Cause                           Synth.  Place  Tree   GRT    Repair  Hold  Power (mW)
==============================  ======  =====  =====  =====  ======  ====  ==========
synthesized logic, clock gates  33,359  0      0      0      0       0     7.343
flops                           12,805  0      0      0      0       0     11.952
placement buffers               0       2,809  0      0      0       0     4.620
slew and wire repair            0       1,243  0      948    1       1     4.915
hold buffers                    0       0      3,101  574    114     3     0.818
clock tree buffers              0       0      1,492  0      0       0     5.020
clock balance buffers           0       0      204    0      0       0     0.295
other clock buffers             0       0      784    11     2       0     1.373
ports, ties, setup repair       0       1,053  47     9      0       0     0.582
placed cells                    46,164  5,105  5,628  1,542  117     4     36.920
==============================  ======  =====  =====  =====  ======  ====  ==========

Other clock buffers are the tree's dummy loads (577), its wire repair (178),
clock-pin slew buffers (26), the SRAM clock taps (14) and the port step's two.
Against r21: 6,697 fewer hold buffers (3,792 against 10,489; 3,766 of them
HB4xp67, 2.21 mW less), 2,152 fewer slew and wire-repair buffers (2.97 mW
less), 634 fewer balance buffers (0.48 mW less). The placement buffers drew
1.02 mW more than r21's 3.605 mW in about the same count, and the
synthesized logic 0.59 mW more, probably because the drivers of the nets
that lost their wire buffers now drive the whole wire (not measured net by
net).

Hold buffers by the pin they serve: 830 scan inputs, 254 functional D, 113
SRAM inputs, 2,162 gate inputs, 433 several kinds. 2,045 serve pins in the
front region. 89 have three or more hold buffers behind them, against 4,524
in r21.

Clock
=====

clk at the 12,659 flop clock pins, on sign-off's extraction:

======  ========  ========  ========  ========  ==================
Corner  Min (ps)  Max (ps)  Mean      Skew      r21 mean, skew
======  ========  ========  ========  ========  ==================
SS      415.6     604.5     485.8     188.9     505.7, 167.1
TT      317.5     460.2     365.8     142.8     381.9, 117.3
FF      261.5     380.4     298.3     118.9     312.7, 101.0
======  ========  ========  ========  ========  ==================

The lower balance floor took the mean down by 20 ps at SS and raised the
skew at FF by 18 ps: the early leaves now stay early. The hold buffers fell
all the same, since most of them serve paths inside one leaf or between
leaves of equal arrival (Power and area recovery in the specification).

Run time
========

The detailed route took 70 min at 14 threads. The repair stage took 55 min
in all (294 nets routed again) and the hold round 36 min (8 nets): the
router's incremental mode keeps the routed nets but builds and checks every
region of the die in each of its first passes, however few nets changed.

Picture
=======

The routed layout of r23's final database (the picture script run by hand
in the build folder):

.. image:: pictures/r23_final.png
   :width: 100%

Not run: the late change on r23 (started by ``make signoff`` and stopped in
its edit, since the block fails electrical), our own checks, the hand-off
views, the byte-for-byte comparison of any database, and the IR maps.
