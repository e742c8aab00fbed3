======================================================
r20: release run, make release from a clean clone
======================================================

r20 is ``make release`` (every stage to GDS, ``signoff run
signoff/rgr.toml --release``, our own checks, the late change and
``signoff run signoff/rgr_eco.toml --release`` with the window check) from a
clean clone of commit ce83b2b with an empty build folder, under ``env -i``
with an empty HOME, at the defaults: eight threads for the main flow, four
for the late change's steps and its sign-off run, and 14 for the detailed
router. The clone held no build results, and no file of it was changed.

The run was made in two parts in the same clone:

- Part 1, 21:19 on 26 December to 01:07 on 27 December (UTC): every stage
  of the block, its sign-off run and our own checks, the late window and
  the edit. It was ended during the late route at the end of a working
  session.
- Part 2, 01:33 to 04:43 on 27 December: the same ``make release`` again in
  the same clone. The stages of the block were not rerun, since their keys
  had not changed. The block's sign-off run is not keyed and ran again.
  It wrote its parasitics again, and the SPEF date line changed. The edit's key
  reads those files, so the edit and every later step of the late change ran
  again from the start of the change. Part 2 ended with exit status 0.

So r20 is not one uninterrupted run. The block's stages and its first
sign-off run ran in part 1. The block's second sign-off run, the whole late
change and its sign-off ran in part 2. Both parts used the same clone and
commit and the same build folder.

Commits after ce83b2b change only the README, doc/ and runs/. No file that
make reads to build or sign off either database changed
(``git diff --stat ce83b2b`` lists README.md, doc/integration.rst,
doc/specification.rst and files under runs/).

Stage times
===========

==========================================  ======================  ==========
Step                                        End (UTC)               Part
==========================================  ======================  ==========
Global route                                22:11                   1
Detailed route and fill                     23:04                   1
Repair stage                                23:53                   1
Hold round                                  00:33                   1
Final database and GDS                      00:37                   1
``signoff run signoff/rgr.toml --release``  00:56                   1
Same, again                                 01:49                   2
Late change: edit                           01:53                   2
Late route                                  02:32                   2
Clock-pin slew step                         02:34                   2
Hold round 1, hold round 2                  03:14, 03:54            2
Slew step, Vt swaps, fill, GDS              04:04                   2
``signoff run signoff/rgr_eco.toml``        04:34                   2
Window check and own checks                 04:43                   2
==========================================  ======================  ==========

Without the break, the run takes about six and a half hours on this machine:
3 h 37 min to the block's sign-off, 2 h 15 min for the late change to its
GDS, 30 min for its sign-off run at four threads and 9 min for the window
check and our own checks.

Verdicts
========

- ``signoff run signoff/rgr.toml --release``: **SIGNOFF PASS**, 28 checks
  passed in each part, the record (24 of 24) and the mutants among them. Not
  applicable: lock, frozen, antenna, rebuilt, levels, faults.
- ``signoff run signoff/rgr_eco.toml --release``: **SIGNOFF PASS**, 29
  checks passed, among them frozen (3 of 3), goals (12 of 12), record (24 of
  24) and mutants (29 of 30 and 19 of 20 caught). Not applicable: lock,
  antenna, rebuilt, levels, faults.
- Lock is not applicable in a clone, since there is no locked copy beside
  it. In the working checkout, r19's rgr_eco run with the release bars
  compared the lock and passed it (30 checks, r19 record).
- Our own checks on the block's final database (scan shift through 17
  chains, four-state reset, floorplan targets, SLVT 6.26%, IR maps) and on
  the late change's (window check, the same own checks, SLVT 6.22%) passed.
  The late status, own-check status and sign-off status files were all 0.

Reproduction of r19
===================

We compared the late change's results with r19's (the working checkout's
build), with the SPEF date line taken out:

- final DEF, final netlist, final SPEF and the three swap lists: byte for
  byte the same;
- every ``LATE`` line of the edit and every ``CLOCK`` line of the clock-pin
  slew step: the same;
- sign-off's figures in the rgr_eco report: 119 of 120 the same. The one
  that differs is the RTL simulation's run time (5.22 s against 2.91 s).
  The status and text of every check item are the same too, but for the
  folder paths in them and the two lock items, which only r19 has;
- the window file: the same but for the comment line that names the start
  database's path.

The block's final DEF, netlist and SPEF (but for the date line) were already
byte for byte r17's in part 1 (r19 record, "Release run from a clean
clone"). r17 reproduced r16, which is r19's start.

Figures of r20, sign-off's unless said otherwise, equal to r19's:

=============================  ==========================================
Class                          r20
=============================  ==========================================
Setup, func SS                 +11.2 ps (shift +505.1 ps)
Hold, FF / SS / TT             +5.0 / +11.3 / +8.1 ps
Port skew, SS / TT / FF        33.2 / 27.9 / 24.8 ps (limit 55.6)
Clock-pin slew at TT           54.1 ps
IR drop                        1.84% on the worst rail (12.88 mV) at 119.8 mW
Window, VDD / VSS              5.68 to 4.27 mV (24.7% lower), 4.91 to
                               3.53 mV (28.2% lower); our own check
IR maps (our own)              VDD 12.71 mV at (60.7, 16.08) um, VSS 12.88
                               mV at (36.34, 16.08) um
Frozen                         421 cells added, 0 removed, 10 resized, 18
                               moved, 3,793 nets routed again
Cells, utilization             68,507 placed cells, 61.6%
DRC, routing                   0 violations, 0 router markers
Stream, latency, coverage      28.8 GB/s, 12 cycles, 99.7% lines and
                               99.8% branches
=============================  ==========================================

Worst paths
===========

``make late_paths`` in the clone after the run (slack in ps):

==========  =====  ========  ==================================================================
Run         Check  Slack     Path
==========  =====  ========  ==================================================================
rgr_eco     setup  +11.2     ``u_rsp.read_pointer[1]`` to ``u_rsp.rsp_data[35]``, func SS
rgr_eco     hold   +5.0      ``u_bank_array.trunk_lane0[98]`` to bank pair 0's
                             ``ram_wdata[98]``, FF
rgr_eco     hold   +11.3     ``u_bank_array.trunk_lane0[77]`` to bank pair 0's
                             ``capture1[95]``, SS
==========  =====  ========  ==================================================================

Pictures
========

``make late_picture`` in the clone, and our own IR maps of its rgr_eco
sign-off run. The files are byte for byte r19's.

.. image:: pictures/r20_final.png
   :width: 100%

.. image:: pictures/r20_ir_vdd.png
   :width: 49%

.. image:: pictures/r20_ir_vss.png
   :width: 49%

Hand-off
========

``make handoff`` in the clone after the run (04:46 to 04:52, 5 min 27 s).
Compared with r19's views, file by file:

- the same, byte for byte: the six timing models, the abstract LEF, both
  netlists, both SDC files, the pin list and the scan chain list;
- the same apart from date records: the GDS (the record stream is the same
  with the library's and structures' date records taken out) and the three
  SPEF files (their date line);
- the manifest: it differs only in the checksums of the GDS and the SPEFs.

Not run
=======

- No run of the whole release in one session. Part 2 repeated the block's
  sign-off run and the late change from its start. So all of the late change
  and its sign-off ran in one uninterrupted part.
- ``make final_picture`` and ``make place_report`` were not run in the clone.
- Only the comparisons listed above were made against r19. The logs were not
  compared.
