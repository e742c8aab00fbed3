=====================================================
r13: repair stage with the port-register step on r12
=====================================================

r13 is the repair stage on the routed database (``make eco``), run to its
end on r12's routed database, then finished and signed off. r12's
synthesis, floorplan, placement, tree, global route and detailed route are
kept at the same keys. The flow is that of commit 130d4f1 (the port-register
step and the shared retry after DRT-1231), at eight threads. The stage ran
from 21:19 to 23:47 (UTC, 25 December), the finishing and GDS from 23:54 to
23:59, and ``signoff run signoff/rgr.toml -j 8 --record`` from 00:07 to about
00:25.

Cause
=====

r12's sign-off failed port skew: 36 of 889 port registers more than 55.6 ps
from the mean clock arrival at SS. Read on the routed database with
sign-off's SS extraction, the late ones sat behind delay buffers:

- the engine rows of the issue stage (+84.3 ps) behind ``delaybuf_21_clk``
  and ``delaybuf_22_clk``, two delay buffers that the tree builder put ahead
  of the issue stage's clock gate;
- the ring's get and error counters (+63.0 ps) behind ``delaybuf_29_clk``;
- the ingress data registers (a cluster of 388 from +45 to +57 ps) behind 24
  buffers of our own leaf balance (``clock_balance_162`` to ``185``), which
  the placement estimate at the tree had asked for;
- on the early side, the first put buffer's mismatch flag (-60.4 ps) and 42
  response and bank registers from -40 to -45 ps.

The arrivals here are those that sign-off reads (the mean of the early and
late arrival, ``::clock_arrival::at_vertex``); the step read engine_row1[6]
at 598.08 ps, as sign-off had.

Changes
=======

