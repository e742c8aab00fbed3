# After global routing

# No wire-length bound here. Under global-route parasitics every new buffer reroutes its nets, and
# with the bound the repair had not finished its first 1,000 of 64,000 drivers after 10 minutes.
source [file join [file dirname [info script]] lane_buffers.tcl]
repair_lanes global_routing 2

# clock-pin slew
# The hold buffers of the tree stage and the lane buffers crowd the leaves once more, so the
# leaves are judged again on this global route.
source [file join [file dirname [info script]] clock_leaf_slew.tcl]
repair_leaf_slew 45.0 4

# setup and hold after the lane and clock buffers
# The flow's own repair ran before the lanes and leaves changed, and hold was left out there. On
# r12 this route read hold at -54.7 ps on 1,141 endpoints at FF with no hold repair, from the
# tree's placement estimate. The hold margin is 10 ps, half the median gap that r10's failing
# endpoints showed between this estimate and sign-off's extraction. What is left is repaired on
# the routed database from sign-off's own parasitics.
# The leaf and lane edits leave nets marked for a new estimate that the global-route estimate
# does not clear, and repair then stops with EST-0104 (r11). A placement estimate clears them.
estimate_parasitics -placement
estimate_parasitics -global_routing
utl::report [format "Before repair: setup WNS %.1f ps, hold WNS %.1f ps on %d endpoints, %d pins over the slew limit" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [sta::endpoint_violation_count min] [sta::max_slew_violation_count]]
repair_timing -setup -setup_margin 0 -repair_tns 100
source [file join [file dirname [info script]] delay_cells.tcl]
with_delay_cells {repair_timing -hold -hold_margin 10 -max_buffer_percent 40}
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
check_placement -verbose
estimate_parasitics -placement
estimate_parasitics -global_routing
utl::report [format "After repair: setup WNS %.1f ps, hold WNS %.1f ps on %d endpoints, %d pins over the slew limit" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [sta::endpoint_violation_count min] [sta::max_slew_violation_count]]
