===========================================================
r19: the late change with the port registers' branch moved
===========================================================

r19 is the late change on r16's final database again, with one step changed
after r18: the clock-pin slew step now hangs a port register's new buffer
beside the driver of its net. Everything up to the late route is r18's
(the window, the edit and its route were not run again, since their keys did
not change). ``make late`` ran the steps after the route at commit 411ba61
from 19:41 to 21:00 UTC on 26 December, the detailed router at 14 threads and
every other step at four.

Cause
=====

r18 failed sign-off only on port skew at SS: ``mismatch[2]`` and
``mismatch[4]`` of bank 0 of pair 0 were 59.2 ps after the mean clock
arrival, against 55.6 ps. We read their clock path on r18's databases with
the flow's arrival measure (the one the port step uses), on r18's own
extraction after the late route and on sign-off's SS extraction of the final
database:

==================================  ===============  ===========  ===============
Database                            Offset (ps)      Clock slew   Last stage
==================================  ===============  ===========  ===============
r18 after the late route            +31.5, +31.6     80.7 ps SS   21.7 ps wire from ``wire12962``
r18 final                           +59.3, +59.3     15.5 ps SS   53.0 ps through ``late_clock_buffer_0``
==================================  ===============  ===========  ===============

So the route itself had left them well inside the limit, and the clock-pin
slew step added the 28 ps. The two registers sit at x = 121 um, 62 um from
``wire12962`` (x = 183 um), which drives the net of the two leaf buffers of
bank 0 and of ``clock_split_0`` at x = 139 to 143 um. The step placed its
new BUFx8 at the registers and fed it from that net, so the buffer's input
was the far end of a long wire.

Fix
===

