# power of a placed database, before the clock tree, on the activity of a gate simulation of its own
# netlist (tests/power_activity.sh), at the typical corner
set root [file normalize [file join [file dirname [info script]] ..]]
set odb $::env(POWER_ODB)
set saif $::env(POWER_SAIF)
set out $::env(POWER_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
file mkdir $out

read_liberty $platform/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram/${macro}_typ_1p20V_25C.lib
}
read_db $odb

set ::env(SIGNOFF_MODE) func
read_sdc $root/constraints/paua_tdn_100.sdc

# every clock net is still one unbuffered net, whose slew of several nanoseconds would set the
# registers' clock energy and, since OpenSTA allows a pin one toggle per transition, cut their
# activity, so the clock pins get the slew of a built tree
set_clock_transition 0.100 [all_clocks]
set_assigned_transition 0.100 [all_registers -clock_pins]

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_wire_rc -clock -layers {Metal4 Metal5}
estimate_parasitics -placement

# OpenSTA carries no activity through the macros' clocked read arcs, so the D pins that take read
# data directly count as idle, about 0.2 mW below a session that reads those arcs as combinational
read_saif -scope power_wrapper/bench/dut $saif
report_activity_annotation

# power is found on one thread: with four, a session whose activity was mostly propagated gave
# register power that changed from run to run by orders of magnitude
set_thread_count 1
report_power

# each instance, in the layout of the sign-off table that flow/power_groups.py reads
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
