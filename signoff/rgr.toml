# Kelowna-RGR sign-off configuration
include = ["signoff/rgr.limits.toml", "signoff/rgr_bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/rgr/results/1_synth.v"
odb = "build/rgr/results/6_final.odb"
gds = "build/rgr/results/6_final.gds"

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
