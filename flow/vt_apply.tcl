# Threshold-voltage swaps chosen by flow/vt_swap.tcl, made on the routed database
#
# The database is read as routed, with no extraction, so the router's patches stay. Each line of
# the list is: instance, master before, master after. A line whose instance is missing or has
# another master stops the step.
#
# Environment: RGR_VT_IN (a name in RESULTS_DIR), RGR_VT_LIST, RGR_VT_OUT (a path).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RGR_VT_IN) $::env(RGR_VT_SDC)
set block [ord::get_db_block]
set stream [open $::env(RGR_VT_LIST)]
set count 0
foreach line [split [read $stream] "\n"] {
  if {[string trim $line] eq ""} continue
  if {[llength $line] != 3} {
    error "VT unparsed line '$line' in $::env(RGR_VT_LIST)"
  }
  lassign $line name before after
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "VT instance $name not found"
  }
  if {[[$inst getMaster] getName] ne $before} {
    error "VT $name is [[$inst getMaster] getName], not $before"
  }
  set master [[ord::get_db] findMaster $after]
  if {$master eq "NULL" || ![$inst swapMaster $master]} {
    error "VT $name: no swap to $after"
  }
  incr count
}
close $stream
utl::report "VT $count cells swapped"
write_db $::env(RGR_VT_OUT)
