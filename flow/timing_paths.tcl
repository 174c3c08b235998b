# failing setup paths of a placed or routed database at the slow corner, one line per endpoint,
# for flow/timing_groups.py to group by unit and by cause
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
  read_liberty $pdk/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_db $::env(TIMING_ODB)

set ::env(SIGNOFF_MODE) func
if {[regexp {/[456]_[^/]*$} $::env(TIMING_ODB)]} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
}
read_sdc $::env(TIMING_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc pin_location {pin} {
  if {[get_property $pin is_port]} {
    set box [[sta::sta_to_db_port [get_ports [get_full_name $pin]]] getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list $x $y]
}

set out [open $::env(PATHS_OUT) w]
puts $out "slack\tstart\tend\tstart_master\tend_master\tcells\tcell_ns\twire_ns\tpath_ns\tdistance_um\tlength_um"
set count 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
  set points [get_property $path_end points]
  set start_pin [get_property [lindex $points 0] pin]
  set end_pin [get_property [lindex $points end] pin]

  # cell and wire delay along the data path, and the Manhattan length of its hops
  set cells 0
  set cell_ns 0.0
  set wire_ns 0.0
  set length 0.0
  set previous ""
  set previous_arrival 0.0
  set previous_location {}
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set location [pin_location $pin]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous_arrival}]
      if {[get_property $pin direction] eq "input" && ![get_property $pin is_port]} {
        set wire_ns [expr {$wire_ns + $step}]
        set length [expr {$length + (abs([lindex $location 0] - [lindex $previous_location 0]) \
          + abs([lindex $location 1] - [lindex $previous_location 1])) / double($units)}]
      } else {
        set cell_ns [expr {$cell_ns + $step}]
        incr cells
      }
    }
    set previous $pin
    set previous_arrival $arrival
    set previous_location $location
  }
  set start_location [pin_location $start_pin]
  set end_location [pin_location $end_pin]
  set distance [expr {(abs([lindex $start_location 0] - [lindex $end_location 0]) \
    + abs([lindex $start_location 1] - [lindex $end_location 1])) / double($units)}]
  set start_master ""
  if {![get_property $start_pin is_port]} {
    set start_master [get_property [get_cells -of_objects $start_pin] ref_name]
  }
  set end_master ""
  if {![get_property $end_pin is_port]} {
    set end_master [get_property [get_cells -of_objects $end_pin] ref_name]
  }
  puts $out [format "%.3f\t%s\t%s\t%s\t%s\t%d\t%.3f\t%.3f\t%.3f\t%.1f\t%.1f" [get_property $path_end slack] \
    [get_full_name $start_pin] [get_full_name $end_pin] $start_master $end_master $cells $cell_ns $wire_ns \
    [expr {$cell_ns + $wire_ns}] $distance $length]
  incr count
}
close $out
puts "timing_paths: $count failing endpoints at the slow corner"