Commit 411ba61: where one of the slow clock pins belongs to a port register
(the port step's own list) and the net's driver is a buffer, the new buffer
is fed from the driver's input net (``net12962``, from ``wire12963``) and
placed beside the driver, a second branch of it. The registers then skip
``wire12962``'s stage instead of adding one. Registers that are not on port
paths keep the buffer at their centre, as in r18 (``mismatch[3]`` of pair 1
on ``late_clock_buffer_1``).

On the placement estimate of r18's routed database (every net estimated),
the registers' clock arrival was 604.4 ps after the route, 643.7 ps with
r18's buffer and 600.2 ps with the buffer beside the driver, with 56.4 ps of
clock-pin slew at SS.

Steps after the route
=====================

==============================  ================================================
Step                            r19
==============================  ================================================
Clock-pin slew step             the same 3 pins over 60 ps at SS (81.0, 80.7,
                                77.4 ps); ``late_clock_buffer_0`` fed from
                                ``net12962`` beside ``wire12962``,
                                ``late_clock_buffer_1`` at its registers; 5
                                nets to route again; 19:41 to 19:44
First hold round                own extraction: setup +11.1 ps, hold -36.1 ps
                                on 75 endpoints; repaired to +5.3 ps with 119
                                new or resized cells; 238 nets routed again;
                                1,274, 212, 188, 6, 4, 4 and 0 markers; 19:44
                                to 20:21
Second hold round               own extraction: hold +2.1 ps, no endpoint below
                                zero; repaired to +5.0 ps with 2 cells; 4 nets
                                routed again; 151, 147, 147, 3, 3 and 0
                                markers; 20:22 to 20:53
Vt swaps for timing             none (own extraction: setup +11.2 ps, hold
                                +5.0 ps)
Slew step                       1 register to SLVT (``u_getq.write_data[2]``):
                                ``_56875_/A2`` from 321.7 to 278.8 ps;
                                finishing and GDS by 21:00
==============================  ================================================

On our own extraction of the final database the two registers are now at
562.8 ps at SS, 36.5 ps earlier than in r18, with 48.0 ps of clock-pin slew
at SS.

Sign-off
========

``signoff run signoff/rgr_eco.toml -j 8 --record`` on the final database,
with its own ``--out``, 21:01 to 21:15: **SIGNOFF PASS**, 29 checks passed;
not applicable: antenna, rebuilt, levels, faults, record (it records). Its
22 rows for rgr_eco in runs/signoff.csv were committed (ce83b2b).

``make late_signoff SIGNOFF_FLAGS=--release ECO_CORES=8`` then ran sign-off
with the release bars into build/signoff/rgr_eco, 21:18 to 21:32: **SIGNOFF
PASS**, 30 checks passed, among them the record (all 24 items, the figures within
their tolerance of the committed rows) and the mutants (29 of 30 and 19 of
20 caught); not applicable: antenna, rebuilt, levels, faults. The same target
then ran ``make late_checks``, which passed: the window check below and our
own checks on the changed database (scan shift through 17 chains in 1,616
cycles, the four-state reset with 11 control outputs known in 221 samples,
the floorplan targets, SLVT at 6.22% of 68,507 cells, and the IR maps).

Frozen figures of the change (sign-off's): 421 cells added, 0 removed, 10
resized, 18 moved, 3,793 nets routed again; logic, pins and outline kept (0
changes each).

=============================  ==========================  ==========================  ==========================
Class                          r16 (start)                 r18                         r19
=============================  ==========================  ==========================  ==========================
Setup, func SS                 +12.1 ps                    +11.2 ps                    +11.2 ps
Hold, func FF / SS / TT        +5.2 / +12.1 / +12.5 ps     +5.1 / +11.3 / +8.1 ps      +5.0 / +11.3 / +8.1 ps
Scan shift setup at SS         +501.6 ps                   +505.3 ps                   +505.1 ps
Clock-pin slew at TT           52.1 ps                     54.1 ps                     54.1 ps
Signal slew at SS              310.2 ps                    317.0 ps                    317.0 ps
Port skew SS / TT / FF         47.8 / 34.5 / 28.0 ps       **59.2** / 45.3 / 38.9 ps   33.2 / 27.9 / 24.8 ps
IR drop VDD / VSS              1.82% / 1.84%, 120.0 mW     1.82% / 1.84%, 119.8 mW     1.82% / 1.84%, 119.8 mW
Cells, area                    68,086, 10,067 um2          68,509, 10,110 um2          68,507, 10,110 um2
Utilization after routing      61.5%                       61.6%                       61.6%
DRC, routing rules, LVS        pass                        pass                        pass
=============================  ==========================  ==========================  ==========================

The latest port register at SS is now ``u_rsp.rsp_data[36]`` (+33.2 ps),
which the change did not touch; the two registers of bank 0 are at about
+23 ps on our own extraction.

Worst paths
===========

``make late_paths`` on r16's sign-off run and on r19's, the worst path of
each check at SS and FF (slack in ps). The shift mode has the same hold
paths, and its setup is the reset input's ``set_max_delay`` path.

==========  =====  ========  ==================================================================
Run         Check  Slack     Path
==========  =====  ========  ==================================================================
r16         setup  +12.1     ``u_rsp.read_pointer[1]`` to ``u_rsp.rsp_data[35]``, func SS
r16         hold   +5.2      ``u_ingress.main_data[7]`` to ``u_ingress.pbuf_wr_data[7]``, FF
r16         hold   +12.1     bank pair 1's SRAM to ``capture0[12]``, SS
r19         setup  +11.2     ``u_rsp.read_pointer[1]`` to ``u_rsp.rsp_data[35]``, func SS
r19         hold   +5.0      ``u_bank_array.trunk_lane0[98]`` to bank pair 0's
                             ``ram_wdata[98]``, FF
r19         hold   +11.3     ``u_bank_array.trunk_lane0[77]`` to bank pair 0's
                             ``capture1[95]``, SS
==========  =====  ========  ==================================================================

The worst hold paths are r18's, in the window, and the second hold round
left the FF one at +5.0 ps against r18's +5.1 ps.

Drop in the window
==================

``make late_checks`` (scripts/late_window.py) on r16's and r19's voltage
files, worst node inside the window:

====  ===============  ===============  =========  ================================================
Rail  r16 (start)      r19              Lower by   Worst node in r19
====  ===============  ===============  =========  ================================================
VDD   5.68 mV          4.27 mV          24.7%      ``clkbuf_4_9_0_...bank[0].u_wdata_gate.gclk``
                                                   (121.9, 74.8)
VSS   4.91 mV          3.53 mV          28.2%      ``delaybuf_0_clk`` (144.9, 24.3)
====  ===============  ===============  =========  ================================================

The target is at least 10% lower on each rail. The block's worst drop stays
at the put-buffer files: 12.71 mV (1.82%) on VDD at the third, (60.7, 16.08)
um, and 12.88 mV (1.84%) on VSS at the first, (36.34, 16.08) um (our own IR
maps of r19, below, from sign-off's voltage files).

.. image:: pictures/r19_final.png
   :width: 100%

.. image:: pictures/r19_clock.png
   :width: 100%

.. image:: pictures/r19_ir_vdd.png
   :width: 49%

.. image:: pictures/r19_ir_vss.png
   :width: 49%

Hand-off
========

``make handoff`` built every view from r19's final database from 21:37 to
21:41. The functional model at SS gives the clock tree's earliest and latest
arrival at ``clk`` as 344.7 and 610.1 ps for a rising edge (r16: 358.9 and
599.4).

Release run from a clean clone
==============================

``make release`` ran from a clean clone of commit ce83b2b with an empty
build folder, under ``env -i`` with an empty HOME, at the defaults (eight
threads, the detailed router at 14), from 21:19. Stage ends: global route
22:11, detailed route and fill 23:04, repair stage 23:53, hold round 00:33,
final database 00:37. Its final DEF, SPEF (but for the date line) and
netlist are byte for byte r17's, whose detailed router ran at eight threads,
and so are its repair stage's SPEF. So the repair and hold routes at 14
threads give the same wires as at eight, as the main route did (r18 record).

Its ``signoff run signoff/rgr.toml --release`` ended at 00:56 in **SIGNOFF
PASS**, 28 checks passed, record (24 of 24) and mutants among them; not
applicable: lock (there is no locked copy beside a clone), frozen, antenna,
rebuilt, levels, faults. The late change's window and the edit's reports
(every ``LATE`` line) equal r18's and r19's. The run was ended in the late
route at the end of the working session, so the late change and the
rgr_eco sign-off of this run have not finished, and nothing of it is a
release yet.

The same clone finished the run in a second part, in the next working
session (run record "r20: release run, make release from a clean clone").

Not run
=======

The window, the edit and the late route were not run again for r19 (r18's).
