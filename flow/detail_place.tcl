# After detailed placement

source [file join [file dirname [info script]] lane_buffers.tcl]
repair_lanes placement 3 $::env(RGR_LANE_WIRE_UM)

# slack-rich lanes
# In r21 most buffers of the wire-length bound sat on paths with 500 to 800 ps of setup slack at
# SS, where a lane needs buffers for its slew alone. Those whose output keeps RGR_RICH_SLACK_PS go,
# and a slew repair with the usual margin for the extraction gap follows.
estimate_parasitics -placement
set rich {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match wire* [$inst getName]]} continue
  if {[get_property [sta::find_pin [$inst getName]/Y] slack_max] >= $::env(RGR_RICH_SLACK_PS)} {
    lappend rich [$inst getName]
  }
}
utl::report "Slack-rich lanes: [llength $rich] wire-length buffers with $::env(RGR_RICH_SLACK_PS) ps of slack or more"
if {[llength $rich]} {
  remove_buffers {*}$rich
  repair_lanes placement 3
}
utl::report [format "Slack-rich lanes: setup WNS %.1f ps, %d pins over the slew limit" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::max_slew_violation_count]]

# Buffers from repair_design arrive without supply connections.
global_connect
