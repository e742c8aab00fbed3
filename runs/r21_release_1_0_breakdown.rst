=====================================================================
r21: release 1.0's flow rebuilt, its cells and power by cause
=====================================================================

r21 is release 1.0's flow (commit b6236ec, whose flow is that of the release
commit 4e6f241) built again in the working checkout, from synthesis to the
block's GDS, to count its cells and standard-cell power by cause before any
recovery change. ``make gds`` ran on 27 December from 12:59 to 17:39 UTC at
eight threads and eleven for the detailed router, beside the screens of r22.
``signoff run signoff/rgr.toml`` followed from 17:39 to 17:57 at the limits of
release 1.1, which count power and IR drop in the virus test's full-load
window. ``make breakdown``'s script then read the stage databases with
sign-off's parasitics and power. The late change was not run.

Stages
======

==================  ======  =================================================
Stage               Ended   Notes
==================  ======  =================================================
synthesis           13:01   49,770 cells, as in release 1.0
placement           13:10
tree stage          13:23   7,078 hold buffers (BUFx2)
global route        14:28   65 min, 46.5 of them in the repair script; 2,693
                            more hold buffers (BUFx2)
detailed route      15:46   78 min, 35.9 GB peak
repair stage        16:47   setup +12.1 ps, hold -4.7 ps on 23 endpoints
hold round          17:33   72 new or resized cells, hold +5.0 ps
swaps, GDS          17:39   no swap: setup +12.1 ps, hold +5.2 ps
sign-off            17:57   every check passed but goals and record
==================  ======  =================================================

Every flow figure above is r17's, so r21 rebuilt release 1.0's block (the
databases were not compared byte for byte, since r17's build is gone).

Sign-off
========

Sign-off passed 27 checks. ``goals`` stood open on its two pending rows::

    placed_cells            68086 (at most 63000)
    standard_cell_power_mw  40.958 (at most 38.9)

and the three goals on the virus load passed (99.7% and 99.8% of cycles
with a beat on the request and response links, 43.6% bank busy). ``record``
failed on two items, because the window moved the power::

    listed    1 figures are not in runs/signoff.csv (--record writes them): standard_cell_power_mw
    power_mw  124.69, recorded as 119.96 (within 2.4)

``signoff run signoff/rgr.toml --only power,ir,goals --record`` renewed
runs/signoff.csv from r21.

=============================  ===========================  ============================
Figure                         Whole virus run (r17)        Full-load window (r21)
=============================  ===========================  ============================
power                          120.0 mW                     124.69 mW
in the macros                  n/r                          83.73 mW
in the standard cells          n/r                          40.96 mW (clock 7.25,
                                                            sequential 11.95,
                                                            combinational 21.76)
static drop, VDD               1.82%                        1.85% (13.0 mV)
static drop, VSS               1.84%                        1.87% (13.1 mV)
=============================  ===========================  ============================

The window leaves out the fill and drain of the virus test, where the links
are not yet or no longer full, so the mean current and its drop rise.

Cells and power by cause
========================

==============================  ======  =====  ======  =====  ======  ====  ==========
Cause                           Synth.  Place  Tree    GRT    Repair  Hold  Power (mW)
==============================  ======  =====  ======  =====  ======  ====  ==========
synthesized logic, clock gates  33,359  0      0       0      0       0     6.752
flops                           12,805  0      0       0      0       0     11.949
placement buffers               0       2,808  0       0      0       0     3.605
slew and wire repair            0       3,875  0       469    1       0     7.889
hold buffers                    0       0      7,078   2,693  646     72    3.031
clock tree buffers              0       0      1,491   0      0       0     4.860
clock balance buffers           0       0      838     0      0       0     0.770
other clock buffers             0       0      837     8      6       0     1.555
ports, ties, setup repair       0       1,053  41      3      3       0     0.548
placed cells                    46,164  7,736  10,285  3,173  656     72    40.958
==============================  ======  =====  ======  =====  ======  ====  ==========

Other clock buffers are the tree's dummy loads (577), its wire repair (178),
clock-pin slew buffers (76), the SRAM clock taps (14) and the port step's
six. The hold buffers of the tree stage and of global route are BUFx2, and
those of the repair stage and the hold round are HB4xp67: those two steps
load the database themselves and ran without the flow's dont-use list. 24 of
the tree stage's 862 balance buffers went in the repair stage's port step.

A hold buffer costs 0.29 uW in the window and a buffer of the slew and wire
repair 1.82 uW, so the wire-length buffers are the largest class of power
that the flow adds.

Hold buffers by the pin they serve, past hold and plain buffers:

=================  =====  =====  ======  =====  ======
End                Tree   GRT    Repair  Hold   Total
=================  =====  =====  ======  =====  ======
scan input         1,486  344    86      4      1,920
functional D       642    182    6       0      830
SRAM input         620    48     1       0      669
gate input         2,616  1,304  504     65     4,489
several kinds      1,714  815    49      3      2,581
=================  =====  =====  ======  =====  ======

5,863 of the 10,489 serve pins in the front region. 4,524 have three or more
hold buffers behind them on the way to their end.

Clock
=====

clk at the 12,659 flop clock pins, on sign-off's extraction:

======  ========  ========  ========  ========
Corner  Min (ps)  Max (ps)  Mean      Skew
======  ========  ========  ========  ========
SS      448.0     615.1     505.7     167.1
TT      340.5     457.8     381.9     117.3
FF      272.8     373.8     312.7     101.0
======  ========  ========  ========  ========

Sign-off's port skew was 47.8 ps at SS, 34.5 at TT and 28.0 at FF, and the
clock-pin slew 52.1 ps at TT.

Run time
========

The repair stage's detailed route took 48 min 36 s for 1,383 changed nets,
after 4 min 17 s of pin access: 15 min 15 s in the router's 0th pass and
16 min 13 s in its 1st (11 threads, 37.3 GB peak), each over every region of
the die, and 17 min in the passes after them. The hold round's route of 144
nets took 39 min 57 s, 16 min 4 s and 13 min 30 s of it in the first two
passes. The router has no ECO mode, and this was not changed. Global route
took 65 min, 46.5 of them in the repair script, whose hold repair on the
global-route estimate dominates it; in r22's s6 the same script took 9.5 min
with 542 hold endpoints to repair in place of 1,871.

Pictures
========

The routed layout of r21's final database, and our own IR maps of its
sign-off run in the window (``make ir_maps``: worst drop 12.95 mV on VDD at
the third put-buffer file and 13.09 mV on VSS at the first).

.. image:: pictures/r21_final.png
   :width: 100%

.. image:: pictures/r21_ir_vdd.png
   :width: 49%

.. image:: pictures/r21_ir_vss.png
   :width: 49%

Not run: the late change, its sign-off and the hand-off views, and the
byte-for-byte comparison with r17. After the recovery flow was committed, a
``make final_picture`` in r21's build folder started to rebuild it from
placement with the changed flow, and was stopped in its placement. r21's
placement database is lost with it, and its later stage databases, its
final database and its sign-off run are kept. The pictures were then drawn
from the final database by the picture script alone.
