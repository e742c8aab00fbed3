=============================
Kelowna-RGR integration notes
=============================

Kelowna-RGR (``rgr``) is a flat hard block in ASAP7 that sits in each tile
between the compute cluster to the north and the neighbouring tile to the
south. It takes requests from the tile router at its west edge, returns
responses at its east edge and hangs on the register ring at the west edge.
These notes give the chip team what it needs to place the block, connect its
pins and supplies, and time and power it at the top.

The figures in these notes come from run r28, main's final database: the
late grid and clock-tree change on the signed-off block r27, judged by
``signoff run signoff/rgr_eco.toml`` with SIGNOFF PASS (30 checks passed,
run record "r28: the late change of the signed-off block (r27)"). The block
itself was signed off with ``signoff run signoff/rgr.toml`` (SIGNOFF PASS,
29 passed, run record "r27: idle hold buffers taken out, the block's slew
step, late change"). ``make handoff`` built the hand-off views described
below from r28's final database. The change kept the outline, the pins, the
supplies, the scan chains and the resets of the block, and sign-off checked
that logic, pins and outline are unchanged. Release 1.0's notes, with its
own figures (r19), are those of commit 4e6f241.

Outline and pins
================

The die is 397.44 x 99.36 um, the 4:1 outline of the specification
(Kelowna-RGR specification, Floorplan). No pins sit on the two long edges.
The west edge carries the request link, the register ring, the clocks, the
resets and the scan ports. The east edge carries the response link. Every
signal pin is a small M4 shape on the die edge, and in each bus bit 0 is the
northmost pin.

The block routes signals on M2 to M7 and uses M8 and M9 for its power mesh
only. Its abstract blocks every metal layer, M1 to M9, over the whole outline,
so the top must not route across the block. It meets the block only at the
edge pins and at the supply straps on M9.

The table below is read from the final database by a script and is included
as generated.

.. include:: integration_pins.rst

Supplies and bumps
==================

``VDD`` and ``VSS`` are the block's only supplies. Their pins are the M9
straps of the block's mesh, which run the full height of the block, 2.0 um
wide at a 6.0 um pitch for each rail (65 for VDD and 66 for VSS). The kit's
supply is 0.63 V at SS, 0.70 V at TT and 0.77 V at FF.

The block expects a bump array at 50 um pitch over it, with ``VDD`` and
``VSS`` in a checkerboard and a 16 um pad at each site (Kelowna-RGR power
grid, Bumps). Over this die that is two rows of eight sites, so each rail has
eight pads. The pad centres below come from the bump plan of the sign-off
configuration, which the bump script derives from the floorplan database.

======  ===================================================================
Rail    Pad centres (um)
======  ===================================================================
VDD     x = 23.72, 123.72, 223.72, 323.72 at y = 24.68, and
        x = 73.72, 173.72, 273.72, 373.72 at y = 74.68
VSS     x = 73.72, 173.72, 273.72, 373.72 at y = 24.68, and
        x = 23.72, 123.72, 223.72, 323.72 at y = 74.68
======  ===================================================================

The IR analysis assumes that each pad lands on its own rail's M9 straps
under it. It feeds each rail at the crossings of that rail's M9 and M8 straps
under its pads, 55 points on ``VDD`` and 52 on ``VSS``, with the supply ideal
at those points.

The specification allows 3% of static drop on each rail at 1.25 times the
power-virus power, which is 2.4% at the virus's own power. The block's
limit takes all of it for the grid from the bump points down. The drop in the
package and the bumps adds to the block's and must be budgeted at the top.

Power and IR drop
=================

The power-virus run of the testbench keeps both links busy in almost every
cycle, with puts and gets reaching the banks and the scoreboard full.
Sign-off counts power over its full-load window (2,888.6 ns) and reads the
following (r28, functional mode, TT).

=====================================  ==================================
Figure                                 r28
=====================================  ==================================
Request and response link busy         99.7% and 99.8% of cycles
Total power                            121.7 mW
Macro cells within it                  83.8 mW
Worst static drop, VDD                 1.83% (12.8 mV), put-buffer macro 2
Worst static drop, VSS                 1.80% (12.6 mV), put-buffer macro 0
Mean current per VDD pad (estimate)    22 mA (121.7 mW / 0.7 V / 8)
=====================================  ==================================

Both rails meet the 2.4% limit, since the register files have a grid of
their own (Kelowna-RGR power grid). Both figures and the power are
estimates, because the SRAM power rests on the kit's
typical-only views and on the specification's SRAM figures, and the activity
comes from a simulation without cell delays.

Clocks
======

=============  ===============  ==========  ===========================
Clock          Period           Mode        Source
=============  ===============  ==========  ===========================
``clk``        1.111 ns         ``func``    core, links, SRAMs, BIST
``clk``        10 ns            ``shift``   core scan chains 0 to 15
``ring_clk``   10 ns            both        ring node, scan chain 16
=============  ===============  ==========  ===========================

``ring_clk`` is asynchronous to ``clk``, and the two need no balancing at the
top. Both clocks must run whenever either reset is asserted.

The clock trees are built inside the block. Sign-off measures each port
budget from the register whose clock arrives nearest the mean of all
registers of its clock, so the mean latency is the figure to balance the
top's tree against. The last column gives the port register furthest from
that mean, which in functional mode may be at most 5% of the period (55.6 ps
on ``clk``).

============  ======  =================  ===============================
Clock         Corner  Mean latency (ps)  Worst port register (ps)
============  ======  =================  ===============================
``clk``       SS      572.0              48.5
``clk``       TT      433.0              37.3
``clk``       FF      353.8              30.2
``ring_clk``  SS      137.3              6.5
``ring_clk``  TT      100.3              4.2
``ring_clk``  FF      79.0               3.1
============  ======  =================  ===============================

These are sign-off's figures for run r28. None of the 890 port registers
of ``clk`` lies more than 55.6 ps from the mean at any corner; the furthest is
the response credit register (``u_rsp.credit_pulse``), clocked 523.6 ps at
SS. The timing models give the earliest and latest arrival over all clock
pins of the tree, with the derates applied: 409.1 and 744.2 ps at ``clk``
for a rising edge at SS in r28's functional model.
The
bank clock pins are clocked early on purpose (Kelowna-RGR specification,
Clock tree).

Port budgets
============

The block is signed off with these external delays, counted from the mean
clock arrival described above, with a ``BUFx2_ASAP7_75t_L`` driving each
input and 10 fF on each output.

=====================================  ======  ============  =============
Ports                                  Mode    Clock         Each way
=====================================  ======  ============  =============
``req_*`` and ``rsp_ready`` inputs     func    ``clk``       500 ps
``req_ready`` and ``rsp_*`` outputs    func    ``clk``       560 ps
``ring_in_*`` and ``ring_out_*``       func    ``ring_clk``  4 ns
``scan_in[15:0]``, ``scan_out[15:0]``  func    ``clk``       500 / 560 ps
``scan_in[16]``, ``scan_out[16]``      func    ``ring_clk``  500 / 560 ps
``scan_en``                            shift   both clocks   4 ns
every other port                       shift   its clock     4 ns
=====================================  ======  ============  =============

All outputs except ``scan_out`` come straight from registers, and no path
runs from a link input to a link output without a register.

Resets
======

``rst_n`` and ``ring_rst_n`` are active low and asynchronous. Each passes
through a two-flop synchronizer in every domain that it resets, and both its
assertion and its release take effect two or three cycles of that clock later
(Kelowna-RGR interface, Resets).

==============  ==========================================  ===========================
Reset           Minimum low time                            Resets
==============  ==========================================  ===========================
``rst_n``       16 ``clk`` cycles                           the core and its registers
``ring_rst_n``  4 ``ring_clk`` and 36 ``clk`` cycles        the ring node and the bridge
                (40 ns at the functional clocks)
==============  ==========================================  ===========================

Inside the block the path from each reset pin to its first synchronizer
stage is bounded in the constraints by one core period. The top only needs to
deliver a clean level that stays low for the time above.

Register ring
=============

The ring is a daisy chain of nodes on ``ring_clk`` without flow control. The
top connects each field of ``ring_out_*`` to the same field of the next node's
``ring_in_*`` (``valid``, ``resp``, ``write``, ``error``, ``hops[7:0]``,
``addr[7:0]`` and ``data[31:0]``), and the previous node's ``ring_out_*`` to
this block's ``ring_in_*``. Both groups sit at the north end of the west edge,
the inputs above the outputs. The node forwards a packet one cycle after it
arrives and counts ``hops`` down on requests (Kelowna-RGR interface, Register
ring). Its outputs come from registers, and each hop between nodes has the
4 ns budget of the table above.

Scan
====

Every flop is on one of 17 chains, stitched in the flow by placement.

==========  ============  ==========================  ============
Chains      Clock         Ports                       Length (r28)
==========  ============  ==========================  ============
0 to 15     ``clk``       ``scan_in[15:0]``,          791 or 792
                          ``scan_out[15:0]``
16          ``ring_clk``  ``scan_in[16]``,            146
                          ``scan_out[16]``
==========  ============  ==========================  ============

``scan_en`` must be held low in functional mode. In shift mode it is high and
both clocks run at 100 MHz. While it is high the clock gates are open and the
chip, read and write enables of the SRAMs are held off. It switches at each
boundary between shift and capture, and the shift mode's constraints leave it
free, so that its paths to about 13,000 loads are timed at the shift clock:
6 ns from the port after its 4 ns input delay. Since it reaches the
registers of both clocks, it has that input delay against ``clk`` and
against ``ring_clk``, and each register is held to the delay against its own
clock. Its paths against the other clock's delay are no crossings; they keep
the plain setup check and have no hold check. The kit's scan flop has
only an inverted output, so a chain may invert. ``scan_chains.txt`` of the
hand-off gives each chain's flops in order with their parity.

Each chain ends on a register with a reset, so ``scan_out`` is known after a
reset. The four-state reset simulation of our own checks shows that on r28's
final netlist.

Hand-off views
==============

``make handoff`` writes the views into ``build/handoff`` from the final
database and the scan chains. The make variable ``HANDOFF_FINAL`` names the
final database (by default the late change's, ``build/eco/results/6_final``; the block
before the change is ``HANDOFF_FINAL=build/rgr/results/6_final``), and its GDS and
SPEF are taken from beside it. The target fails when an input or a view is
missing or empty, and when the SPEF leaves any loaded net of the database
without parasitics. It ends by writing a ``MANIFEST`` of checksums. It ran on
the r10 database (2 min 2 s from an empty folder with ``-j 4``), on r12's
finished database, on r16's final database (4 min 32 s with one job and
four threads a session), on r19's (4 min) and on r28's (5 min 15 s), whose
sizes the table gives.

