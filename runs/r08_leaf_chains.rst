==================================================
r08: scan chains by clock leaf, and bank crossings
==================================================

This run took the r07 placement (commit c04800a) through the clock tree and
into global route, with one change after r05: the scan chains are stitched
after the tree instead of before it, a clock leaf at a time
(``flow/scan_stitch.tcl``, commit 4ccfbe9). All flops of a leaf are linked in
a row, the leaves in bands of equal flop count from south to north, east along
the even bands and west along the odd ones, and the order is then cut into 16
chains. A link between two leaves sees their skew, and at the fast corner that
is larger than a flop's clock-to-output, so every such link needed hold
buffers in r05.

Clock tree and repair
=====================

================================  ===============  ===============
Figure, after repair at the tree  r05              r08
================================  ===============  ===============
Hold endpoints before repair      7,885            1,670
Hold buffers inserted             13,763           3,270
Repair time                       260 s            47 s
Setup WNS, slow (ps)              -257.7           -0.2
Hold WNS, fast (ps)               -74.6            +3.4
================================  ===============  ===============

The setup figure also reflects the RTL change of r07. A scan shift simulation
through all 17 chains (``make scan_shift`` on a netlist written from this
database, without the tap cells) passed, ``SCAN PASS 17 chains, 1616 cycles``.

Global route
============

Global route did not converge. After 5 extra iterations it reported 21,613
overflows, and after 15 still 19,018, nearly all horizontal and in columns
over the banks (x = 100 to 120 um and 160 to 180 um), over the full height of
the core. We stopped it there. The congestion report names the nets, and a
count of the nets with pins on both sides of the banks at x = 147 to 181 um
gave the cause::

    crossing x=147..181: 1391 nets      (r05 tree: 1033)
    u_bank_array.bank_pair[1].u_channel.bank[0].ram_wdata[0]  D at (183,76)  OA21x2 at (99,76)
    u_bank_array.bank_pair[1].u_channel.capture0[9]           D at (190,6)   AO32x1 at (145,5)

The channel regions hold only the registers of their pair, since the netlist
is flat and only register names keep the hierarchy. The write lane select,
read capture and BIST compare gates of pair 1 were placed in the channel of
pair 0 and in the front region, up to 90 um west of their registers, and each
of their nets crossed the banks on M6. The r07 placement did this more than
r04 did.

Fix
===

``flow/macros.tcl`` now puts into a channel's group every gate whose loads are
only that pair's registers and banks (commit fe49722), about 1,500 gates a
channel, which fill 13% of each channel region. At the next placement the
crossing nets fell to 875 and global route ended with no overflow (run r09).
All three counts include the 273 nets to the response pins on the east edge,
which the count puts on both sides.

Not run: detailed routing and everything after it.
