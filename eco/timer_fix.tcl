# release 1.2 on the routed base database of release 1.1: a complete subframe's pending timer
# lines start at a later subframe's line h or cut instead of being ended by it, and a later line
# that starts while they are out gives way for its whole length (eco/frame_timing.patch). Only
# the gates at the timer's decisions change, with one new register, and every other cell, the
# clock tree, the macros and the ports stay as they are.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# synthesis named none of the decisions, so eco/timer_nets.py finds them by their function
set netlist $::env(RESULTS_DIR)/6_0_timer_base.v
write_verilog $netlist
set typical $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
puts [exec python3 $::env(PROJECT_DIR)/eco/timer_nets.py $typical $netlist $::env(RESULTS_DIR)/6_0_timer_nets.tcl]
source $::env(RESULTS_DIR)/6_0_timer_nets.tcl

# the global router follows every edit from here on
global_route -start_incremental

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set touched {}

proc net_of {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "timer_fix: no net $name"
  }
  return $net
}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

# drive strength of the gate that drives a net, for the gate put in series with it
proc strength {net} {
  set driver [lindex [driver_iterms $net] 0]
  if {$driver eq ""} {
    return 1
  }
  # the two-input gates used here come in sizes 1 and 2
  return [expr {min(2, [lindex [split [[[$driver getInst] getMaster] getName] _] end])}]
}

proc driver_iterms {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  return $drivers
}

# a new cell, its pins on the nets given, placed later
proc add_cell {name master pins} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "timer_fix: no cell $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  dict for {pin net_name} $pins {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
    # the clock leaves are dont_touch for the repairs, and keep the mark
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm $pin] connect $net
    $net setDoNotTouch $held
    touch $net
  }
  lappend ::added_cells $inst
  return $inst
}

# every load of a net except the new cells and the pins given moves to another net
proc move_loads {from to {keep {}}} {
  set moved 0
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal] || [lsearch -exact $::added_cells [$iterm getInst]] >= 0 || [lsearch -exact $keep $iterm] >= 0} {
      continue
    }
    $iterm disconnect
    $iterm connect $to
    incr moved
  }
  touch $from
  touch $to
  return $moved
}

set ::added_cells {}
set prefix u_filter.u_frame_timing
set abort [net_of $::timer_net(abort)]
set cut [net_of $::timer_net(cut)]

# outstanding: a complete subframe's timer lines are not all out
add_cell timer_fix_outstanding sg13g2_and2_1 \
  [list A $prefix.timer_active B $prefix.timer_complete X timer_fix_outstanding_net]
add_cell timer_fix_outstanding_n sg13g2_inv_1 [list A timer_fix_outstanding_net Y timer_fix_outstanding_n_net]

# a later line from h on, or a cut, starts the next pending line at once
add_cell timer_fix_later_n sg13g2_nor2_1 \
  [list A $::timer_net(abort) B $::timer_net(cut) Y timer_fix_later_n_net]
add_cell timer_fix_pending sg13g2_nor3_1 \
  [list A $prefix.timer_running B $::timer_net(arm_full) C timer_fix_outstanding_n_net Y timer_fix_pending_net]
add_cell timer_fix_early sg13g2_nor2b_1 [list A timer_fix_later_n_net B_N timer_fix_pending_net Y timer_fix_early_net]

# such a line or cut no longer ends the timer, and the cut's own lines are dropped; the later
# subframe's own line 171 still ends it, since it arms the timer again
set size [strength $abort]
add_cell timer_fix_abort sg13g2_a21o_$size \
  [list A1 $::timer_net(abort) A2 timer_fix_outstanding_n_net B1 $::timer_net(arm_full) X timer_fix_abort_net]
move_loads $abort [net_of timer_fix_abort_net]
set size [strength $cut]
add_cell timer_fix_cut sg13g2_and2_$size [list A $::timer_net(cut) B timer_fix_outstanding_n_net X timer_fix_cut_net]

