# shared by the metal-only changes of release 1.3: spare cells are taken from the pool of the
# spared base and wired, the touched nets are routed again, antenna violations get layer jumpers
# and spare diodes, and a step that would add, remove or move a cell stops with an error
set ::metal_touched {}
set ::metal_used {}
set ::metal_anchor {0 0}

# every cell's master, place and orientation, fill included
proc metal_snapshot {} {
  set ::metal_before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::metal_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}

proc metal_check {step} {
  set changed {}
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    incr count
    if {![dict exists $::metal_before $name]} {
      lappend changed "$name added"
    } elseif {[dict get $::metal_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      lappend changed "$name changed"
    }
  }
  if {$count != [dict size $::metal_before]} {
    lappend changed "[expr {[dict size $::metal_before] - $count}] cells fewer"
  }
  if {[llength $changed]} {
    error "$step: not a metal-only change: [lrange $changed 0 9]"
  }
  puts "$step: $count cells, each with its master and place of the spared base"
}

proc metal_is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

proc metal_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  return $drivers
}

# a spare is free while every input is on a spare tie and no output is connected
proc metal_free {inst} {
  if {![metal_is_spare $inst] || [lsearch -exact $::metal_used $inst] >= 0} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
      continue
    }
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    if {$net eq "NULL"} {
      return 0
    }
    set tied 0
    foreach driver [metal_drivers $net] {
      if {[metal_is_spare [$driver getInst]] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      return 0
    }
  }
  return 1
}

# the masters that serve a kind, in order of preference
proc metal_masters {kind} {
  switch $kind {
    inv { return {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4} }
    inv_strong { return {sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_1} }
    buf { return {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} }
    buf_strong { return {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1} }
    nand2 { return sg13g2_nand2_1 }
    nor2 { return sg13g2_nor2_1 }
    mux2 { return sg13g2_mux2_1 }
    a21oi { return sg13g2_a21oi_1 }
    xor2 { return sg13g2_xor2_1 }
    diode { return sg13g2_antennanp }
    flop { return sg13g2_sdfrbpq_1 }
  }
  error "metal_only: unknown spare kind $kind"
}

# the nearest free spare of a kind to a place, by the order of its masters' preference within
# 20 um of the nearest
proc metal_take {kind {place ""}} {
  if {$place eq ""} {
    set place $::metal_anchor
  }
  lassign $place anchor_x anchor_y
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set masters [metal_masters $kind]
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    set rank [lsearch -exact $masters [[$inst getMaster] getName]]
    if {$rank < 0 || ![string match spare_g* [$inst getName]] || ![metal_free $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    set score [expr {abs($x - $anchor_x) + abs($y - $anchor_y) + $rank * 20 * $units}]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $inst]
    }
  }
  if {$best eq ""} {
    error "metal_only: no free spare $kind left"
  }
  set inst [lindex $best 1]
  lappend ::metal_used $inst
  return $inst
}

proc metal_touch {net} {
  if {$net ne "NULL"} {
    dict set ::metal_touched [$net getName] $net
  }
}

proc metal_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# one pin onto a net, by name; the clock leaves and other held nets keep their dont_touch mark
proc metal_connect {iterm name} {
  set net [metal_net $name]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
    metal_touch $old
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  metal_touch $net
}

proc metal_wire {inst pins} {
  dict for {pin name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "metal_only: [$inst getName] has no pin $pin"
    }
    metal_connect $iterm $name
  }
}

# every load of a net but the spares in use and the pins given moves to a new net, which the
# given spare drives
proc metal_move_loads {from to driver pin {keep {}}} {
  metal_connect [$driver findITerm $pin] $to
  set moved 0
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal] || [lsearch -exact $::metal_used [$iterm getInst]] >= 0 || [lsearch -exact $keep $iterm] >= 0} {
      continue
    }
    metal_connect $iterm $to
    incr moved
  }
  if {!$moved} {
    error "metal_only: [$from getName] had no load to move"
  }
  return $moved
}

# routing of the touched nets with the trunk held, then antenna repair by jumpers and spare
# diodes only
proc metal_route {step} {
  set block [ord::get_db_block]
  source $::env(FLOW_DIR)/held_nets.tcl
  set clock_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      set_dont_touch [sta::find_net [$net getName]]
      if {[$net getNonDefaultRule] ne "NULL"} {
        lappend clock_nets $net
      }
    }
  }
  hold_nets $clock_nets
  puts "$step: [dict size $::metal_touched] nets to route"
  metal_reroute $step

  metal_antennas $step
  release_nets $clock_nets
}

# jumpers first, then the free spare diode nearest to a violating net's first load, for two
# rounds; a net still in violation stops the step, since a new diode would be a new cell
proc metal_antennas {step} {
  set block [ord::get_db_block]
  set report $::env(REPORTS_DIR)/6_0_${step}_antennas.log
  set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_${step}_drc.rpt -droute_end_iter 64 -verbose 1]
  if {[check_antennas]} {
    repair_antennas -jumper_only
    detailed_route {*}$route_args
  }
  set rounds 0
  while {[llength [set violating [metal_antenna_nets $report]]]} {
    if {$rounds == 2} {
      error "$step: [llength $violating] nets break the antenna rule after jumpers and two rounds of spare diodes: [lrange $violating 0 4]"
    }
    global_route -start_incremental
    foreach name $violating {
      set net [$block findNet $name]
      if {[$net getSigType] eq "CLOCK"} {
        error "$step: clock net $name breaks the antenna rule after the jumpers"
      }
      set sink [lindex [lsearch -all -inline -not [$net getITerms] [lindex [metal_drivers $net] 0]] 0]
      lassign [$sink getAvgXY] ok x y
      set diode [metal_take diode [list $x $y]]
      metal_connect [$diode findITerm A] $name
      lassign [$diode getLocation] diode_x diode_y
      puts [format "%s: %s on %s, %.1f um from its load %s" $step [$diode getName] $name \
        [expr {(abs($diode_x - $x) + abs($diode_y - $y)) / double([$block getDbUnitsPerMicron])}] [$sink getName]]
    }
    metal_reroute $step
    incr rounds
  }
  puts "$step: antennas clean after $rounds rounds of spare diodes"
}

proc metal_reroute {step} {
  dict for {name net} $::metal_touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] && [$net getSigType] eq "CLOCK"} {
      $net clearGuides
    }
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_${step}_drc.rpt -droute_end_iter 64 -verbose 1
  set unrouted {}
  dict for {name net} $::metal_touched {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted $name
    }
  }
  if {[llength $unrouted]} {
    error "$step: [llength $unrouted] nets left without wires, first [lrange $unrouted 0 4]"
  }
  set ::metal_touched {}
}

proc metal_antenna_nets {report} {
  set count [check_antennas -report_file $report]
  set names {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      lappend names $name
    }
  }
  close $file
  if {$count && ![llength $names]} {
    error "metal_only: $count antenna violations, but none named in $report"
  }
  return $names
}
