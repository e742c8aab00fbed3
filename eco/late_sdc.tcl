# Late change: the flow's constraints with the port budgets of the changed tree
#
# The written SDC that the change starts from names, in each port delay's -reference_pin, the
# register that was nearest the mean clock arrival on the start's tree. The change moves, splits
# and resizes leaf clock buffers, so on its result sign-off takes another register, and the
# threshold-voltage swaps timed the port paths against a stale one: in r26 the start's SDC named
# u_rsp.slot[5].beat[267] and sign-off u_bank_array.bank_pair[1].u_channel.read_returned[1], and
# the swap step read +6.5 ps of setup where sign-off read -4.3 ps on rsp_ready. This session reads
# the database with its own extraction, sources the flow's constraints on the built tree, so that
# each reference register is found again, and writes them for the swap steps.
#
# Environment: RGR_SDC_IN (database name in RESULTS_DIR), RGR_SDC_OUT (the SDC written).

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(RGR_SDC_IN)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/late_sdc.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/late_sdc.spef
}

set ::clock_tree_built 1
source $::env(RGR_FLOW_SDC)
set_propagated_clock [all_clocks]

write_sdc $::env(RGR_SDC_OUT)
set file [open $::env(RGR_SDC_OUT)]
set written [read $file]
close $file
set pins [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]*\}\]} $written]]
if {![llength $pins]} {
  error "late_sdc: the written constraints name no reference register"
}
# The logger reads braces as format fields ("argument not found"), so the names go without them.
utl::report "SDC reference registers: [string map {\{ {} \} {}} [join $pins {; }]]"
utl::report [format "SDC setup %.1f ps, hold %.1f ps on the change's own extraction" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
