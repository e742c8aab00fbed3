========================================
r09: first full pass to GDS and sign-off
========================================

This is the first run of the whole flow, from the RTL of commit c04800a
through synthesis, placement with the channel groups of r08, the tree with the
chains stitched by clock leaf, global route, detailed route, finishing and
GDS, made by ``make gds`` at commit 2bc97ed. ``signoff run signoff/rgr.toml``
then ran on it in full. The verdict was SIGNOFF FAIL, with 24 checks passed
and five failed: ``ir``, ``slack``, ``clocks``, ``electrical`` and
``record``.

.. image:: pictures/r09_final.png

Flow
====

=====================================  ===========================
Figure                                 r09
=====================================  ===========================
Synthesized cells                      49,562 (43,738 LVT, 5,824 SLVT)
Die, core                              397.44 x 99.36 um, 393.12 x 95.04 um
Instances after finishing              66,450 (14 macros, 5,937 taps, 60,499 cells), and 82,314 fillers
Repair buffers                         11,536
SLVT share of the final cells          5.99%
Hold buffers (tree, global route)      3,822 and 567
Global-route overflow                  0
Detailed-route violations              0 after 67 minutes on 8 threads
Antenna violations (flow's check)      0
Wire length                            633 mm (M2 124, M3 179, M4 127, M5 61, M6 134, M7 9)
=====================================  ===========================

Congestion at global route, from ``make final_picture``:

.. image:: pictures/r09_congestion.png

The channels and the strip along the north edge carry the most demand. No
cell of the map overflows. Over the banks only M5 to M7 are free, so the macro
outlines read as full.

Sign-off
========

Worst paths by mode and corner, from the sign-off timing reports:

=====  ======  =========  =========  ============================================================================
Mode   Corner  Setup (ps)  Hold (ps)  Worst path
=====  ======  =========  =========  ============================================================================
func   SS      +12.8      -13.4      setup ``u_getq.g_source[1].valid0`` to a head-register clock-gate enable;
                                     hold ``u_bank_array.beat_data[40]`` to ``u_rsp.slot[12].beat[40]``
func   TT      +167.5     -21.6      hold ``u_rsp.rsp_data[195]`` to ``u_rsp.slot[14].beat[159]/SI``
func   FF      +243.1     -31.5      hold ``u_rsp.rsp_data[195]`` to ``u_rsp.slot[14].beat[159]/SI``
shift  SS      +26.9      -13.4      as in ``func``
shift  FF      +243.1     -31.5      as in ``func``
=====  ======  =========  =========  ============================================================================

Hold misses 5 endpoints at SS, 8 at TT and 33 at FF, by 0.25 ns in all at FF.
They are scan links and short register-to-register paths whose capture leaf
is late after routing, for example::

    -0.0315 u_rsp.rsp_data[195]$_DFFE_PP_ -> u_rsp.slot[14].beat[159]$_DFF_P_
    -0.0312 u_bank_array.bank_pair[0].u_channel.capture1[46]$_DFF_P_ -> u_bank_array.trunk_lane0[13]$_DFF_P_

The repair after the tree saw +1.8 ps of hold on placement parasitics. At
global route the first leaf nets had been routed on M2 and M3, where one of
them took 86 ps and 255 ps of slew, and the repair there started from 1,432
endpoints at -71 ps.

========================  ==========  ================================================
Check                     Result      Figure
========================  ==========  ================================================
function, logic           pass        bench 16 of 16, gatesim 24 of 24 on the final netlist, equiv, rtl, structure, crossings
placement, grid, macros   pass
routing                   pass        no open or short, the LEF's rules hold
antenna                   N/A         the kit has no antenna rules
drc                       pass        80 of 400 windows; 138,429 markers in 17 rules that stock blocks also break, not judged
lvs                       pass        7 of 7; metal and vias traced to the pins, no devices (the kit has no LVS deck)
power                     pass        114.7 mW on the power-virus run (SRAMs at the specification's figures)
ir                        fail        2.65% on VDD, 2.41% on VSS (limit 2.4%)
slack                     fail        hold only, -31.5 ps at FF, 33 endpoints
clocks                    fail        port registers up to 65.2 ps from the mean (limit 55.6), clock-pin slew 143.6 ps at TT (limit 60), 8 pins
electrical                fail        slew over 320 ps on 458 pins at SS
record                    fail        no runs/signoff.csv row yet
========================  ==========  ================================================

The IR maps (``make ir_maps`` on the sign-off voltage files):

.. image:: pictures/r09_ir_vdd.png

.. image:: pictures/r09_ir_vss.png

The worst drop sits between the put-buffer register files in the front region
(x = 36 to 61 um, y = 16 um), where the nearest bump sources are 20 um and
more away. The power-virus power is 114.7 mW, well above the 69 mW estimate
at placement that r04 used.

Our own checks on the final netlist and database: the scan shift through all
17 chains passed (``SCAN PASS 17 chains, 1616 cycles``), the floorplan and Vt
checks passed, and the four-state reset simulation failed on the final netlist
only::

    scan_out is unknown at 40.588 ns
    XCHECK FAIL unknown control outputs after reset, in 221 samples

Each chain ends on a data register without a reset, and after the stitch that
register drives ``scan_out`` directly, so the port is unknown until the chain
is shifted. The RTL and synthesized netlists pass because ``scan_out`` is tied
low there.

Misses and what is planned
==========================

==========================  ========================================================================
Miss                        Plan
==========================  ========================================================================
hold, 33 endpoints at FF    clock routes kept on M4 to M7, where the tree was estimated, and a
                            repair stage on the routed database from its own extraction (r10)
slew, 458 pins              long lane nets from one channel to the next over the banks; the same
                            repair stage, with buffers in the channels
port skew, 4 registers      ``u_mbist.fail_sample[6]`` and three more, late leaves; not addressed yet
clock-pin slew, 8 pins      leaf nets of the response buffer routed on M2 and M3 (r10 keeps clocks
                            on M4 to M7)
IR drop 2.65% and 2.41%     the grid and the bump sources around the put-buffer files; needs a new
                            floorplan, not started
``scan_out`` unknown        gate each ``scan_out`` with ``scan_en`` at the stitch, or end each
                            chain on a register with a reset; not started
record                      ``signoff run --record`` on the run that lands
==========================  ========================================================================