# FORMAT_ERROR still counts the cut, so its own gates keep the cut as the mark made it
set error_pins {}
foreach pin $::timer_net(error_loads) {
  lappend error_pins [$block findITerm $pin]
}
move_loads $cut [net_of timer_fix_cut_net] $error_pins
if {[llength $::timer_net(error_inverted_loads)]} {
  add_cell timer_fix_cut_mark_n sg13g2_inv_1 [list A $::timer_net(cut) Y timer_fix_cut_mark_n_net]
  foreach pin $::timer_net(error_inverted_loads) {
    set iterm [$block findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [net_of timer_fix_cut_mark_n_net]
  }
}

# the early start joins the timer's own count wherever synthesis compares it
set index 0
foreach item $::timer_net(fire_due) {
  lassign $item name positive
  set net [net_of $name]
  set size [strength $net]
  if {$positive} {
    add_cell timer_fix_fire_due_$index sg13g2_or2_$size [list A $name B timer_fix_early_net X timer_fix_fire_due_${index}_net]
  } else {
    add_cell timer_fix_fire_due_$index sg13g2_nor2b_$size [list A timer_fix_early_net B_N $name Y timer_fix_fire_due_${index}_net]
  }
  move_loads $net [net_of timer_fix_fire_due_${index}_net]
  incr index
}

# the register that keeps a later line's share of the centre path given away
add_cell timer_fix_give_way sg13g2_mux2_1 \
  [list A0 $prefix.giving_way A1 timer_fix_outstanding_net S $::timer_net(new_line) X timer_fix_give_way_net]
set index 0
foreach item $::timer_net(input_centre) {
  lassign $item name positive
  set net [net_of $name]
  if {$positive} {
    add_cell timer_fix_centre_$index sg13g2_nor2b_1 [list A timer_fix_give_way_net B_N $name Y timer_fix_centre_${index}_net]
  } else {
    add_cell timer_fix_centre_$index sg13g2_or2_1 [list A timer_fix_give_way_net B $name X timer_fix_centre_${index}_net]
  }
  move_loads $net [net_of timer_fix_centre_${index}_net]
  incr index
}

# the new register: a scan flop like its neighbours, on their reset and scan enable, clocked by a
# leaf net near the frame timing that has a free fanout slot, and stitched into the chain in front
# of a flop of that leaf
set model [$block findInst "$prefix.timer_active\$_DFFE_PN0P_"]
if {$model eq "NULL"} {
  error "timer_fix: no register timer_active"
}
set flop_master [[$model getMaster] getName]
set reset [[$model findITerm RESET_B] getNet]
set scan_enable [[$model findITerm SCE] getNet]
set anchor [[lindex [driver_iterms [net_of $::timer_net(new_line)]] 0] getInst]
lassign [$anchor getLocation] anchor_x anchor_y
set best ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
      lappend sinks [$iterm getInst]
    }
  }
  if {[llength $sinks] == 0 || [llength [$net getITerms]] > 8} {
    continue
  }
  foreach sink $sinks {
    lassign [$sink getLocation] x y
    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net $sink]
    }
  }
}
if {$best eq ""} {
  error "timer_fix: no clock leaf with a free slot"
}
lassign $best distance leaf successor
set chain_in [[$successor findITerm SCD] getNet]
add_cell "$prefix.giving_way\$_DFF_PN0_" $flop_master [list CLK [$leaf getName] D timer_fix_give_way_net \
  Q $prefix.giving_way RESET_B [$reset getName] SCE [$scan_enable getName] SCD [$chain_in getName]]
[$successor findITerm SCD] disconnect
[$successor findITerm SCD] connect [net_of $prefix.giving_way]
touch $chain_in
puts [format "timer_fix: giving_way on clock leaf %s (%d sinks), in front of %s, %.1f um from the line-start logic" \
  [$leaf getName] [expr {[llength [$leaf getITerms]] - 1}] [$successor getName] [microns $distance]]