============================  ===========  =================================================
View                          Size (r28)   Content
============================  ===========  =================================================
``rgr.gds``                   105.8 MB     layout, the flow's merged GDS
``rgr.lef``                   0.11 MB      abstract
``lib/rgr_MODE_CORNER.lib``   0.58 MB      timing model, func and shift at SS, TT and FF
``netlist/rgr.v``             8.4 MB       netlist without fillers, decaps and taps
``netlist/rgr_physical.v``    16.1 MB      every cell, with ``VDD`` and ``VSS``
``spef/rgr_CORNER.spef``      123.7 MB     parasitics, SS, TT and FF
``constraints/MODE.sdc``      5 kB         constraints of ``func`` and ``shift``
``scan_chains.txt``           0.68 MB      chain order and parity
``rgr_pins.csv``              0.03 MB      every signal pin with its edge and position
============================  ===========  =================================================

The SRAMs are empty cells in the GDS, because the kit gives them as abstracts
only. Sign-off's DRC and LVS took them as black boxes with their LEF pins, and
the chip's checks will have to do the same.

The kit has one set of RC rules, so there is a single extraction, made by the
flow's final report. The three SPEF files are copies of it, named for the
corner whose Liberty goes with them. Sign-off extracts the same way and uses
one extraction at every corner as well.

