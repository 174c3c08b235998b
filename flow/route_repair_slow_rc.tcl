# second repair of a routed base, at the resistance and capacitance of sign-off's slow corner
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_route_repair.odb 5_route.sdc
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(PAUA_TDN_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# the first repair times the flow's own extraction with margins and estimates new wires from
# placement. at sign-off's slow corner, 12% over that extraction in resistance and capacitance,
# that left the reset tree's recovery and a few reciprocal paths short at 10 ns, and a detoured
# net 0.21 ns over its slew limit at 87.5 MHz (runs/release22.rst). this pass times the slow
# corner at that RC (flow/route_extract_slow_rc.tcl) and the fast corner as extracted, and
# repairs slew, capacitance, setup and recovery.
read_spef -corner slow $::env(RESULTS_DIR)/5_5_slow_rc.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_5_route_repair.spef

proc report_slack {when} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set violations [sta::endpoint_violation_count max]
  puts [format "route_repair_slow_rc: %s, setup WNS %.3f ns (%d endpoints), hold WNS %.3f ns" $when $setup $violations $hold]
}

report_slack "slow corner at sign-off's RC"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# cells as routed, with their connections, since a pin swap changes those alone
proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
}

remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# the clock tree stays as built
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set_dont_touch [sta::find_net [$net getName]]
  }
}

# hold is left as the first repair made it, since sizing up a late path only adds to its hold slack
global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 15

# the design repair estimates wires from placement and misses a net whose route detours, so a net
# still over its slew limit at this RC gets an sg13g2_buf_4 beside its driver
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slow_nets {}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "route_repair_slow_rc: slew violation on $pin_name, which is not a pin of the design"
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  dict set slow_nets [$net getName] $net
}
dict for {name net} $slow_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell sg13g2_buf_4 -net [sta::find_net $name] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name slew_driver
      puts "route_repair_slow_rc: $name over its slew limit, buffered beside [[$iterm getInst] getName]"
    }
  }
}
puts "route_repair_slow_rc: [dict size $slow_nets] nets over their slew limit after the design repair"

# the extraction names each swapped net's old pin, so a pin swap is timed without its new wire,
# and a run with 25 swaps lost 0.23 ns of its repaired slack once the changed nets were routed
# again (runs/release22.rst)
repair_timing -setup -setup_margin 0.15 -skip_pin_swap -verbose
report_slack "repaired"

# only new and resized cells may move
set placed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lappend placed $inst
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets of new, resized, moved and pin-swapped cells are routed again
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "route_repair_slow_rc: $changed cells added, resized, moved or with swapped pins, [dict size $touched] nets touched"

source $::env(FLOW_DIR)/held_nets.tcl
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    lappend trunk_nets $net
  }
}
hold_nets $trunk_nets
global_route -end_incremental
foreach net $trunk_nets {
  $net clearGuides
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_6_route_repair_slow_rc_drc.rpt -droute_end_iter 64 -verbose 1
set unrouted {}
dict for {name net} $touched {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "route_repair_slow_rc: [llength $unrouted] nets left without wires, first [lrange $unrouted 0 4]"
}

set antenna_report $::env(REPORTS_DIR)/5_6_route_repair_slow_rc_antennas.log
source $::env(FLOW_DIR)/antennas.tcl
release_nets $trunk_nets

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set unused 0
foreach net [$block getNets] {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    incr unused
  }
}
puts "route_repair_slow_rc: $unused unused nets removed"
write_db $::env(RESULTS_DIR)/5_6_route_repair_slow_rc.odb

# extraction alters the wires in memory, so it comes after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor 1.12 -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(RESULTS_DIR)/5_6_slow_rc.spef
read_spef -corner slow $::env(RESULTS_DIR)/5_6_slow_rc.spef
report_slack "routed again, slow corner at sign-off's RC"
report_check_types -max_slew -max_capacitance -max_fanout -violators
