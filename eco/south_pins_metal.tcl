# release 1.3 south-pin revision on the release 1.3 base, in metal only: the depth pins move to the
# east half of the south edge, where eco/south_pins.tcl puts them, and each is driven by the
# corridor buffer that the spare stage left for it with its input tied
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

source $::env(PROJECT_DIR)/eco/metal_only.tcl
metal_snapshot
global_route -start_incremental

# the corridor between the last bank of the south row and the east core edge
set core [$block getCoreArea]
set corridor_x0 ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_2048x64_c2_bm_bist"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin] && ($corridor_x0 eq "" || [$box xMax] > $corridor_x0)} {
    set corridor_x0 [$box xMax]
  }
}
if {$corridor_x0 eq ""} {
  error "south_pins_metal: no history bank on the south core edge"
}
set corridor_x1 [$core xMax]

# depth pins in port order along the south edge, centred in the corridor, on Metal2 at a pitch of
# 6 tracks, as in eco/south_pins.tcl
set ports {depth_valid depth_frame_start depth_subframe_start depth_line_start}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend ports "depth_data\[$bit\]"
}
foreach bterm [$block getBTerms] {
  if {[string match depth_* [$bterm getName]] && [lsearch -exact $ports [$bterm getName]] < 0} {
    error "south_pins_metal: port [$bterm getName] has no place in the south pin order"
  }
}
set pitch 2.88
set centre [expr {([microns $corridor_x0] + [microns $corridor_x1]) / 2}]
set first [expr {$centre - $pitch * ([llength $ports] - 1) / 2}]
set die_y0 [microns [[$block getDieArea] yMin]]

# each port's net keeps its driver, the base's port buffer, and feeds the corridor buffer of the
# same index, whose output takes the port
set index 0
foreach port $ports {
  set bterm [$block findBTerm $port]
  set buffer [$block findInst [format spare_depth_%02d $index]]
  if {$buffer eq "NULL" || ![metal_free $buffer]} {
    error "south_pins_metal: no free corridor buffer [format spare_depth_%02d $index]"
  }
  lappend ::metal_used $buffer
  set net [$bterm getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net rename [format depth_south_in_%02d $index]
  $bterm disconnect
  set port_net [odb::dbNet_create $block $port]
  $bterm connect $port_net
  metal_touch $port_net
  metal_connect [$buffer findITerm X] $port
  metal_connect [$buffer findITerm A] [$net getName]
  set x [expr {round(($first + $index * $pitch) / 0.48) * 0.48}]
  place_pin -pin_name $port -layer Metal2 -location [list $x $die_y0] -force_to_die_boundary
  incr index
}
puts "south_pins_metal: [llength $ports] depth pins on the south edge from [format %.2f $first] um, each behind its corridor buffer"

metal_route south_pins_metal
metal_check south_pins_metal

estimate_parasitics -placement
report_checks -path_delay max -to [get_ports depth_*] -format full_clock_expanded -digits 3
report_checks -path_delay min -to [get_ports depth_*] -digits 3

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
