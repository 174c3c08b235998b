# the flow's own detail-place hook
source $::env(FLOW_DIR)/detail_place.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# the spare flops become sinks of the tree only while pix_clk still drives its registers directly
if {[$block findInst clock_trunk_root] ne "NULL"} {
  error "spare_cells: the clock trunk is built already"
}
set clock_port [$block findBTerm pix_clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  error "spare_cells: no pix_clk port with a net"
}
set clock_net [$clock_port getNet]
if {[$clock_net getName] ne "pix_clk" || [$clock_net getFirstOutput] ne "NULL"} {
  error "spare_cells: the pix_clk port drives [$clock_net getName] through a cell, not the net the clock trunk starts from"
}

# dump for the plan
set dump $::env(OBJECTS_DIR)/spare_dump.txt
set plan $::env(OBJECTS_DIR)/spare_plan.tcl
set out [open $dump w]
set site [[lindex [$block getRows] 0] getSite]
puts $out [list units $units]
puts $out [list core [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
puts $out [list row_height [$site getHeight] site_width [$site getWidth]]
puts $out [list clock [$clock_net getName]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    puts $out [list macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } elseif {![$master isFiller] && ![string match *tap* [string tolower [$master getName]]]} {
    puts $out [list cell [$inst getName] [$master getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
close $out
puts [exec python3 $::env(FLOW_DIR)/spare_plan.py $dump $plan]

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set ::spare_cells {}

# spares get no dont_touch mark, since ODB refuses to reconnect or remove a dont_touch instance
# (ODB-0362), which the metal-only scripts and the spare report's self-test do; no later stage
# removes cells without loads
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
  lappend ::spare_cells $inst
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
}

proc spare_clock {name net_name} {
  set block [ord::get_db_block]
  [[$block findInst $name] findITerm CLK] connect [$block findNet $net_name]
}

source $plan
set group_cells [llength $::spare_cells]

# corridor east of the last south bank, kept free by a placement blockage for the depth pins of
# the south-pin revision
set corridor_x0 ""
set corridor_y1 ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_2048x64_c2_bm_bist"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin] && ($corridor_x0 eq "" || [$box xMax] > $corridor_x0)} {
    set corridor_x0 [$box xMax]
    set corridor_y1 [$box yMax]
  }
}
if {$corridor_x0 eq ""} {
  error "spare_cells: no history bank on the south core edge"
}
set corridor {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] >= $corridor_x0 - $units && [$box yMax] <= $corridor_y1 + $units} {
    lappend corridor $blockage
  }
}
if {[llength $corridor] != 1} {
  error "spare_cells: expected one placement blockage over the corridor, found [llength $corridor]"
}
set corridor [lindex $corridor 0]
set corridor_box [$corridor getBBox]
set corridor_x0 [$corridor_box xMin]
set corridor_y0 [$corridor_box yMin]
set corridor_x1 [$corridor_box xMax]
set corridor_y1 [$corridor_box yMax]

# nearest row origin and site to a lower-left corner, with the whole cell inside its row
proc corridor_site {block master x y} {
  set width [$master getWidth]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x + $width > [$box xMax]} {
      continue
    }
    set distance [expr {abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set site_width [[$row getSite] getWidth]
      set column [expr {[$box xMin] + round(double($x - [$box xMin]) / $site_width) * $site_width}]
      set column [expr {min($column, [$box xMax] - $width)}]
      set found [list $column [$box yMin] [$row getOrient]]
    }
  }
  if {$best eq ""} {
    error "spare_cells: no row under [$master getName] at $x $y"
  }
  return $found
}

# the corridor cells are FIRM on legal sites, so that no later legalization moves them
proc corridor_cell {name master_name x y} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  lassign [corridor_site $block $master [expr {round($x * $units)}] [expr {round($y * $units)}]] column row orient
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $column $row
  $inst setPlacementStatus FIRM
  lappend ::corridor_cells $inst
  return $inst
}

