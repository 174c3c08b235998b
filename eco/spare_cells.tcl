# release 1.3 spared base: spare groups in free row space of the routed base of release 1.1, and the
# corridor buffers of the south-pin revision with tied inputs, so that later changes need metal only.
# Every cell of the base keeps its place, the clock tree gains only the spare flops as sinks, and
# only the tie nets and the clock leaves that take a spare flop are routed again.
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

# the base's own extraction gives the leaves' arrivals
read_spef -corner slow [file rootname $::env(ECO_BASE)].spef
source $::env(PROJECT_DIR)/eco/spare_dump.tcl
set dump $::env(RESULTS_DIR)/6_0_spare_dump.txt
set plan $::env(RESULTS_DIR)/6_0_spare_plan.tcl
spare_dump $dump
puts [exec python3 $::env(PROJECT_DIR)/eco/spare_plan.py $dump $plan]

# the global router follows every edit from here on
global_route -start_incremental

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set ::touched {}
set ::spares {}

proc spare_cell {name master x y} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "spare_cells: no cell $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  set units [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  lappend ::spares $inst
  return $inst
}

proc spare_tie {tie pins} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block ${tie}_net]
  [[$block findInst $tie] findITerm L_LO] connect $net
  foreach item $pins {
    lassign $item name pin
    [[$block findInst $name] findITerm $pin] connect $net
  }
  dict set ::touched [$net getName] $net
}

# the clock leaves are dont_touch for the repairs, and keep the mark
proc spare_clock {name leaf} {
  set block [ord::get_db_block]
  set net [$block findNet $leaf]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [[$block findInst $name] findITerm CLK] connect $net
  $net setDoNotTouch $held
  dict set ::touched [$net getName] $net
}

source $plan

# the corridor between the last south bank and the east core edge, kept free for the depth pins
# of the south-pin revision, takes one sg13g2_buf_8 for each depth pin where eco/south_pins.tcl
# puts them, with its input tied
set core [$block getCoreArea]
set corridor_x0 ""
set corridor_y1 ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_2048x64_c2_bm_bist"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] != [$core yMin]} {
    continue
  }
  if {$corridor_x0 eq "" || [$box xMax] > $corridor_x0} {
    set corridor_x0 [$box xMax]
    set corridor_y1 [$box yMax]
  }
}
if {$corridor_x0 eq ""} {
  error "spare_cells: no history bank on the south core edge"
}
set corridor_x1 [$core xMax]
set released 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] >= $corridor_x0 - $units && [$box yMax] <= $corridor_y1 + $units} {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
if {$released != 1} {
  error "spare_cells: expected one placement blockage over the corridor, found $released"
}
set depth_pins 36
set pitch 2.88
set centre [expr {([microns $corridor_x0] + [microns $corridor_x1]) / 2}]
set first [expr {$centre - $pitch * ($depth_pins - 1) / 2}]
set buffer_y [expr {[microns $corridor_y1] - 40.0}]
set corridor_pins {}
for {set index 0} {$index < $depth_pins} {incr index} {
  set name [format spare_depth_%02d $index]
  spare_cell $name sg13g2_buf_8 [expr {$first + $index * $pitch}] [expr {$buffer_y - 4.0 * ($index % 8)}]
  lappend corridor_pins [list $name A]
}
set ties [expr {($depth_pins + 7) / 8}]
for {set tie 0} {$tie < $ties} {incr tie} {
  spare_cell spare_depth_tie$tie sg13g2_tielo [expr {$first + $tie * 8 * $pitch}] [expr {$buffer_y - 36.0}]
  spare_tie spare_depth_tie$tie [lrange $corridor_pins [expr {$tie * 8}] [expr {$tie * 8 + 7}]]
}
puts [format "spare_cells: %d corridor buffers from %.2f um, %d ties" $depth_pins $first $ties]

# the fill makes way and only the new cells are legalized; the rows are filled again after the
# antenna repair, which may need room for a diode
set fillers 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
puts "spare_cells: [llength $::spares] spare and tie cells, $fillers fill cells removed"
check_placement -verbose

# nothing of the base moved
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    continue
  }
  if {[dict exists $before $name] && [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "spare_cells: cells of the base moved: [lrange $moved 0 9]"
}

# each spare flop's branch from the nearest pin of its leaf
set longest 0
foreach inst $::spares {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  lassign [$clock getAvgXY] ok x y
  set nearest ""
  foreach iterm [[$clock getNet] getITerms] {
    if {$iterm eq $clock} {
      continue
    }
    lassign [$iterm getAvgXY] ok other_x other_y
    set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  set longest [expr {max($longest, $nearest)}]
  puts [format "spare_cells: %s on %s, %.1f um from its nearest pin" [$inst getName] [[$clock getNet] getName] [microns $nearest]]
}
puts [format "spare_cells: longest spare clock branch %.1f um" [microns $longest]]

# the tie nets and the touched leaves are routed, and no other wire is removed; the trunk nets
# with their double-width rule are held as the other ECO scripts hold them
source $::env(FLOW_DIR)/held_nets.tcl
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    lappend clock_nets $net
  }
}
hold_nets $clock_nets
puts "spare_cells: [dict size $::touched] nets to route"
dict for {name net} $::touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
foreach net $clock_nets {
  $net clearGuides
}
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_spare_cells_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
set unrouted {}
dict for {name net} $::touched {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "spare_cells: [llength $unrouted] nets left without wires, first [lrange $unrouted 0 4]"
}
write_db $::env(RESULTS_DIR)/6_0_spare_cells.odb

# the router also reroutes pieces of neighbouring nets, and those can break the antenna rule; they
# get layer jumpers and then spare diodes of the nearest group, so that the stage adds no cell but
# the spares
source $::env(PROJECT_DIR)/eco/metal_only.tcl
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set_dont_touch [sta::find_net [$net getName]]
  }
}
metal_antennas spare_cells
release_nets $clock_nets
filler_placement $::env(FILL_CELLS)
set refilled 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    incr refilled
  }
}
global_connect
puts "spare_cells: $refilled fill cells placed"
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