# each new cell goes into the nearest run of fillers that is wide enough, next to the cells that
# its nets reach, and the rest of that run is filled again
set fill_masters {}
foreach name {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} {
  lappend fill_masters [[ord::get_db] findMaster $name]
}
proc fillers_by_row {} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  dict for {y list} $rows {
    dict set rows $y [lsort -integer -index 0 $list]
  }
  return $rows
}
proc target {inst} {
  set xs 0
  set ys 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [lsearch -exact $::added_cells $cell] >= 0 && ![$cell isPlaced]} {
        continue
      }
      lassign [$cell getLocation] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
      incr count
    }
  }
  if {$count == 0} {
    error "timer_fix: [$inst getName] reaches no placed cell"
  }
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set removed_fillers {}
set added_fillers {}
foreach inst $::added_cells {
  set rows [fillers_by_row]
  lassign [target $inst] tx ty
  set width [[$inst getMaster] getWidth]
  set best ""
  dict for {y list} $rows {
    set start ""
    set members {}
    foreach item [concat $list [list {-1 -1 {}}]] {
      lassign $item x0 x1 filler
      if {$start ne "" && $x0 == $end} {
        lappend members $filler
        set end $x1
      } else {
        if {$start ne "" && $end - $start >= $width} {
          set distance [expr {abs($start + $width / 2 - $tx) + abs($y - $ty)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $y $start $end $members]
          }
        }
        set start $x0
        set end $x1
        set members [list $filler]
      }
    }
  }
  if {$best eq ""} {
    error "timer_fix: no room for [$inst getName]"
  }
  lassign $best distance y start end members
  set orient [[lindex $members 0] getOrient]
  set free_end $start
  foreach filler $members {
    if {$free_end >= $start + $width} {
      break
    }
    set free_end [[$filler getBBox] xMax]
    lappend removed_fillers [$filler getName]
    odb::dbInst_destroy $filler
  }
  $inst setOrient $orient
  $inst setLocation $start $y
  $inst setPlacementStatus PLACED
  set x [expr {$start + $width}]
  foreach master $fill_masters {
    while {$x + [$master getWidth] <= $free_end} {
      set filler [odb::dbInst_create $block $master "timer_fix_fill_[llength $added_fillers]"]
      $filler setOrient $orient
      $filler setLocation $x $y
      $filler setPlacementStatus PLACED
      lappend added_fillers [$filler getName]
      set x [expr {$x + [$master getWidth]}]
    }
  }
  puts [format "timer_fix: %s at (%.2f, %.2f), %.1f um from its nets' cells" [$inst getName] \
    [microns $start] [microns $y] [microns $distance]]
}
global_connect
puts "timer_fix: [llength $::added_cells] cells added, [llength $removed_fillers] fillers removed, [llength $added_fillers] added"
check_placement -verbose

# the new paths, before routing
estimate_parasitics -placement
foreach name {timer_fix_fire_due_0 timer_fix_give_way timer_fix_abort timer_fix_cut} {
  report_checks -through [get_pins $name/*] -path_delay max -digits 3 -format end
  report_checks -through [get_pins $name/*] -path_delay min -digits 3 -format end
}
report_checks -to [get_pins "$prefix.giving_way\$_DFF_PN0_/D"] -path_delay min_max -digits 3

# nothing of the base moved; a cell of the base that changed its pins is listed
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "timer_fix: cells of the base moved: [join $moved]"
}

# the touched nets are routed again and no other wire is removed; the trunk nets with their
# double-width rule are held as eco/south_pins.tcl holds them
source $::env(FLOW_DIR)/held_nets.tcl
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    lappend clock_nets $net
  }
}
hold_nets $clock_nets
puts "timer_fix: [dict size $touched] nets to route"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
foreach net $clock_nets {
  $net clearGuides
}
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_timer_fix_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
set unrouted {}
dict for {name net} $touched {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "timer_fix: [llength $unrouted] nets left without wires, first [lrange $unrouted 0 4]"
}
write_db $::env(RESULTS_DIR)/6_0_timer_fix.odb
set antenna_report $::env(REPORTS_DIR)/6_0_timer_fix_antennas.log
source $::env(FLOW_DIR)/antennas.tcl
release_nets $clock_nets
global_connect
check_placement -verbose

estimate_parasitics -placement
report_checks -through [get_pins timer_fix_*/*] -path_delay max -digits 3 -format end -group_path_count 10
report_checks -through [get_pins timer_fix_*/*] -path_delay min -digits 3 -format end -group_path_count 10

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
