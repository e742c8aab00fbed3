# Repair on the routed database, from sign-off's parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
# load_design leaves out the flow's dont-use list, which the stage scripts of the flow apply
# themselves. Without it the repair below could pick any cell of the kit.
set_dont_use $::env(DONT_USE_CELLS)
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
source [file join [file dirname [info script]] eco_state.tcl]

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
# GRT-0703 (a pin that no segment reaches). The guides come from one global route after
# legalization.
remove_fillers
repair_design
# The setup margin covers the same route change: r13's repair left +6.5 ps on its own timing
# and sign-off read -3.6 ps on the routed result.
repair_timing -setup -setup_margin 10
# The hold margin covers what the route changes on the repaired paths: in r13 a 5 ps margin
# on sign-off's parasitics left five misses of up to 4.8 ps at FF after the route.
source [file join [file dirname [info script]] delay_cells.tcl]
with_delay_cells {repair_timing -hold -hold_margin 10}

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

# route
# Only the nets whose pins changed lose their wires; every other net keeps r12's route, and so
# its timing. r14 routed the whole design again from one global route instead: the router
# reached 0 markers, but the new route moved setup to -56.5 ps, hold to -44.6 ps on 169
# endpoints, and left 60 signal pins and 15 clock pins over their slew limits (run record r14).
# The layout failures of r13, which kept the wires, came from the database being written after
# the own extraction, which drops the router's patches (below).
lassign [state_changes $instances_before $pins_before] changed_insts changed_nets
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::report "ECO: [llength $changed_insts] new or resized cells, [llength $changed_nets] nets with changed pins routed again"
set stream [open [file join [file dirname [info script]] eco_known_pins.txt]]
foreach line [split [read $stream] "\n"] {
  set pin [string trim $line]
  if {$pin eq "" || [string index $pin 0] eq "#"} continue
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: pin $pin of eco_known_pins.txt not found"
  }
  if {[[$iterm getNet] getWire] ne "NULL"} {
    odb::dbWire_destroy [[$iterm getNet] getWire]
  }
  utl::report "ECO: net [[$iterm getNet] getName] of $pin ripped up first (DRT-1231 in earlier repairs)"
}
close $stream
set changed_file [open $::env(REPORTS_DIR)/5_eco_nets.txt w]
foreach net $changed_nets {
  puts $changed_file [$net getName]
}
close $changed_file
global_connect
source [file join [file dirname [info script]] routing_layers.tcl]
global_route -congestion_report_file $::env(REPORTS_DIR)/5_eco_congestion.rpt -allow_congestion
source [file join [file dirname [info script]] route_retry.tcl]
route_retry::run -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
route_retry::markers $::env(REPORTS_DIR)/5_eco_drc.rpt ECO:

# fill and checks
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log

# The database is written before the own extraction, which rewrites every wire and drops the
# router's patches: r13's and r14's repaired databases, written after it, had none of the
# 115,852 RECT patches of r12's route, and r13 failed sign-off's deck with 19,353 V1 enclosures
# by M2.
write_db $::env(RGR_ECO_DB)

# own extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco.spef
}
report_state after
