# release 1.3 base: the timer change of eco/frame_timing.patch made on the spared base in metal only.
# The gates of eco/timer_fix.tcl are mapped onto the nearest free spare cells, giving_way goes on
# a spare flop that is stitched into its leaf's chain, and no cell is added, removed or moved.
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

# the decisions, found by their function as for release 1.2
set netlist $::env(RESULTS_DIR)/6_0_timer_base.v
write_verilog $netlist
set typical $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
puts [exec python3 $::env(PROJECT_DIR)/eco/timer_nets.py $typical $netlist $::env(RESULTS_DIR)/6_0_timer_nets.tcl]
source $::env(RESULTS_DIR)/6_0_timer_nets.tcl

source $::env(PROJECT_DIR)/eco/metal_only.tcl
metal_snapshot
global_route -start_incremental

set prefix u_filter.u_frame_timing
proc net_of {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "timer_metal: no net $name"
  }
  return $net
}

# the change lies where the drivers of the timer's decisions are
set names [list $::timer_net(abort) $::timer_net(cut) $::timer_net(new_line)]
foreach item [concat $::timer_net(fire_due) $::timer_net(input_centre)] {
  lappend names [lindex $item 0]
}
set anchor_x 0
set anchor_y 0
foreach name $names {
  lassign [[[lindex [metal_drivers [net_of $name]] 0] getInst] getLocation] x y
  set anchor_x [expr {$anchor_x + $x / [llength $names]}]
  set anchor_y [expr {$anchor_y + $y / [llength $names]}]
}
set ::metal_anchor [list $anchor_x $anchor_y]

# the gates of release 1.2 in the spare kinds. The paths from a later line, a cut or arm_full
# through the early start to the timer's count have the least slack, so their gates are taken
# first and come from the nearest group, with arm_full entering late: the early start is formed
# inverted, the OR with the count is a NAND of both inverted, and a buffer drives the wire back
set ::mapped {}
proc gate {kind name pins} {
  set spare [metal_take $kind]
  metal_wire $spare $pins
  lappend ::mapped [list $name $spare]
  return $spare
}

set abort [net_of $::timer_net(abort)]
set cut [net_of $::timer_net(cut)]
gate nor2 later_n [list A $::timer_net(abort) B $::timer_net(cut) Y timer_metal_later_n_net]
gate inv later [list A timer_metal_later_n_net Y timer_metal_later_net]
gate nand2 early_n [list A timer_metal_later_net B timer_metal_ready_net Y timer_metal_early_n_net]
set index 0
foreach item $::timer_net(fire_due) {
  lassign $item name positive
  if {$positive} {
    gate inv fire_due_n_$index [list A $name Y timer_metal_fire_due_n_${index}_net]
    gate nand2 fire_due_or_$index [list A timer_metal_fire_due_n_${index}_net B timer_metal_early_n_net \
      Y timer_metal_fire_due_or_${index}_net]
  } else {
    gate mux2 fire_due_or_$index [list A1 $name S timer_metal_early_n_net X timer_metal_fire_due_or_${index}_net]
  }
  set driver [gate buf_strong fire_due_$index [list A timer_metal_fire_due_or_${index}_net]]
  metal_move_loads [net_of $name] timer_metal_fire_due_${index}_net $driver X
  incr index
}
gate mux2 ready [list A0 timer_metal_waiting_net S $::timer_net(arm_full) X timer_metal_ready_net]
gate nor2 waiting [list A $prefix.timer_running B timer_metal_outstanding_n_net Y timer_metal_waiting_net]

# a later line or a cut no longer ends the timer while lines are out; the later subframe's own
# line 171 still does, since it arms the timer again
gate a21oi abort_n [list A1 $::timer_net(abort) A2 timer_metal_outstanding_n_net B1 $::timer_net(arm_full) \
  Y timer_metal_abort_n_net]
set abort_driver [gate inv_strong abort [list A timer_metal_abort_n_net]]
metal_move_loads $abort timer_metal_abort_net $abort_driver Y
gate nand2 outstanding_n [list A $prefix.timer_active B $prefix.timer_complete Y timer_metal_outstanding_n_net]
gate inv outstanding [list A timer_metal_outstanding_n_net Y timer_metal_outstanding_net]

