# parasitics of a repaired base at sign-off's slow-corner RC, 12% over the flow's own
# extraction; the extraction alters the wires in memory, so it runs in a session of its own
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_route_repair.odb 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor 1.12 -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(RESULTS_DIR)/5_5_slow_rc.spef