# one buffer for each depth pin, where the south-pin revision puts them
set ports {}
foreach bterm [$block getBTerms] {
  if {[string match depth_* [$bterm getName]]} {
    lappend ports [$bterm getName]
  }
}
set depth_pins [llength $ports]
if {$depth_pins != 36} {
  error "spare_cells: expected 36 depth ports, found $depth_pins"
}
set ::corridor_cells {}
set pitch 2.88
set centre [expr {($corridor_x0 + $corridor_x1) / 2.0 / $units}]
set first [expr {$centre - $pitch * ($depth_pins - 1) / 2}]
set buffer_y [expr {$corridor_y1 / double($units) - 40.0}]
set corridor_pins {}
for {set index 0} {$index < $depth_pins} {incr index} {
  set name [format spare_depth_%02d $index]
  corridor_cell $name sg13g2_buf_8 [expr {$first + $index * $pitch}] [expr {$buffer_y - 4.0 * ($index % 8)}]
  lappend corridor_pins [list $name A]
}
set ties [expr {($depth_pins + 7) / 8}]
for {set tie 0} {$tie < $ties} {incr tie} {
  corridor_cell spare_depth_tie$tie sg13g2_tielo [expr {$first + $tie * 8 * $pitch}] [expr {$buffer_y - 36.0}]
  spare_tie spare_depth_tie$tie [lrange $corridor_pins [expr {$tie * 8}] [expr {$tie * 8 + 7}]]
}

# nothing else may stand where a corridor cell goes
set boxes {}
foreach inst $::corridor_cells {
  set box [$inst getBBox]
  if {[$box xMin] < $corridor_x0 || [$box xMax] > $corridor_x1 || [$box yMin] < $corridor_y0 || [$box yMax] > $corridor_y1} {
    error "spare_cells: [$inst getName] lies outside the corridor"
  }
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] <= $corridor_x0 || [$box yMin] >= $corridor_y1} {
    continue
  }
  foreach other $boxes {
    lassign $other x0 y0 x1 y1 name
    if {$name ne [$inst getName] && [$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      error "spare_cells: $name overlaps [$inst getName]"
    }
  }
}

# check_placement fails a fixed cell inside a placement blockage (DPL-0004), so the corridor's
# blockage is cut into pieces that leave out exactly the corridor cells; the corridor stays closed
# to every other cell
set edges [list $corridor_y0 $corridor_y1]
foreach box $boxes {
  lappend edges [lindex $box 1] [lindex $box 3]
}
set edges [lsort -integer -unique $edges]
odb::dbBlockage_destroy $corridor
set pieces 0
foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
  set spans {}
  foreach box $boxes {
    if {[lindex $box 1] <= $low && [lindex $box 3] >= $high} {
      lappend spans [list [lindex $box 0] [lindex $box 2]]
    }
  }
  set x $corridor_x0
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span left right
    if {$left > $x} {
      odb::dbBlockage_create $block $x $low $left $high
      incr pieces
    }
    set x [expr {max($x, $right)}]
  }
  if {$x < $corridor_x1} {
    odb::dbBlockage_create $block $x $low $corridor_x1 $high
    incr pieces
  }
}
puts [format "spare_cells: %d corridor buffers from %.2f um, %d ties, FIRM; corridor blockage cut into %d pieces" \
  $depth_pins $first $ties $pieces]

# only the group cells are legalized
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set planned {}
foreach inst $::spare_cells {
  dict set planned [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

# nothing of the base moved, and no corridor cell
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend moved $name
  }
}
foreach box $boxes inst $::corridor_cells {
  set now [$inst getBBox]
  if {[list [$now xMin] [$now yMin] [$now xMax] [$now yMax] [$inst getName]] ne $box} {
    lappend moved [$inst getName]
  }
}
if {[llength $moved]} {
  error "spare_cells: [llength $moved] cells moved, first [lrange $moved 0 9]"
}

set farthest 0
set farthest_name ""
foreach inst $::spare_cells {
  lassign [dict get $planned [$inst getName]] x y
  lassign [$inst getLocation] now_x now_y
  set distance [expr {abs($now_x - $x) + abs($now_y - $y)}]
  if {$distance > $farthest} {
    set farthest $distance
    set farthest_name [$inst getName]
  }
}
set flops 0
foreach iterm [$clock_net getITerms] {
  if {[string match spare_* [[$iterm getInst] getName]]} {
    incr flops
  }
}
puts [format "spare_cells: %d group cells and %d corridor cells, %d spare flops on %s; legalization moved %s %.1f um" \
  $group_cells [llength $::corridor_cells] $flops [$clock_net getName] $farthest_name [expr {$farthest / double($units)}]]