# FORMAT_ERROR still counts the cut, so its own gates keep the cut as the mark made it
set cut_driver [gate mux2 cut [list A1 $::timer_net(cut) S timer_metal_outstanding_n_net]]
set error_pins {}
foreach pin $::timer_net(error_loads) {
  lappend error_pins [$block findITerm $pin]
}
metal_move_loads $cut timer_metal_cut_net $cut_driver X $error_pins
if {[llength $::timer_net(error_inverted_loads)]} {
  gate inv cut_mark_n [list A $::timer_net(cut) Y timer_metal_cut_mark_n_net]
  foreach pin $::timer_net(error_inverted_loads) {
    metal_connect [$block findITerm $pin] timer_metal_cut_mark_n_net
  }
}

# the later line's share of the centre path, given away while it lasts
gate mux2 give_way [list A0 timer_metal_giving_way_net A1 timer_metal_outstanding_net S $::timer_net(new_line) \
  X timer_metal_give_way_net]
set index 0
foreach item $::timer_net(input_centre) {
  lassign $item name positive
  if {$positive} {
    set driver [gate mux2 centre_$index [list A0 $name S timer_metal_give_way_net]]
    metal_move_loads [net_of $name] timer_metal_centre_${index}_net $driver X
  } else {
    gate nor2 centre_n_$index [list A $name B timer_metal_give_way_net Y timer_metal_centre_n_${index}_net]
    set driver [gate inv_strong centre_$index [list A timer_metal_centre_n_${index}_net]]
    metal_move_loads [net_of $name] timer_metal_centre_${index}_net $driver Y
  }
  incr index
}

# giving_way: the free spare flop nearest to the change, on the reset and scan enable of the
# timer's registers, and in front of a scan flop of its own clock leaf in that flop's chain
set model [$block findInst "$prefix.timer_active\$_DFFE_PN0P_"]
if {$model eq "NULL"} {
  error "timer_metal: no register timer_active"
}
set reset [[$model findITerm RESET_B] getNet]
set scan_enable [[$model findITerm SCE] getNet]
set flop [metal_take flop]
set leaf [[$flop findITerm CLK] getNet]
lassign [$flop getLocation] flop_x flop_y
set successor ""
foreach iterm [$leaf getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $flop || [$iterm isOutputSignal] || [$inst findITerm SCD] eq "NULL" || [metal_is_spare $inst]} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
  if {$successor eq "" || $distance < [lindex $successor 0]} {
    set successor [list $distance $inst]
  }
}
if {$successor eq ""} {
  error "timer_metal: the leaf [$leaf getName] of [$flop getName] has no scan flop to follow"
}
set successor [lindex $successor 1]
set chain_in [[$successor findITerm SCD] getNet]
metal_wire $flop [list D timer_metal_give_way_net Q timer_metal_giving_way_net RESET_B [$reset getName] \
  SCE [$scan_enable getName] SCD [$chain_in getName]]
metal_connect [$successor findITerm SCD] timer_metal_giving_way_net
lappend ::mapped [list giving_way $flop]
puts [format "timer_metal: giving_way on %s, clock leaf %s, in front of %s" [$flop getName] [$leaf getName] \
  [$successor getName]]

# the mapping and its slack on the placement estimate, before any wire changes
estimate_parasitics -placement
puts "timer_metal: mapping, distances from the decisions' drivers at ([format %.1f [microns $anchor_x]], [format %.1f [microns $anchor_y]]) um"
foreach item $::mapped {
  lassign $item name spare
  lassign [$spare getLocation] x y
  puts [format "timer_metal:   %-14s %-24s %-18s %7.1f um" $name [$spare getName] [[$spare getMaster] getName] \
    [microns [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]]]
}
set decisions [list early_n fire_due_0 abort cut centre_0 centre_1 giving_way]
foreach item $::mapped {
  lassign $item name spare
  if {[lsearch -exact $decisions $name] < 0} {
    continue
  }
  foreach corner {slow fast} {
    set pins [get_pins -of_objects [get_cells [$spare getName]] -filter "direction == output"]
    foreach side {max min} {
      set path [find_timing_paths -through $pins -path_delay $side -corner $corner]
      if {[llength $path]} {
        puts [format "timer_metal:   slack through %-10s %s %-4s %7.3f ns" $name $corner $side [get_property $path slack]]
      }
    }
  }
}

metal_route timer_metal
metal_check timer_metal

estimate_parasitics -placement
report_checks -through [get_pins -of_objects [get_cells [lmap item $::mapped {[lindex $item 1] getName}]]] \
  -path_delay max -digits 3 -format end -group_path_count 10

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
