# timing of a placed or routed database at both corners, in one sign-off mode
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

define_corners slow fast
read_liberty -corner slow $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $srams {
  read_liberty -corner slow $pdk/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $pdk/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib
}
read_db $::env(TIMING_ODB)

set ::env(SIGNOFF_MODE) $::env(TIMING_MODE)
if {[string match "*4_*" $::env(TIMING_ODB)] || [string match "*5_*" $::env(TIMING_ODB)] || [string match "*6_*" $::env(TIMING_ODB)]} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
}
read_sdc constraints/paua_tdn.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[string match "*5_*" $::env(TIMING_ODB)] || [string match "*6_*" $::env(TIMING_ODB)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set setup_wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
  puts [format "%s setup wns %.3f tns %.3f hold wns %.3f tns %.3f" $corner $setup_wns $setup_tns $hold_wns $hold_tns]
}
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint -format summary
report_checks -scenes slow -path_delay max -fields {fanout cap slew} -digits 3
report_checks -scenes fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -format summary