- ``flow/eco_port_arrival.tcl``, run by the repair stage before it repairs
  setup and hold. A late port register's branch, the pin on the output of
  the lowest delay buffer of its clock path (``delaybuf_*``,
  ``clock_balance_*``, ``port_balance_*``), moves to that buffer's input net;
  a buffer left without a load is removed. A move may not take any port
  register of the branch more than 40 ps early. Early port registers of one
  net share a new buffer (BUFx4) on their clock pins; an SRAM keeps its tap.
  The port registers are those on paths from the inputs other than the
  clocks and ``scan_en`` and to the outputs (891, against sign-off's 889).
  The flow's constraints leave ``scan_en`` free, and a first try that counted
  its paths took every register as a port register (12,673): it was stopped
  in its first pass, before any route, and ``scan_en`` is now left out.
- The retry after DRT-1231 moved to ``flow/route_retry.tcl``.

Repair stage
============

=====================================  ==========================================
Step                                   Result (the stage's own timing)
=====================================  ==========================================
Before, sign-off's SS and FF SPEF      setup -27.0 ps, hold -17.7 ps on 29
                                       endpoints, 2 slew misses
Port step, pass 1                      891 port registers from -60.4 to +84.3 ps;
                                       383 flop pins of 25 leaf-balance buffers
                                       and the branches of 2 builder delay
                                       buffers moved, 5 new buffers
Pass 2                                 -42.8 to +54.7 ps; 2 more builder delay
                                       buffers bypassed, 1 new buffer
Pass 3                                 -33.7 to +44.9 ps, nothing left to move
After reading the SPEF again           -33.9 to +44.7 ps; hold -41.7 ps on 490
                                       endpoints (TNS -4,397 ps), setup -27.0 ps
Repair                                 1 slew buffer; setup: 3 buffers, 6 Vt
                                       swaps, 1 pin swap; hold: 610 endpoints at
                                       the 5 ps margin, 472 hold buffers
Nets routed again                      1,007
After route, own extraction            setup -3.6 ps, hold -4.8 ps on 5
                                       endpoints, no slew miss
=====================================  ==========================================

Moving the ingress data 38 ps earlier cost hold on their launch paths into
the get queues, which is where the 472 hold buffers went.

Detailed route
==============

The router kept the routed wires and routed the changed nets from the
guides of one full global route, but its first three passes rip up and
route again across the whole die (17 to 19 minutes each), and it stopped
twice at the third pass on a pin without access point, each time on the
scan input of a flop that the stage had not touched:

::

    [ERROR DRT-1231] Pin u_scoreboard.g_entry\[0\].valid$_SDFFE_PP0P_/SI does not have access point
    Route: 1 nets without pin access ripped up, routing again
    [ERROR DRT-1231] Pin u_putbuf.drain_beat\[115\]$_DFF_P_/SI does not have access point
    Route: 1 nets without pin access ripped up, routing again

The first pin is the one that stopped r12's first repair at the same pass.
The third try passed its third pass and ended after pass 64:

====================  =====================================================
Try                   Violations after each pass
====================  =====================================================
1                     2,357, 606, then DRT-1231
2                     2,963, 1,211, then DRT-1231
3                     3,536, 1,776, 1,742, 1,192, then 1,171 for 57 passes
====================  =====================================================

Of the 1,171 markers, 975 are metal spacing on M1 and M2 between the gated
trees' root nets, which carry the tree's non-default rule, and the supply
rails or their neighbours; the rest are 70 shorts, 39 end-of-line and 24
cut-spacing markers on M2 to M5. Passes 8 to 64 each took no CPU time, so
the router did not work on them. The stage does not check the router's markers
and wrote the database.

Sign-off
========

``signoff run signoff/rgr.toml -j 8 --record``: SIGNOFF FAIL with 23 checks
passed, failed ``routing``, ``drc``, ``lvs``, ``slack`` and ``electrical``
(the last only because the pending row of signal slew no longer matches a
failure, and it is removed). runs/signoff.csv now holds this run's figures.

===========================  ========================  ========================
Class                        r12 (no repair stage)     r13
===========================  ========================  ========================
Setup, func SS               -27.0 ps, 7 endpoints     -3.6 ps, 1 endpoint
Hold, func FF                -11.3 ps, 21 endpoints    -4.8 ps, 5 endpoints
Hold, func SS                -17.7 ps, 11 endpoints    +6.3 ps
Signal slew at SS            2 pins, 331.5 ps          none over (312.9 ps)
Clock-pin slew at TT         52.4 ps                   52.0 ps
Port skew at SS (55.6 ps)    84.2 ps, 36 of 889 over   47.3 ps, none over
Port skew at TT / FF         54.6 / 37.2 ps            34.1 / 27.7 ps
Mean clock arrival, SS       513.9 ps                  506.1 ps
IR drop VDD / VSS            1.82% / 1.84%             1.82% / 1.84%
Virus power                  119.8 mW                  119.9 mW
Cells, area                  67,385, 9,996 um2         67,842, 10,042 um2
Utilization after routing    61.3%                     61.4%
DRC                          pass                      21,640 violations
Routing rules                pass                      37,666 markers
LVS (GDS against database)   pass                      10 wires missing
===========================  ========================  ========================

The one setup miss is the response buffer's read path again
(``u_rsp.read_pointer[0]`` to ``u_rsp.rsp_data[81]``, -3.6 ps). Of the five
hold misses at FF, two are scan links into the trunk lanes (-4.8 ps into
``u_bank_array.trunk_lane1[100]``'s scan input from
``u_getq.g_source[1].entry1[17]``, -2.5 ps into ``trunk_lane1[35]``), two
are the ingress data into the put buffer's write data (-0.7 and -0.3 ps),
the ones whose clock the port step moved, and one is a get-queue entry
(-0.1 ps). The repair had left hold at +5.0 ps on its own timing, with the
changed nets on the placement estimate; after the route its own extraction
read -4.8 ps, as sign-off did, so the route moved these paths by up to
10 ps.

Timing, clocks, electrical and IR are within 5 ps of closure, and port skew
is closed. The layout is not: sign-off's deck finds 19,353 V1 enclosures by
M2, 1,917 and 351 corner spacings on M3 and M2, 17 V1 spacings and 2 M2
spacings, its routing check 37,666 markers, and 10 wires of the database on
M2 are missing from the GDS. r12's own detailed route of the same database
had none of these, so they come from the repair stage's route.

.. image:: pictures/r13_final.png
   :width: 100%

.. image:: pictures/r13_clock.png
   :width: 100%

.. image:: pictures/r13_congestion.png
   :width: 100%

.. image:: pictures/r13_ir_vdd.png
   :width: 49%

.. image:: pictures/r13_ir_vss.png
   :width: 49%

The congestion picture is of a global route of the database that the
picture target runs itself, not of the stage's own global route.

Our own checks
==============

``make scan_shift xcheck floorplan_final ir_maps`` on the final database:
every part passed. The scan shift passes through all 17 chains (1,616
cycles); the four-state reset simulation passes on the RTL, the synthesized
and the final netlist (11 control outputs known in 221 samples); the
floorplan targets hold (53.04% at the floorplan) and SLVT is 6.25% of
67,842 cells; the IR maps read VDD 12.77 mV (1.82%) at the third put-buffer
file (60.7, 16.08) um and VSS 12.89 mV (1.84%) at the first (36.34, 16.08)
um.

Route from the guides, a scratch session
========================================

To see whether the repaired database routes clean when the router starts
from guides alone, as the flow's route stage does, a scratch session read
r13's repaired database, removed the filler cells and the wires of all
69,035 signal nets, ran one global route with the flow's layers
(``flow/routing_layers.tcl``) and then the flow's own detailed-route step
(the platform's ``detail_route.tcl``) at eight threads, from 00:40 to 02:13.
Its passes read 33,272, 6,601, 5,475, 293, 22, 5, 5 and 0 violations, in
88 minutes, with a peak of 33.7 GB: the same course as r12's own route
(32,406, 6,235, 5,206, 254, then single figures to 0, 84 minutes). That
database was not extracted, finished or signed off, so neither its timing
nor sign-off's deck has read it.

The repair stage now does the same (flow/eco.tcl, after this record):
every signal wire goes after the repair, and the stage routes from one
global route. Its hold margin is 10 ps, since the 5 ps margin left five
misses of up to 4.8 ps after the route. That version has not run yet.

Not run
=======

- The hand-off views of r13: ``make handoff`` was not run on it, since its
  layout fails DRC. The views of r12 without the repair stage are the last
  ones built.
- ``make signoff`` as one command from a clean clone.
- The late change to its route and sign-off (below).

Noticed and left
================

- The repair stage's route is the open item. Its detailed route on a routed
  database sweeps the whole die in its first three passes, stops on pins
  without access that it did not touch, and here left markers that it did
  not work on and layout that sign-off's deck rejects. Routed from guides
  alone, the same database reached 0 markers in the scratch session above.
- The port-register step moves a whole leaf of 16 flops when one of them is
  late, and the ingress data cluster (+45 to +57 ps) moved 38 ps as a
  whole, which cost 472 hold buffers. A step that moves only the flops
  beyond the limit and its margin would cost fewer.
- The port-balance buffer in flow/eco_port_arrival.tcl is made the way the
  tree's leaf balance makes its buffers (flow/clock_tree_repair.tcl), and
  ``duplicates`` lists the pair by shape. The tree's script is an input of
  its stage's key.
