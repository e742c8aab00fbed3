===========================================================
r15: repair stage with the changed nets routed, patches kept
===========================================================

r15 is the repair stage on r12's routed database (``make eco``) at commit
65a828a, then the threshold-voltage swap step and finishing, then
``signoff run signoff/rgr.toml -j 8 --record``. r12's synthesis, floorplan,
placement, tree, global route and detailed route are kept at the same keys.
Eight threads throughout. The stage ran from 05:06 to 06:14 (UTC,
26 December), finishing from 06:14 to 06:20, sign-off from 06:20 to 06:34.

Changes against r14
===================

- The repair stage routes again only the nets whose pins changed (1,383),
  and first rips up the nets of the two scan inputs that stopped earlier
  repair routes with DRT-1231 (``flow/eco_known_pins.txt``). r14's full
  route had moved hold by 40 ps.
- It writes its database before its own extraction, which drops the
  router's patches (run record r14).
- The swap step chooses its swaps on an extraction and makes them in a
  second session on the database as routed.

Repair stage
============

======================================  =========================================
Step                                    Result (the stage's own timing)
======================================  =========================================
Before, sign-off's SS and FF SPEF       setup -27.0 ps, hold -17.7 ps on 29
                                        endpoints
Port step, three passes                 891 port registers from -60.4..+84.3 to
                                        -33.9..+44.7 ps, as in r13 and r14
Repair at 10 ps margins                 680 new or resized cells, 1,383 nets with
                                        changed pins
Detailed route                          3,275, 658, 610, 17, 6, 5, 5, 0
                                        violations in 58 minutes; no DRT-1231
After route, own extraction             setup +12.1 ps, hold -4.7 ps on 23
                                        endpoints, no slew or capacitance miss
Threshold-voltage swaps                 15 SLVT cells back to LVT for hold:
                                        hold -4.7 ps on 19 endpoints
======================================  =========================================

The route kept every other net's wires, so the timing stayed within 15 ps of
the repair's own (setup +12.1 ps against its 10 ps margin, hold -4.7 ps
against its 10 ps margin). r13's route of the same repair, run without the
flow's routing layers (clock nets were not held to M4 to M7), had left 1,171
router markers, most of them spacing on M1 and M2 around clock nets with the
tree's non-default rule; this one, with the layers set, reached 0 in eight
passes.

Sign-off
========

``SIGNOFF OPEN`` with 27 checks passed; ``slack`` is open on the pending
hold row, and every other check passes, ``drc``, ``routing`` and ``lvs``
among them.

===========================  ========================  ========================
Class                        r13                       r15
===========================  ========================  ========================
Setup, func SS               -3.6 ps, 1 endpoint       +12.1 ps
Hold, func FF                -4.8 ps, 5 endpoints      -4.7 ps, 19 endpoints
                                                       (29.3 ps in all)
Hold, func SS / TT           +6.3 ps / n/r             +12.0 ps / +2.9 ps
Signal slew at SS            none over (312.9 ps)      none over
Clock-pin slew at TT         52.0 ps                   52.1 ps
Port skew at SS (55.6 ps)    47.3 ps                   47.8 ps
IR drop (worst rail)         1.84%                     1.84% (12.9 mV) at
                                                       119.9 mW
Cells, area                  67,842, 10,042 um2        68,014, 10,060 um2
Utilization after routing    61.4%                     61.5%
DRC                          21,640 violations         pass
Routing rules                37,666 markers            pass
LVS (GDS against database)   10 wires missing          pass
===========================  ========================  ========================

The worst hold miss is the scan link from ``u_getq.g_source[1].entry1[17]``
into ``u_bank_array.trunk_lane1[100]``'s scan input (-4.7 ps at FF), the
same link as in r13. The misses are in both modes, since the scan input's
hold check stands whatever ``scan_en`` holds.

Our own checks
==============

``make scan_shift xcheck floorplan_final ir_maps`` on r15's final database:
every part passed. The scan shift passes through all 17 chains (1,616
cycles); the four-state reset simulation passes on the RTL, the synthesized
and the final netlist (11 control outputs known in 221 samples); the
floorplan targets hold and SLVT is 6.24% of 68,014 cells; the IR maps read
VDD 12.77 mV (1.82%) at the third put-buffer file (60.7, 16.08) um and VSS
12.89 mV (1.84%) at the first (36.34, 16.08) um.

.. image:: pictures/r15_ir_vdd.png
   :width: 49%

.. image:: pictures/r15_ir_vss.png
   :width: 49%

.. image:: pictures/r15_final.png
   :width: 100%

.. image:: pictures/r15_clock.png
   :width: 100%

Next
====

The hold round (``flow/eco_hold.tcl``, after this record) times the routed
database on its own extraction, repairs hold with a 5 ps margin and routes
only the nets that it changes; on r15 it inserted 72 hold buffers (hold
+5.0 ps on its own timing) and left 144 nets to route. That is r16.
