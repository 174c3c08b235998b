# setup ECO of the routed 100 MHz base at sign-off's slow-corner RC: buffers that drive a single
# pin a few um away on the failing paths are taken out and their nets routed again
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_6_route_repair_slow_rc.odb 5_route.sdc
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(PAUA_TDN_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/5_6_slow_rc.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_5_route_repair.spef

proc report_slack {when} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set violations [sta::endpoint_violation_count max]
  puts [format "route_unbuffer_100: %s, setup WNS %.3f ns (%d endpoints), hold WNS %.3f ns" $when $setup $violations $hold]
}
report_slack "slow corner at sign-off's RC"

# the reciprocal's paths at 10 ns carry up to 20 buffers left by the placement and repair stages
# (runs/release23.rst), and the repairs, which only size on the routed base, could not take them
# out. a buffer on a path within 0.1 ns of failing goes when it drives one pin within 20 um and
# the path through it keeps 0.2 ns of hold slack at the fast corner
set reach [expr {20 * $units}]
set on_paths {}
foreach path_end [find_timing_paths -path_delay max -slack_max 0.1 -group_path_count 200 -endpoint_path_count 4] {
  foreach pin [[$path_end path] pins] {
    dict set on_paths [get_full_name [$pin instance]] 1
  }
}

# slack queries update the timing and leave the paths above stale, so they come after the search
set candidates {}
foreach name [dict keys $on_paths] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm X]
  set net [$output getNet]
  if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  lassign [$output getAvgXY] found x y
  lassign [[lindex $loads 0] getAvgXY] found load_x load_y
  if {abs($x - $load_x) + abs($y - $load_y) >= $reach} {
    continue
  }
  if {[get_property [get_pins $name/X] slack_min] < 0.2} {
    continue
  }
  dict set candidates $name $inst
}
puts "route_unbuffer_100: [dict size $candidates] buffers to take out: [dict keys $candidates]"
if {![dict size $candidates]} {
  write_db $::env(RESULTS_DIR)/5_7_route_unbuffer.odb
  return
}

remove_fillers
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    lappend trunk_nets $net
  }
}

# each buffer's load moves to the buffer's input net, whose wire is routed again; the removal goes
# by hand, since remove_buffers under incremental global routing stopped on GRT-0703
# (runs/release22.rst)
global_route -start_incremental
set touched {}
dict for {name inst} $candidates {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      set load $iterm
    }
  }
  foreach net [list $input $output] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  $load disconnect
  [$inst findITerm A] disconnect
  [$inst findITerm X] disconnect
  $load connect $input
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  dict set touched [$input getName] $input
}

source $::env(FLOW_DIR)/held_nets.tcl
hold_nets $trunk_nets
global_route -end_incremental
foreach net $trunk_nets {
  $net clearGuides
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_7_route_unbuffer_drc.rpt -droute_end_iter 64 -verbose 1
set unrouted {}
dict for {name net} $touched {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "route_unbuffer_100: [llength $unrouted] nets left without wires, first [lrange $unrouted 0 4]"
}

set antenna_report $::env(REPORTS_DIR)/5_7_route_unbuffer_antennas.log
source $::env(FLOW_DIR)/antennas.tcl
release_nets $trunk_nets

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_7_route_unbuffer.odb

# extraction alters the wires in memory, so it comes after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor 1.12 -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(RESULTS_DIR)/5_7_slow_rc.spef
read_spef -corner slow $::env(RESULTS_DIR)/5_7_slow_rc.spef
report_slack "routed again, slow corner at sign-off's RC"
report_check_types -max_slew -max_capacitance -max_fanout -violators
