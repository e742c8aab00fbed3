=================================================
r17: closing run, make signoff from a clean clone
=================================================

r17 is one ``make signoff`` on a fresh clone of commit 53386d2, with
``build/`` linked to an empty folder under /var/cache, run as
``env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=<empty folder> make signoff``.
At that commit the target builds every stage to GDS, runs
``signoff run signoff/rgr.toml -j 8`` and then our own checks; the late
change was not part of it (it is again from commit a6fdffc on). Eight
threads in every step, the detailed router included. The command started at
08:27:49 and ended at 13:41:42 (UTC, 26 December) with exit status 0, after
313 min 53 s.

Stages
======

=======================  ============  ==========================================
Stage                    Ended         Notes
=======================  ============  ==========================================
Synthesis                08:29         1 min 18 s in Yosys
Floorplan                08:29
Placement                08:35
Clock tree               08:44         9 min 12 s
Global route             09:25         40 min 51 s, with the timing repair there
Detailed route           11:00         1 h 34 min 29 s; 0 router markers
Repair stage             12:10         680 new or resized cells, 1,383 nets
                                       routed again; 0 markers
Hold round               13:10         hold -4.7 ps on 23 endpoints before, +5.0 ps
                                       after; 72 cells, 144 nets routed again;
                                       0 markers
Swaps and finishing      13:18         no swap (setup +12.1 ps, hold +5.2 ps on
                                       the step's own extraction)
Sign-off                 13:33         SIGNOFF PASS
Our own checks           13:41         all pass
=======================  ============  ==========================================

The detailed route took 6 minutes longer than r12's (88 min 32 s): a
route of the late change ran beside it from 08:33 until the kernel's
out-of-memory killer ended it at 09:32, when the two routes together
needed more than the machine's 47 GB. A second try of that route, started
at 13:10 with its out-of-memory score raised, was ended the same way at
13:20 during sign-off. The kernel's log names only those two processes;
no process of the closing run was ended.

Sign-off
========

**SIGNOFF PASS**, 28 checks passed; not applicable: lock (the locked copy
that it compares against is not beside a clone; ``signoff lock`` in the
working checkout passes), frozen, antenna, rebuilt, levels, faults. The
record check passed all 24 items against runs/signoff.csv, which holds r16's
figures. ``signoff run signoff/rgr.toml -j 8 --record`` then ran on r17's
build folder in the clone (with its own ``--out``, 13:45 to 14:00): SIGNOFF
PASS, 27 checks passed, record not applicable as it records. The
runs/signoff.csv that it wrote is byte for byte the committed one.

=============================  ==========================
Class                          r17
=============================  ==========================
Setup, func SS                 +12.1 ps
Hold, func FF / SS / TT        +5.2 / +12.1 / +12.5 ps
Scan shift setup at SS         +501.6 ps
Clock-pin slew at TT           52.1 ps
Port skew SS (limit 55.6 ps)   47.8 ps
IR drop VDD / VSS              1.82% / 1.84% at 120.0 mW
Cells, area                    68,086, 10,067 um2
Utilization after routing      61.5%
DRC, routing rules, LVS        pass
=============================  ==========================

Reproduction of r16
===================

r16 was built stage by stage in one build folder across three sessions. r17
built the same design in one command from nothing. We compared them as
follows:

- Sign-off's report holds 115 figures. All of them are equal in r16 and r17
  except one, the RTL simulation's run time (3.91 s against 3.68 s).
- The databases after global route, after detailed route, after the repair
  stage and at the end were written out as DEF in both builds. Each pair is
  byte for byte the same.
- The synthesized netlists differ only in the source paths that Yosys writes
  into its ``src`` attributes, since the clone lies in another folder. The
  scan chain files are equal.
- The GDS files differ only in the date in their library header.
- The pictures of the layout, the clock nets, the congestion and both IR maps
  are byte for byte those of r16.

So r17 reproduces r16's figures and layout.

Our own checks
==============

``make own_checks`` on r17's final database. Every part passed:

- Scan shift through all 17 chains, 1,616 cycles.
- The four-state reset simulation on the RTL, synthesized and final
  netlists: 11 control outputs known in 221 samples.
- The floorplan targets, and SLVT at 6.26% of 68,086 cells.
- The IR maps: VDD 12.77 mV (1.82%) at the third put-buffer file,
  (60.7, 16.08) um; VSS 12.89 mV (1.84%) at the first, (36.34, 16.08) um.

.. image:: pictures/r17_final.png
   :width: 100%

.. image:: pictures/r17_clock.png
   :width: 100%

.. image:: pictures/r17_congestion.png
   :width: 100%

.. image:: pictures/r17_ir_vdd.png
   :width: 49%

.. image:: pictures/r17_ir_vss.png
   :width: 49%

Router threads
==============

The detailed router's result does not depend on its thread count. We
tried this once, on the flow's platform example (gcd on ASAP7): its
detailed-route stage ran from one global-routed database at 1 and at 6
threads. It passed through 63, 9, 8 and 0 violations, and the two written
DEF files were the same. We have not tried it on this design. From commit
a6fdffc the router has its own thread setting (``ROUTE_CORES``, 14 by
default from 818f7fb), and every other step keeps 8.

Not run
=======

- The late change and its sign-off. ``make signoff`` at 53386d2 left them
  out; it includes them again from commit a6fdffc.
- ``signoff run --release``.
- Hand-off views from r17's own final database. They were built from r16's,
  whose DEF is the same.
