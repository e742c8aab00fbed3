# Repair on the routed database, from sign-off's parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

proc report_state {label} {
  utl::report [format "ECO %s: setup %.1f ps, hold %.1f ps, setup TNS %.1f ps, hold TNS %.1f ps, hold endpoints %d, slew misses %d, capacitance misses %d" \
    $label [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [expr {[sta::total_negative_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}] \
    [sta::endpoint_violation_count min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# parasitics
# Nets that repair changes lose their extracted parasitics and fall back to the placement
# estimate, so the estimate goes in first and sign-off's extraction replaces it on every net.
estimate_parasitics -placement
read_spef -corner slow $::env(RGR_ECO_SPEF_SLOW)
read_spef -corner fast $::env(RGR_ECO_SPEF_FAST)
report_state before

# placement and pins before repair
proc instance_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

set instances_before [instance_state]
set pins_before [net_pins]

# port registers to the mean clock arrival
# The changed clock nets keep the old parasitics until the estimate and sign-off's extraction
# are read again; then every unchanged net has sign-off's parasitics and every changed one the
# placement estimate.
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] eco_port_arrival.tcl]
port_arrival::run
estimate_parasitics -placement
read_spef -corner slow $::env(RGR_ECO_SPEF_SLOW)
read_spef -corner fast $::env(RGR_ECO_SPEF_FAST)
port_arrival::pass after 0
report_state "after port arrival"

# repair
# Repair runs on the placement estimate for the nets it changes, with no incremental global
# route: on r11's routed database the incremental route stopped in the first repair with
# GRT-0703 (a pin that no segment reaches). The guides for the changed nets come from a full
# global route after legalization.
remove_fillers
repair_design
repair_timing -setup -setup_margin 0
# The hold margin here is smaller than at global route, since these are sign-off's own
# parasitics; only the nets that the ECO reroutes change.
repair_timing -hold -hold_margin 5

# legalize new and resized cells only
# Every other cell is locked, so legalization can't push a routed neighbour off its wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $instances_before $name]} continue
  if {[lindex [dict get $instances_before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst $locked {
  if {[$inst getLocation] ne [lindex [dict get $instances_before [$inst getName]] 1]} {
    incr moved
  }
}
if {$moved} {
  error "ECO: $moved locked cells moved in legalization"
}

# rip up changed nets
# The router keeps a net's old wires unless they go.
proc destroy_wire {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set changed 0
set changed_file [open $::env(REPORTS_DIR)/5_eco_nets.txt w]
dict for {name terms} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} continue
  destroy_wire [$block findNet $name]
  puts $changed_file $name
  incr changed
}
close $changed_file
global_connect
global_route -allow_congestion

# A full reroute of a routed block takes over an hour, so the ECO stops if many more nets than
# the changed ones have lost their wires.
proc open_nets {} {
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend open $net
  }
  return $open
}
set open [llength [open_nets]]
utl::report "ECO: $changed nets changed by repair, $open nets to route"
if {$open > 2 * $changed + 100} {
  error "ECO: $open nets lost their wires for $changed changed by repair"
}

# detailed route
source [file join [file dirname [info script]] route_retry.tcl]
route_retry::run -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1

# fill and checks
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log

# own extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco.spef
}
report_state after
write_db $::env(RGR_ECO_DB)
