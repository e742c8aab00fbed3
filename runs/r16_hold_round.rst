=========================================
r16: hold round on r15's routed database
=========================================

r16 is r15's repaired and routed database after the hold round
(``flow/eco_hold.tcl``, commit d4f2966, ``make gds`` from the hold stage on),
then the swap step and finishing, then
``signoff run signoff/rgr.toml -j 8 --record``. Everything up to the repair
stage is r15's, at the same keys. Eight threads throughout. The hold round
ran from 06:42 to 07:39 (UTC, 26 December), started by ``make
final_picture``, which reaches back to it through the final stage's key;
finishing from 07:39 to 07:46, sign-off from 07:46.

Hold round
==========

======================================  =========================================
Step                                    Result (the round's own timing)
======================================  =========================================
Extraction of r15's repaired database,  setup +12.1 ps, hold -4.7 ps on 23
read for both corners                   endpoints
Hold repair at a 5 ps margin            73 endpoints, 72 hold buffers: hold
                                        +5.0 ps, setup +12.1 ps
Detailed route of the 144 changed nets  400, 258, 254, 14, 5, 5, 0 violations
                                        in 51 minutes; no DRT-1231
Swap step, on its own extraction        setup +12.1 ps, hold +5.2 ps, no swap
======================================  =========================================

The first try of the round stopped at once with EST-0104 (inconsistent
parasitics state) in the repair; with the filler cells removed before the
parasitics were read, it ran (a second try was ended by the kernel's
out-of-memory killer while the make-driven run beside it routed; only the
make-driven run's result is used).

Sign-off
========

``signoff run signoff/rgr.toml -j 8 --record``, 07:46 to 08:02, with the
pending hold row removed before the run (the round's own timing read
+5.2 ps): **SIGNOFF PASS**, 28 checks passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record. runs/signoff.csv now holds this
run's figures.

===========================  ========================  ========================
Class                        r15                       r16
===========================  ========================  ========================
Setup, func SS               +12.1 ps                  +12.1 ps
Hold, func FF                -4.7 ps, 19 endpoints     +5.2 ps
Hold, func SS / TT           +12.0 ps / +2.9 ps        +12.1 ps / +12.5 ps
Scan shift setup at SS       +502.0 ps                 +501.6 ps
Signal slew at SS            311.8 ps, none over       310.2 ps, none over
Clock-pin slew at TT         52.1 ps                   52.1 ps
Port skew SS / TT / FF       47.8 / 34.4 / 28.0 ps     47.8 / 34.5 / 28.0 ps
IR drop (worst rail)         1.84% at 119.9 mW         1.84% at 120.0 mW
Cells, area                  68,014, 10,060 um2        68,086, 10,067 um2
Utilization after routing    61.5%                     61.5%
DRC, routing rules, LVS      pass                      pass
===========================  ========================  ========================

The worst hold path at FF is now the ingress data into the put buffer's
write data (``u_ingress.main_data[7]`` to ``u_ingress.pbuf_wr_data[7]``,
+5.2 ps), as the round's own extraction read it.

Our own checks
==============

``make scan_shift xcheck floorplan_final ir_maps`` on r16's final database:
every part passed. The scan shift passes through all 17 chains (1,616
cycles); the four-state reset simulation passes on the RTL, the synthesized
and the final netlist (11 control outputs known in 221 samples); the
floorplan targets hold and SLVT is 6.26% of 68,086 cells; the IR maps read
VDD 12.77 mV (1.82%) at the third put-buffer file (60.7, 16.08) um and VSS
12.89 mV (1.84%) at the first (36.34, 16.08) um.

.. image:: pictures/r16_final.png
   :width: 100%

.. image:: pictures/r16_clock.png
   :width: 100%

.. image:: pictures/r16_congestion.png
   :width: 100%

.. image:: pictures/r16_ir_vdd.png
   :width: 49%

.. image:: pictures/r16_ir_vss.png
   :width: 49%

The congestion picture is of a global route that the picture target runs
itself, not of the stages' own global routes.

Not run
=======

- ``make signoff`` as one command from a clean clone. r16 was built stage by
  stage in one build folder across sessions (synthesis to detailed route at
  the keys of commit a5cb0b0, the repair stage at 65a828a, the hold round at
  d4f2966), so it has not been shown that one clean run reproduces it.
- ``signoff run --release``; the late change on r16; the hand-off views of
  r16.
