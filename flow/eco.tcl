# Repair on the routed database
#
# Run through the flow's 'make run' (RUN_SCRIPT=flow/eco.tcl) with both corners loaded. Reads
# 5_route.odb and writes the database named by RGR_ECO_DB.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# Sign-off times a corner at a time from the extracted wires, so the repair reads the same
# extraction at each corner. ASAP7 has one set of extraction rules.
proc extract_for_corners {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_state {label} {
  utl::report [format "ECO %s: setup %.1f ps, hold %.1f ps, setup TNS %.1f ps, hold TNS %.1f ps, slew misses %d, capacitance misses %d" \
    $label [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [expr {[sta::total_negative_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

set_propagated_clock [all_clocks]
extract_for_corners $::env(RESULTS_DIR)/5_eco_before.spef
report_state before

# Pins of every net, to find afterwards the nets that repair changed.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set pins_before [net_pins]

# repair
# Filler cells go first, so that new and resized cells find room. Legalization may move a few
# neighbours too; their nets count as changed below and are routed again.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

# The router keeps a net's old wires unless they go.
set pins_after [net_pins]
set changed 0
dict for {name terms} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
utl::report "ECO: $changed nets changed by repair"
global_route -end_incremental
global_connect

detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}

extract_for_corners $::env(RESULTS_DIR)/5_eco_after.spef
report_state after
write_db $::env(RGR_ECO_DB)
