set failures 0

proc miss {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

proc end_report {} {
  global failures
  if {$failures} {
    puts "clock report FAIL ($failures)"
    exit 1
  }
  puts "clock report PASS"
  exit 0
}

# arrival in ns of the clock's rising edge as a rise at the pin, early (min) or late (max)
proc arrival {pin clock side} {
  set times {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \^\S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
      lappend times [$path arrival]
    }
  }
  $paths finish
  if {![llength $times]} {
    return ""
  }
  return [expr {[tcl::mathfunc::$side {*}$times] * 1e9}]
}

proc location {pin} {
  lassign [sta::pin_location $pin] x y
  return [list [expr {$x * 1e6}] [expr {$y * 1e6}]]
}

# inputs
set root [file normalize [file join [file dirname [info script]] ..]]
set sdc $root/constraints/paua_tdn.sdc
if {[info exists ::env(CLOCK_SDC)]} {
  set sdc $::env(CLOCK_SDC)
}
set odb ""
if {[info exists ::env(CLOCK_ODB)]} {
  set odb $::env(CLOCK_ODB)
}
# the standard cells of the platform, which the flow and sign-off read, and the kit's SRAMs
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach sram {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
set spef ""
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  set spef $::env(CLOCK_SPEF)
} elseif {$odb ne "" && [file exists [file rootname $odb].spef]} {
  set spef [file rootname $odb].spef
}
foreach file [list $odb $sdc {*}$libraries {*}$spef] {
  if {$file eq "" || ![file readable $file]} {
    miss "missing input '$file'"
  }
}
if {$failures} {
  end_report
}

foreach library $libraries {
  read_liberty $library
}
read_db $odb
set block [ord::get_db_block]

# self-test, one flop taken off its clock net
if {[info exists ::env(CLOCK_BREAK)] && $::env(CLOCK_BREAK)} {
  set flops [lsort [lmap pin [all_registers -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    get_full_name $pin
  }]]
  set broken [lindex $flops [expr {[llength $flops] / 2}]]
  [sta::sta_to_db_pin [get_pins $broken]] disconnect
  puts "self-test: $broken taken off its clock net"
}

# functional mode on the built tree
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
# clock nets are routed on Metal4 and Metal5
set_wire_rc -clock -layers {Metal4 Metal5}
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted, [file tail $spef]"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "estimated from global routing"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
sta::find_timing

set latency_limit 3.0
set skew_limit 0.6
if {[info exists ::env(CLOCK_LATENCY_LIMIT)]} {
  set latency_limit $::env(CLOCK_LATENCY_LIMIT)
}
if {[info exists ::env(CLOCK_SKEW_LIMIT)]} {
  set skew_limit $::env(CLOCK_SKEW_LIMIT)
}

puts ""
puts "database    [file tail $odb]"
puts "parasitics  $parasitics"
puts "corner      slow 1.08 V 125 C, derates early 0.95 late 1.05"
puts "limits      insertion delay $latency_limit ns, skew $skew_limit ns"

# sinks, SRAM clock pins included
array set sink {}
array set macro {}
foreach pin [all_registers -clock_pins] {
  set sink($pin) 1
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    set macro($pin) 1
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach port {A_CLK B_CLK} {
    if {[$inst findITerm $port] eq "NULL"} continue
    set pin [sta::find_pin [$inst getName]/$port]
    if {$pin eq "NULL" || ![info exists macro($pin)]} {
      miss "[$inst getName]/$port is no register clock pin in the Liberty"
    }
  }
}
array set reached {}

foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[$clock is_virtual]} {
    puts "\nclock $name is virtual and has no tree"
    continue
  }
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    miss "$name has [llength $sources] source pins"
    continue
  }
  set source [lindex $sources 0]

  # tree, breadth first from the source
  array unset upstream
  array unset depth
  array unset branch
  array unset children
  set drivers [list $source]
  set upstream($source) ""
  set depth($source) 0
  set branch($source) ungated
  set leaves {}
  set strays {}
  for {set index 0} {$index < [llength $drivers]} {incr index} {
    set driver [lindex $drivers $index]
    set children($driver) {}
    set loads [$driver connected_pin_iterator]
    while {[$loads has_next]} {
      set load [$loads next]
      if {$load eq $driver || ![$load is_load]} continue
      if {[info exists sink($load)]} {
        lappend children($driver) $load
        lappend leaves $load
        set upstream($load) $driver
        set depth($load) $depth($driver)
        set branch($load) $branch($driver)
        incr reached($load)
        continue
      }
      set outputs {}
      if {![$load is_top_level_port]} {
        set edges [[lindex [$load vertices] 0] out_edge_iterator]
        while {[$edges has_next]} {
          set edge [$edges next]
          if {[$edge role] eq "combinational"} {
            lappend outputs [$edge to_pin]
          }
        }
        $edges finish
      }
      if {![llength $outputs]} {
        lappend strays [get_full_name $load]
        continue
      }
      set cell [[$load instance] liberty_cell]
      foreach output [lsort -unique $outputs] {
        if {[info exists upstream($output)]} {
          miss "$name reaches [get_full_name $output] by two paths, which this report does not time"
          continue
        }
        lappend children($driver) $output
        lappend drivers $output
        set upstream($output) $driver
        set depth($output) [expr {$depth($driver) + 1}]
        set branch($output) $branch($driver)
        if {![$cell is_buffer] && ![$cell is_inverter]} {
          set branch($output) [get_full_name [$load instance]]
        }
      }
    }
    $loads finish
  }

  # arrivals at the sinks and at every driver that has loads
  array unset early
  array unset late
  set unknown {}
  foreach pin [concat $drivers $leaves] {
    if {[info exists children($pin)] && ![llength $children($pin)]} continue
    set early($pin) [arrival $pin $name min]
    set late($pin) [arrival $pin $name max]
    if {$early($pin) eq "" || $late($pin) eq ""} {
      lappend unknown [get_full_name $pin]
    }
  }
  if {[llength $unknown]} {
    miss "$name has no propagated arrival at [llength $unknown] pins, first [lrange $unknown 0 4]"
    continue
  }
  if {![llength $leaves]} {
    miss "$name reaches no sink"
    continue
  }

  # every arrival, for comparing two databases
  if {[info exists ::env(CLOCK_DUMP)] && $::env(CLOCK_DUMP) ne ""} {
    set dump [open $::env(CLOCK_DUMP).$name w]
    foreach pin [concat $drivers $leaves] {
      if {[info exists early($pin)]} {
        puts $dump [format "%s %.4f %.4f" [get_full_name $pin] $early($pin) $late($pin)]
      }
    }
    close $dump
  }

  # tree size
  set buffers 0
  set gates 0
  set dummies 0
  foreach driver [lrange $drivers 1 end] {
    set cell [[$driver instance] liberty_cell]
    if {![llength $children($driver)]} {
      incr dummies
    } elseif {[$cell is_buffer] || [$cell is_inverter]} {
      incr buffers
    } else {
      incr gates
    }
  }
  set flops {}
  set macros {}
  foreach pin $leaves {
    if {[info exists macro($pin)]} {
      lappend macros $pin
    } else {
      lappend flops $pin
    }
  }
  set levels [lsort -integer [lmap pin $leaves { set depth($pin) }]]

  puts ""
  puts "clock $name"
  puts [format "  sinks       %d flops, %d macro clock pins" [llength $flops] [llength $macros]]
  puts [format "  tree        %d buffers, %d clock gates, %d dummy loads, %d to %d cells from the source" \
    $buffers $gates $dummies [lindex $levels 0] [lindex $levels end]]
  if {[llength $strays]} {
    puts [format "  other loads %d, first %s" [llength $strays] [lrange $strays 0 2]]
  }

  # insertion delay, min early, mean and max late
  puts "  insertion delay (ns)   sinks  min early  mean early  mean late  max late"
  foreach {group pins} [list flops $flops "macro pins" $macros all $leaves] {
    if {![llength $pins]} continue
    set earliest [tcl::mathfunc::min {*}[lmap pin $pins { set early($pin) }]]
    set latest [tcl::mathfunc::max {*}[lmap pin $pins { set late($pin) }]]
    set mean_early [expr {[tcl::mathop::+ {*}[lmap pin $pins { set early($pin) }]] / [llength $pins]}]
    set mean_late [expr {[tcl::mathop::+ {*}[lmap pin $pins { set late($pin) }]] / [llength $pins]}]
    puts [format "    %-20s %6d  %9.3f  %10.3f  %9.3f  %8.3f" $group [llength $pins] $earliest $mean_early $mean_late $latest]
  }
  set latency $latest

  # skew: the largest late arrival at one sink minus the early arrival at another, less the
  # common-path credit (late minus early) at the last pin that their clock paths share
  array unset latest_below
  array unset earliest_below
  array unset worst_below
  foreach driver [lreverse $drivers] {
    if {![llength $children($driver)]} continue
    set tops {}
    set bottoms {}
    set worst {}
    set child_index 0
    foreach child $children($driver) {
      if {[info exists sink($child)]} {
        lappend tops [list $late($child) $child $child_index]
        lappend bottoms [list $early($child) $child $child_index]
      } elseif {[info exists latest_below($child)]} {
        lappend tops [list {*}$latest_below($child) $child_index]
        lappend bottoms [list {*}$earliest_below($child) $child_index]
        if {[info exists worst_below($child)] && (![llength $worst] || [lindex $worst_below($child) 0] > [lindex $worst 0])} {
          set worst $worst_below($child)
        }
      }
      incr child_index
    }
    if {![llength $tops]} continue
    set tops [lsort -real -decreasing -index 0 $tops]
    set bottoms [lsort -real -increasing -index 0 $bottoms]
    set latest_below($driver) [lrange [lindex $tops 0] 0 1]
    set earliest_below($driver) [lrange [lindex $bottoms 0] 0 1]
    set credit [expr {$late($driver) - $early($driver)}]
    foreach top [lrange $tops 0 1] {
      foreach bottom [lrange $bottoms 0 1] {
        if {[lindex $top 2] == [lindex $bottom 2]} continue
        set skew [expr {[lindex $top 0] - [lindex $bottom 0] - $credit}]
        if {![llength $worst] || $skew > [lindex $worst 0]} {
          set worst [list $skew [lindex $top 1] [lindex $bottom 1] $driver $credit]
        }
      }
    }
    if {[llength $worst]} {
      set worst_below($driver) $worst
    }
  }
  set spread [expr {[lindex $latest_below($source) 0] - [lindex $earliest_below($source) 0]}]
  if {[info exists worst_below($source)]} {
    lassign $worst_below($source) skew late_pin early_pin common credit
    puts [format "  skew        %.3f ns, late at one sink minus early at another less their common-path credit" $skew]
    puts [format "              %.3f ns without the credit" $spread]
    puts [format "    late  %-60s %.3f" [get_full_name $late_pin] $late($late_pin)]
    puts [format "    early %-60s %.3f" [get_full_name $early_pin] $early($early_pin)]
    puts [format "    credit %.3f at %s" $credit [get_full_name $common]]
  } else {
    set skew 0.0
    puts "  skew        one sink only"
  }

  # worst sinks
  set by_late [lsort -real -decreasing -index 1 [lmap pin $leaves { list $pin $late($pin) }]]
  set by_early [lsort -real -increasing -index 1 [lmap pin $leaves { list $pin $early($pin) }]]
  puts "  latest sinks                                                        late  early  cells  branch"
  foreach pin [lmap entry [lrange $by_late 0 4] { lindex $entry 0 }] {
    puts [format "    %-62s %6.3f %6.3f %4d  %s" [get_full_name $pin] $late($pin) $early($pin) $depth($pin) $branch($pin)]
  }
  puts "  earliest sinks"
  foreach pin [lmap entry [lrange $by_early 0 4] { lindex $entry 0 }] {
    puts [format "    %-62s %6.3f %6.3f %4d  %s" [get_full_name $pin] $late($pin) $early($pin) $depth($pin) $branch($pin)]
  }

  # branches by their latest sink
  array unset branch_pins
  foreach pin $leaves {
    lappend branch_pins($branch($pin)) $pin
  }
  set rows {}
  foreach {gate pins} [array get branch_pins] {
    lappend rows [list $gate [llength $pins] \
      [tcl::mathfunc::min {*}[lmap pin $pins { set early($pin) }]] \
      [tcl::mathfunc::max {*}[lmap pin $pins { set late($pin) }]]]
  }
  puts "  branches, latest first                                       sinks  min early  max late"
  foreach row [lrange [lsort -real -decreasing -index 3 $rows] 0 7] {
    puts [format "    %-58s %5d  %9.3f  %8.3f" {*}$row]
  }
  puts "  branches, earliest first"
  foreach row [lrange [lsort -real -increasing -index 2 $rows] 0 3] {
    puts [format "    %-58s %5d  %9.3f  %8.3f" {*}$row]
  }

  # path to the latest sink
  set pin [lindex $by_late 0 0]
  set stages {}
  while {$pin ne ""} {
    set stages [linsert $stages 0 $pin]
    set pin $upstream($pin)
  }
  puts "  path to the latest sink                                          x (um)   y (um)  wire (um)  late"
  set previous ""
  set length 0.0
  foreach pin $stages {
    lassign [location $pin] x y
    set wire 0.0
    if {$previous ne ""} {
      lassign [location $previous] previous_x previous_y
      set wire [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
    }
    set length [expr {$length + $wire}]
    set cell port
    if {![$pin is_top_level_port]} {
      set cell [[[$pin instance] liberty_cell] name]
    }
    puts [format "    %-50s %-14s %8.1f %8.1f %9.1f  %6.3f" [get_full_name $pin] $cell $x $y $wire $late($pin)]
    set previous $pin
  }
  lassign [location $source] source_x source_y
  set farthest [lindex [lsort -real -decreasing -index 1 [lmap pin $leaves {
    lassign [location $pin] x y
    list $pin [expr {abs($x - $source_x) + abs($y - $source_y)}]
  }]] 0]
  puts [format "    %.0f um of wire between stages; the farthest sink is %s, %.0f um from the source, late %.3f ns" \
    $length [get_full_name [lindex $farthest 0]] [lindex $farthest 1] $late([lindex $farthest 0])]

  # each SRAM clock pin against the registers on its ports
  if {[llength $macros]} {
    puts "  macro clock pins                                          late  early  registers  their late (min mean max)  offset"
  }
  foreach pin [lmap entry [lsort -index 1 [lmap pin $macros { list $pin [get_full_name $pin] }]] { lindex $entry 0 }] {
    set inst [$pin instance]
    set prefix [string index [get_property $pin lib_pin_name] 0]_
    set inputs {}
    set outputs {}
    foreach data [get_pins -of_objects $inst] {
      set port [get_property $data lib_pin_name]
      if {![string match ${prefix}* $port] || [string match *CLK $port]} continue
      if {[get_property $data direction] eq "input"} {
        lappend inputs $data
      } else {
        lappend outputs $data
      }
    }
    set cells {}
    if {[llength $inputs]} {
      lappend cells {*}[get_fanin -to $inputs -flat -startpoints_only -only_cells]
    }
    if {[llength $outputs]} {
      lappend cells {*}[get_fanout -from $outputs -flat -endpoints_only -only_cells]
    }
    set times {}
    foreach cell [lsort -unique $cells] {
      foreach other [get_pins -of_objects $cell] {
        if {[info exists sink($other)] && ![info exists macro($other)] && [info exists late($other)]} {
          lappend times $late($other)
        }
      }
    }
    if {[llength $times]} {
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts [format "    %-54s %6.3f %6.3f %6d     %6.3f %6.3f %6.3f  %+7.3f" [get_full_name $pin] $late($pin) $early($pin) \
        [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] [expr {$late($pin) - $mean}]]
    } else {
      puts [format "    %-54s %6.3f %6.3f      0" [get_full_name $pin] $late($pin) $early($pin)]
    }
  }

  # against the specification's limits
  if {$latency <= $latency_limit} {
    puts [format "PASS %s insertion delay %.3f ns, limit %s ns" $name $latency $latency_limit]
  } else {
    miss [format "%s insertion delay %.3f ns, limit %s ns" $name $latency $latency_limit]
  }
  if {$skew <= $skew_limit} {
    puts [format "PASS %s skew %.3f ns, limit %s ns" $name $skew $skew_limit]
  } else {
    miss [format "%s skew %.3f ns, limit %s ns" $name $skew $skew_limit]
  }
}

# every sink on exactly one clock
puts ""
if {![llength [all_clocks]]} {
  miss "no clock in the constraints"
}
set lost {}
foreach pin [array names sink] {
  if {![info exists reached($pin)]} {
    lappend lost [get_full_name $pin]
  } elseif {$reached($pin) > 1} {
    miss "[get_full_name $pin] is reached by $reached($pin) clocks"
  }
}
if {[llength $lost]} {
  miss "no clock reaches [llength $lost] sinks, first [lrange [lsort $lost] 0 4]"
} else {
  puts "PASS all [array size sink] sinks on a clock"
}
end_report
