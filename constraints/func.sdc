# Kelowna-RGR functional mode (ps, fF)

# clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan held off
# Functional mode runs with the chains closed and every clock gate under its own enable.
set_case_analysis 0 [get_ports scan_en]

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

# request and response links
set core [at_mean_arrival clk]
set link_inputs [get_ports {req_valid req_first req_hdr* req_data* req_last rsp_ready}]
set link_outputs [get_ports {req_ready rsp_valid rsp_hdr* rsp_data* rsp_last}]
set_input_delay {*}$core -max 500 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 560 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# register ring
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# test ports
# Chains 0 to 15 run on clk and chain 16 on ring_clk, so each scan bit counts from its own chain's clock.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$core -max 500 $core_scan
set_input_delay {*}$core -min 0 $core_scan
set_input_delay {*}$ring -max 500 [get_ports {scan_in[16]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$core -max 560 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_output_delay {*}$ring -max 560 [get_ports {scan_out[16]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[16]}]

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
# The bridge holds its address and data while the request crosses two synchronizer stages, so one
# core period bounds the skew between the held bits and the request. No hold check across.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
