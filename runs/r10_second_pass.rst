=======================================================
r10: reset bounds, clock routes on M4 to M7, and repair
=======================================================

The second full pass took the r09 design through the whole flow again with
three changes from r09's reports, made by ``make gds`` at commit 184b8c8:

- The reset inputs' bound. Their zero input delay counts from the mean clock
  arrival once the tree is built, so the 600 ps bound left about 90 ps for the
  wire, and ``rst_n`` missed it by 13.7 ps at global route in r09. The bound is
  one core period now, which leaves about 600 ps from the pin.
- ``scan_en`` is bounded by the shift budget in the flow constraints, so that
  placement sees the bound too, and not only the post-tree hook.
- Clock nets are routed on M4 to M7, the layers that the tree was estimated
  on. In r09 a leaf net routed on M2 and M3 took 86 ps and 255 ps of slew.

The verdict was SIGNOFF FAIL, with 23 checks passed and four failed: ``ir``
(VDD only), ``slack`` (hold), ``clocks`` (clock-pin slew) and ``electrical``.
This run wrote ``runs/signoff.csv``.

.. image:: pictures/r10_final.png

A repair stage on the routed database (``flow/eco.tcl``) was tried on this
run and did not finish. Its own extraction read the same slack as sign-off
(setup +15.5 ps, hold -30.0 ps, 376 slew misses) and its repair ran (69
buffers for slew, 447 hold buffers for 567 endpoints, 3,778 nets changed),
but the detailed route after it reported 860,486 violations at 30% of its
first pass, and we stopped it. A first try had been ended by the
out-of-memory killer at 33 GB while another detailed route ran beside it. The
stage is out of ``make gds`` (commit 16e9e91) and stays as ``make eco``.

Flow
====

==================================  ==============  ==============
Figure                              r09             r10
==================================  ==============  ==============
Hold buffers at the tree            3,822           4,281
Port registers from the mean, SS    -37 to +60 ps   -13 to +47 ps
Hold at global route before repair  -71 ps, 1,432   -74 ps, 1,771
Hold buffers at global route        567             2,396
After repair at global route        -34.7 ps hold   -27.8 ps hold
Global-route overflow               0               0
Detailed-route violations           0 (67 min)      0 (68 min)
Repair buffers after finishing      11,536          10,727
Instances (no fillers)              66,450          65,488
==================================  ==============  ==============

Congestion at global route:

.. image:: pictures/r10_congestion.png

Sign-off
========

=====  ======  ==========  =========  ====================================================================
Mode   Corner  Setup (ps)  Hold (ps)  Worst path
=====  ======  ==========  =========  ====================================================================
func   SS      +15.5       -18.4      setup ``u_getq.g_source[0].entry0[5]`` to a head-register clock-gate
                                      enable; hold ``trunk_lane1[98]`` to ``bank_pair[1]`` ``ram_wdata[98]``
func   TT      +190.5      -18.7      hold, scan link ``bank_pair[2]`` ``ram_wdata[50]`` to ``bank_pair[1]``
func   FF      +251.3      -30.0      hold, the same scan link
shift  SS      +526.1      -18.4      setup ``rst_n`` to the core reset synchronizer
shift  FF      +752.7      -30.0      as in ``func``
=====  ======  ==========  =========  ====================================================================

========================  =========================================  =========================================
Check                     r09                                        r10
========================  =========================================  =========================================
slack, hold at FF         -31.5 ps, 33 endpoints, 0.25 ns in all     -30.0 ps, 300 endpoints, 2.10 ns in all
electrical, slew at SS    458 pins                                   375 pins
clocks, port skew         65.2 ps, 4 registers (limit 55.6)          54.3 ps, pass
clocks, clock-pin slew    143.6 ps at TT, 8 pins (limit 60)          86.6 ps at TT, 10 pins
ir                        2.65% VDD, 2.41% VSS                       2.63% VDD, 2.40% VSS (VSS passes)
power                     114.7 mW                                   114.6 mW
drc, lvs, routing         pass                                       pass
function and logic        pass                                       pass
========================  =========================================  =========================================

Hold got worse. The misses at FF are mostly scan links between registers of
different channels and regions, for example::

    -0.0300 u_bank_array.bank_pair[2].u_channel.bank[0].ram_wdata[50]$_DFF_P_ -> u_bank_array.bank_pair[1].u_channel.bank[1].ram_wdata[40]$_DFF_P_ (SI)
    -0.0279 u_rsp.slot[12].beat[9]$_DFF_P_ -> u_bank_array.bank_pair[3].u_channel.bank[1].ram_wdata[24]$_DFF_P_

The leaf order joins neighbouring leaves across region edges, where the
arrivals differ most, and the repair after global route still sees other
parasitics than sign-off. Keeping the clocks on M4 to M7 took the clock-pin
slew from 143.6 to 86.6 ps and the port registers inside their limit, but did
not bring the repair's hold figures near sign-off's.

The IR maps:

.. image:: pictures/r10_ir_vdd.png

.. image:: pictures/r10_ir_vss.png

Our own checks: the scan shift through all 17 chains, the floorplan and Vt
checks (6.09% SLVT) passed. The reset simulation failed on the final netlist
as in r09 (``scan_out`` unknown). The fix, chains that end on a register with
a reset (commit afa4e17), came after this run. On a tree database built with
it from this placement, the reset simulation and the scan shift passed, but it
has not been routed.

Pending and planned
===================

=====================  =======================================================================
Miss                   Plan
=====================  =======================================================================
hold, 300 endpoints    order the chains so that a link never crosses a region edge backwards in
                       arrival; make the repair after routing work (``make eco``)
slew, 375 pins         buffers in the channels for the lane nets over the banks, by the same
                       repair stage
clock-pin slew         10 leaf pins in the bank channels, 86.6 ps at TT
IR drop on VDD         the grid and bump sources around the put-buffer files, needs a new floorplan
``scan_out`` unknown   fixed in the flow after this run, not yet routed
=====================  =======================================================================
