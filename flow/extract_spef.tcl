# Extraction of a routed database into a SPEF, in a session of its own
#
# extract_parasitics rewrites every wire of its session's database and drops the router's
# patches, so the database read here is never written back.
#
# Environment: RGR_SPEF_IN and RGR_SPEF_SDC (names in RESULTS_DIR), RGR_SPEF_OUT (a path).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RGR_SPEF_IN) $::env(RGR_SPEF_SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RGR_SPEF_OUT)
