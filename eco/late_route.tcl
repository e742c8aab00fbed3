# Late change: detailed route of the rerouted nets, filler and supplies

source $::env(SCRIPTS_DIR)/load.tcl
load_design late_edit.odb late_start.sdc

source [file join [file dirname [info script]] .. flow route_retry.tcl]

# The pin that stopped the repair stage's route with DRT-1231 stopped it again at the same pass
# in r12's next repair, on a net that neither run had touched. Its net is ripped up first here.
set block [ord::get_db_block]
set stream [open $::env(LATE_KNOWN_ROUTE_LOG)]
set known [lsort -unique [route_retry::blocked_pins [read $stream]]]
close $stream
foreach pin $known {
  set iterm [$block findITerm [string map {\\ {}} $pin]]
  if {$iterm eq "NULL"} { error "LATE pin $pin of DRT-1231 not found" }
  if {[[$iterm getNet] getWire] ne "NULL"} { odb::dbWire_destroy [[$iterm getNet] getWire] }
}
utl::report "LATE [llength $known] nets on pins without access in the repair stage's route ripped up first"

# The router writes its report after each pass, so that a try cut short still shows its markers.
route_retry::run -output_drc $::env(REPORTS_DIR)/5_late_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/late_maze.log -drc_report_iter_step 1 -verbose 1 \
  {*}$::env(LATE_ROUTE_ARGS)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "LATE the design has unrouted nets"
}
write_db $::env(RESULTS_DIR)/5_route.odb
