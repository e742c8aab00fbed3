=====================================================================
r24: the hold round's slew split on r23, and the late change on it
=====================================================================

r24 reruns r23's block from its hold round with the slew split of commit
4ea6aab (``flow/eco_slew_split.tcl``, Finishing in the specification), and
then runs the late change on the result. It is one ``make signoff`` in the
working checkout on 28 December, started at 00:56 UTC at the default
threads (eight, fourteen for the detailed router, four for the late
change's other steps). The stages up to the repair stage were r23's,
reused by their content keys.

Block
=====

==================  ======  =================================================
Stage               Ended   Notes
==================  ======  =================================================
hold round          01:41   own extraction before: setup -3.9 ps, hold +0.8
                            ps, 11 slew misses. repair_design inserted one
                            buffer on two nets; the split gave net17942
                            (380.1 ps on 3 pins) a BUFx8 at (251.7, 48.3) um
                            for its 4 loads, 59.0 ps on the placement
                            estimate. Hold repair 3 buffers. 5 new or resized
                            cells, 11 nets routed again; route 39 min (37.5
                            GB peak), 0 markers
swaps, GDS          01:49   one SLVT swap (wire12546): setup +1.6 ps, hold
                            +6.5 ps on the step's own extraction
sign-off            02:06   ``signoff run signoff/rgr.toml -j 8``
==================  ======  =================================================

Sign-off
--------

``signoff run signoff/rgr.toml -j 8`` ended in SIGNOFF FAIL with 28 checks
passed and one failed, record: cell area, power, standard-cell power and
wire length lay more than 2% from runs/signoff.csv, which still held r21's
figures (release 1.0's flow). electrical passed: the worst signal pin is
place6993/A at 314.7 ps at SS (limit 320), and net17942's loads are no
longer among the worst. Not applicable: frozen, antenna, rebuilt, levels,
faults.

runs/signoff.csv was then renewed for the block from r24 with
``signoff run signoff/rgr.toml -j 4 --only placement,routing,power,goals,record --record``
(cell area, power, standard-cell power, wire length; its goals check
errored, since a run without the bench measures no bench figure) and
``--only slack,record --record`` (setup and hold slack). The full sign-off
run of the block after the renewal ended in SIGNOFF PASS (see "Not
finished" below for its two starts).

Our own checks on the block passed (``make signoff``'s own_checks): scan
shift through 17 chains in 1,616 cycles, the four-state reset with 11
control outputs known in 221 samples on the RTL, the synthesized and the
final netlist, the floorplan targets with SLVT at 6.30% of 58,561 cells,
and the IR maps.

============================  ==============  ==============  ==============
Figure                        r21 (1.0 flow)  r23             r24
============================  ==============  ==============  ==============
placed cells                  68,086          58,560          58,561
power in the window           124.69 mW       120.65 mW       120.64 mW
in the macros                 83.73 mW        83.73 mW        83.73 mW
in the standard cells         40.96 mW        36.92 mW        36.92 mW
clock, sequential, comb.      7.25, 11.95,    6.75, 11.95,    6.75, 11.95,
                              21.76           18.22           18.21
cell area                     10,067 um2      9,317 um2       9,318 um2
wire length                   732,280 um      699,667 um      699,576 um
setup at SS                   +12.1 ps        +1.6 ps         +1.6 ps
hold at FF, TT, SS            +5.2 ps         +6.5 ps         +6.5, +13.5,
                                                              +14.7 ps
worst signal slew at SS       n/r             379.5 ps        314.7 ps
port skew SS, TT, FF          47.8, 34.5,     40.6, 39.5,     40.5, 39.4,
                              28.0            38.6            38.6
clock-pin slew at TT          52.1 ps         48.0 ps         48.0 ps
static drop VDD, VSS          1.85%, 1.87%    1.83%, 1.79%    1.83%, 1.79%
virus-load goals              n/r             99.7, 99.8,     99.7, 99.8,
                                              43.6            43.6
============================  ==============  ==============  ==============

Both goals of the release pass for the block: 58,561 placed cells (at most
63,000) and 36.92 mW of standard-cell power (at most 38.9). The worst hold
path at FF runs from trunk lane register 83 to a write-data register of
bank pair 0; the worst setup path at SS from the response queue's read
pointer to ``u_rsp.rsp_data[65]``.

Cells and power by cause
------------------------

``make breakdown`` on the final database, with sign-off's parasitics and
power (placed cells by the stage that inserted them):

==============================  ======  =====  =====  =====  ======  ====  ==========
Cause                           Synth.  Place  Tree   GRT    Repair  Hold  Power (mW)
==============================  ======  =====  =====  =====  ======  ====  ==========
synthesized logic, clock gates  33,359  0      0      0      0       0     7.341
flops                           12,805  0      0      0      0       0     11.952
placement buffers               0       2,809  0      0      0       0     4.619
slew and wire repair            0       1,243  0      948    1       2     4.913
hold buffers                    0       0      3,101  574    114     3     0.818
clock tree buffers              0       0      1,492  0      0       0     5.020
clock balance buffers           0       0      204    0      0       0     0.295
other clock buffers             0       0      784    11     2       0     1.373
ports, ties, setup repair       0       1,053  47     9      0       0     0.582
placed cells                    46,164  5,105  5,628  1,542  117     5     36.916
==============================  ======  =====  =====  =====  ======  ====  ==========

The hold round's two slew and wire-repair buffers are repair_design's
BUFx16f and the split's BUFx8. Everything else equals r23: hold buffers
3,792 (830 to scan inputs, 254 to functional D, 113 to SRAM inputs, 2,162
to gate inputs, 433 to several kinds), 89 with three or more in series.

clk at the 12,659 flop clock pins, on sign-off's extraction (ps):

======  ========  ========  ========  ========
Corner  Min       Max       Mean      Skew
======  ========  ========  ========  ========
SS      415.6     604.6     485.8     189.0
TT      317.4     460.3     365.8     142.8
FF      261.5     380.5     298.3     118.9
======  ========  ========  ========  ========

Picture
-------

The routed layout of r24's block (the picture script run by hand in the
build folder):

.. image:: pictures/r24_final.png
   :width: 100%

Late change
===========

``make signoff`` ran the late change on r24's block beside our own checks.

==================  ===========  ==============================================
Step                Time (UTC)   Notes
==================  ===========  ==============================================
edit                02:06-02:10  window channel0 and trunk0 (bank pair 0);
                                 2 leaf clock buffers split, 14 moved, 12
                                 resized; repair 12 cells, setup +10.4 ps,
                                 hold +10.3 ps on the placement estimate;
                                 straps added; 2,064 nets to route again
route, attempt 1    02:10-02:47  stopped on DRT-1231 at
                                 ``u_bank_array.trunk_enable[2]$_SDFF_PP0_/D``,
                                 which the edit had not touched; the pin went
                                 to the pins file and the stage ran again
route, attempt 2    02:47-03:41  the pin's net ripped up first; 50.6 min at 14
                                 threads (35.3 GB peak), 0 markers
clock-pin slew      03:41-03:43  no register clock pin over 60 ps at SS
hold round 1        03:43-03:46  stopped on ODB-0440: the slew split reused
                                 the name slew_split_net_0, which the block's
                                 round had made. Fixed in commit 86e765b
                                 (next free index), and ``make late`` started
                                 again at 03:55 from this step
hold round 1        03:55-04:52  own extraction before: setup +12.2 ps, hold
                                 -3.4 ps on 5 endpoints, 14 slew misses.
                                 repair_design took 8 nets; the split gave
                                 four nets a buffer (349.5, 336.1, 316.9 and
                                 316.1 ps before, 36 to 92 ps after on the
                                 placement estimate); hold +5.0 ps. 73 new or
                                 resized cells, 150 nets routed again; route
                                 39.4 min (38.4 GB peak), 0 markers
hold round 2        04:52-05:27  own extraction: hold +5.2 ps, 0 slew misses;
                                 no cell and no net changed, and its route of
                                 the whole die still ran (0th pass 143
                                 markers, about 20 min), 0 markers. The round then
                                 stopped with a Tcl error after its route:
                                 commit 5f5ec27, which skips the route of a
                                 round that changes nothing, had changed
                                 ``flow/eco_hold.tcl`` while this session ran
                                 it, and the session reads its script as it
                                 goes. The round's result is lost
==================  ===========  ==============================================

Not finished
============

The block's full sign-off run after the renewal, started at 04:40 at three
threads beside the late change's first hold round, was ended by the
kernel's out-of-memory killer about 90 s later (the sign-off process at 5.6
GB beside the route's 38 GB), after 7 of its checks had passed. Its log
shows no verdict. It was
started again at 05:28 at eight threads with nothing beside it but a CI
run of a clean clone (``signoff run signoff/rgr.toml -j 8``, its own
``--out``). It ended at 05:48 in **SIGNOFF PASS** with 29 checks passed, the
record (25 of 25 items, against the renewed rows) and both goals among
them; not applicable: frozen, antenna, rebuilt, levels, faults.

Not run on r24: the late change's second hold round (lost, above), its
finishing step, GDS and sign-off, its window check and own checks,
``make late_breakdown``, the hand-off views. The two goals' pending rows of
the late change stay. Since commit 5f5ec27 changes the hold round script,
the next ``make late`` in this build folder runs the late change's hold
rounds again from the clock-pin slew step's database (about 45 min, the
second round now without a route).
