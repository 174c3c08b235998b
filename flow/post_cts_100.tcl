# the tree builder roots the tree below each tap's flop buffer at the centre of its sinks' bounding
# box. at a north tap that serves five functional flops, the six spare flops around it spread that
# box over 860 um, and the root, with the flop buffer beside it, fell about 300 um from every spare
# group (runs/release22.rst). a root beyond the spare plan's reach of 230 um from every group
# centre moves, with the flop buffer, to the centre of the functional flops below it
proc functional_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      lappend flops {*}[functional_flops [$output getNet]]
    } elseif {![string match spare_* [$inst getName]]} {
      lappend flops [$iterm getAvgXY]
    }
  }
  return $flops
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reach [expr {230 * $units}]
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
    set box [$inst getBBox]
    dict lappend groups $group [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set centres {}
dict for {group coordinates} $groups {
  set sum_x 0
  set sum_y 0
  foreach {x y} $coordinates {
    incr sum_x $x
    incr sum_y $y
  }
  set count [expr {[llength $coordinates] / 2}]
  lappend centres [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
if {![llength $centres]} {
  error "post_cts_100: no spare group in the design"
}

foreach buffer [$block getInsts] {
  if {![string match clock_tap_*_flops [$buffer getName]]} {
    continue
  }
  set net [[$buffer findITerm X] getNet]
  set root [$block findInst clkbuf_0_[$net getName]]
  if {$root eq "NULL"} {
    continue
  }
  set flops [functional_flops [[$root findITerm X] getNet]]
  if {![llength $flops]} {
    continue
  }
  lassign [[$root findITerm A] getAvgXY] found root_x root_y
  set nearest ""
  foreach {x y} $centres {
    set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest <= $reach} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    lassign $flop found x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $flops]
  foreach inst [list $buffer $root] {
    lassign [snap_to_row $block [expr {$sum_x / $count}] [expr {$sum_y / $count}]] column row orient
    $inst setOrient $orient
    $inst setLocation $column $row
  }
  puts "post_cts_100: [$root getName] and [$buffer getName], [expr {$nearest / $units}] um from\
    the nearest spare group, moved to the centre of their $count functional flops"
}

source $::env(FLOW_DIR)/post_cts.tcl
