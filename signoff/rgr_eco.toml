# Kelowna-RGR sign-off of the late grid and clock-tree change
include = ["signoff/rgr_eco.limits.toml", "$bumps"]
design = "design.json"
patience = 4

# The bump plan follows the start database's M9 straps. A start database from another floorplan
# takes its own plan, written by scripts/bumps.py (-D bumps=FILE).
[vars]
bumps = "signoff/rgr_bumps.toml"
final = "build/eco/results/6_final"

[files]
synth = "build/rgr/results/1_synth.v"
odb = "$final.odb"
gds = "$final.gds"

[frozen]
start = "build/eco/results/late_start.odb"
keep = ["logic", "pins", "outline"]
reason = "the late change adds straps, moves, resizes and splits leaf clock buffers, moves port registers between clock nets, repairs timing with buffers and sizes, and routes the design again; logic, pins and outline stay"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by placement"

[power]
mode = "func"

# timing through the change, both modes at the slow and the fast corner
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.0

[[goal]]
figure = "setup_slack_func_FF_ns"
min = 0.0

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.0

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.0

[[goal]]
figure = "setup_slack_shift_FF_ns"
min = 0.0

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0

# clock-domain crossings of the register ring bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_bridge.request", "u_ring.u_bridge.acknowledge"]
reason = "four-phase request and acknowledge of the bridge, each through an rgr_sync two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_bridge.held_addr", "u_ring.u_bridge.held_write", "u_ring.u_bridge.held_wdata"]
to = ["u_ring.u_bridge.reg_addr", "u_ring.u_bridge.reg_write", "u_ring.u_bridge.reg_wdata"]
reason = "held stable on ring_clk while the request is up, and taken on clk only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_bridge.core_result_data", "u_ring.u_bridge.core_result_error"]
to = ["u_ring.u_bridge.response_data", "u_ring.u_bridge.response_error"]
reason = "held stable on clk while the acknowledge is up, and taken on ring_clk only after the synchronized acknowledge rises"

# asynchronous resets, each into its own synchronizer per domain
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset_sync.u_sync.first_stage"]
reason = "core reset, synchronized to clk before it resets any flop"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.u_sync.first_stage", "u_bridge_reset_sync.u_sync.first_stage"]
reason = "ring reset, synchronized to ring_clk for the ring node and to clk for the bridge's core half"

# The shift mode leaves scan_en free, so the reset synchronizers' first stages take the raw resets
# through their scan multiplexers there too.
[[crossing]]
scheme = "reset"
modes = ["shift"]
from = ["rst_n"]
to = ["u_core_reset_sync.u_sync.first_stage"]
reason = "core reset in the shift mode, synchronized to clk before it resets any flop"

[[crossing]]
scheme = "reset"
modes = ["shift"]
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.u_sync.first_stage", "u_bridge_reset_sync.u_sync.first_stage"]
reason = "ring reset in the shift mode, synchronized to ring_clk for the ring node and to clk for the bridge's core half"
