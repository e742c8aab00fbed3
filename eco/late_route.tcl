# Late change: detailed route of the rerouted nets, filler and supplies

source $::env(SCRIPTS_DIR)/load.tcl
load_design late_edit.odb late_start.sdc

source [file join [file dirname [info script]] .. flow route_retry.tcl]

# The router writes its report after each pass, so that a try cut short still shows its markers.
route_retry::run -output_drc $::env(REPORTS_DIR)/5_late_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/late_maze.log -drc_report_iter_step 1 -verbose 1 \
  {*}$::env(LATE_ROUTE_ARGS)
route_retry::markers $::env(REPORTS_DIR)/5_late_route_drc.rpt LATE
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "LATE the design has unrouted nets"
}
write_db $::env(RESULTS_DIR)/late_route.odb