Each timing model is written in an OpenROAD session of its own with only that
corner's Liberty loaded, because with several corners loaded the fast model
takes the slow clock-to-output. The models carry the block's own on-chip
variation (5%, and 10% on the SRAMs) and clock trees. Their constraints differ
from the hand-off SDC in one way: they have no ``set_driving_cell``. The model
adds the input driver's delay to each arc, the clock pin's too, which would
make hold at the top look better than flat timing shows. With ``scan_en``
free, the shift models also hold the functional paths at the shift clocks.

``write_timing_model`` lists ``VDD`` and ``VSS`` as signal inputs. The script
turns them into ``pg_pin`` entries on voltage maps at the corner's supply, and
reads the edited model back to check it.

The hand-off SDC of each mode is the block's own constraint file with these
changes:

=============================================  ==============================================
Change                                         Reason
=============================================  ==============================================
``set_units -time ps -capacitance fF`` added   The file's numbers are in the kit's Liberty
                                               units, which a top in other units would read
                                               1,000 times too large or too small.
The sign-off procedure that finds the          It belongs to the sign-off installation, which
reference register is removed, and the         the chip team does not have. The register is
register found at SS is named in each          resolved on the final database at SS. At TT
``-reference_pin``                             and FF sign-off may take a neighbouring one.
``set_propagated_clock [all_clocks]`` added    The removed procedure also set the clocks
                                               propagated once the tree was built.
=============================================  ==============================================

The flow's own constraint file is not handed off. It frees ``scan_en`` and
bounds it for repair, which serves only the flow.

Figures that are estimates
==========================

The kit's SRAM views are typical-only. Any figure that rests on them is an
estimate:

- setup and hold at SS and FF on every path into or out of an SRAM, and with
  them the block's slack at both corners (sign-off derates the SRAMs by 10%
  each way to cover this),
- the power and both IR-drop figures,
- the SRAM pin capacitances and the clock-pin loads seen by the block's trees,
  which enter the clock latencies above and the timing models.

The port arcs of the timing models do not pass through an SRAM, since every
port is registered.

What was not done
=================

- The timing models and the hand-off SDC have not been tried at a top or
  compared with flat timing, since no top exists here.
- The hand-off GDS is a copy of the GDS that r28's sign-off checked. No other
  DRC or LVS was run on it.
- The reference registers of the hand-off SDC are resolved at SS only.
