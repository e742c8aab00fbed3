# Kelowna-RGR scan shift mode (ps, fF)

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan enable
# scan_en is high while the chains shift, which forces every clock gate on and every macro off, and
# it switches at each boundary between shift and capture. It is left free here, so that its paths
# to the scan multiplexers, the clock gates' test pins and the macro enable gating are timed at the
# shift clock. It reaches the registers of both clocks, so it takes the input delay of the other
# core inputs against clk and that of the ring inputs against ring_clk (6 ns of the 10 ns period
# against each).

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% each way instead of 5%. Their setup
# and hold times both grow by 10%, since a smaller hold time would help.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only
set_timing_derate -early 1.10 -cell_check $typical_only
set_timing_derate -late 1.10 -cell_check $typical_only

source /opt/signoff/sdc.tcl

# core ports
# Chains 0 to 15 and the link ports run on clk, chain 16 and the ring ports on ring_clk.
set core [at_mean_arrival clk]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat req_valid req_first req_hdr* req_data* req_last rsp_ready scan_en $core_scan_in]]
set core_outputs [get_ports [concat req_ready rsp_valid rsp_hdr* rsp_data* rsp_last $core_scan_out]]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# ring ports
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_* scan_in[16]}]
set ring_outputs [get_ports {ring_out_* scan_out[16]}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs
set_input_delay {*}$ring -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]

# resets
# rst_n and ring_rst_n are asynchronous and feed only the reset synchronizers. The zero input
# delay only makes check_setup see them clocked. Once the tree is built, that delay counts from the
# mean clock arrival (about 500 ps at SS), and the bound ignores only the capture clock's latency,
# so a bound of one core period leaves about 600 ps from the pin to the synchronizer's first
# stage, which keeps it near the west edge. Hold means nothing for an asynchronous input.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency 1111 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clk and ring_clk crossings
# The two shift clocks come from separate pins with no fixed phase. The chains never cross
# between them, and the bridge's own crossings keep the functional bound. The bounds start at the
# registers. scan_en, the one input that reaches the registers of both clocks, has an input delay
# against each clock, and only its delay against the capturing clock is a true budget: its paths
# against the other clock's delay are no crossings of the design. They keep the plain setup check,
# which they meet by over 4 ns at SS on the r25 layout, and the two hold lines below take them
# out of the hold check.
set_max_delay -ignore_clock_latency 1111 -from [all_registers -clock clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 1111 -from [all_registers -clock ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
