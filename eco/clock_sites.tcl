# every buffered clock net of a routed database, with the port or clock gate that it comes from,
# its fanout, its latest sink arrival at the slow corner and the places of its driver and sinks,
# and every standard cell's place; read by eco/flop_reach_bound.py (the reach that any clock
# attachment could give a spare flop). Expects ECO_BASE, ECO_SDC and SITES_OUT.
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
read_spef -corner slow [file rootname $::env(ECO_BASE)].spef
# spare_arrival and spare_clock_root
source $::env(PROJECT_DIR)/eco/spare_dump.tcl
report_worst_slack -max

set out [open $::env(SITES_OUT) w]
puts $out [list units [$block getDbUnitsPerMicron]]
set latest 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set time [spare_arrival $pin max]
  if {$time ne "" && $time > $latest} {
    set latest $time
  }
}
puts $out [list latest $latest]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match sg13g2_fill_* $master] || [string match *tap* $master]
      || [string match *TAP* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  puts $out [list cell [$inst getName] $master [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || ![llength $sinks]} {
    continue
  }
  set driver_master [[[$driver getInst] getMaster] getName]
  if {![string match sg13g2_buf_* $driver_master] && ![string match sg13g2_inv_* $driver_master]} {
    continue
  }
  set root [spare_clock_root $driver]
  if {$root eq ""} {
    error "clock_sites: no root for clock net [$net getName]"
  }
  set late 0
  foreach iterm $sinks {
    set time [spare_arrival [sta::find_pin [$iterm getName]] max]
    if {$time ne "" && $time > $late} {
      set late $time
    }
  }
  lassign [$driver getAvgXY] ok x y
  set line [list net [$net getName] $root [llength $sinks] [$net getNonDefaultRule] $late [list $x $y]]
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] ok x y
    lappend line [list [[[$iterm getInst] getMaster] getName] $x $y]
  }
  puts $out $line
  incr nets
}
close $out
if {$nets == 0} {
  error "clock_sites: no buffered clock net found"
}
puts "clock_sites: $nets clock nets written to $::env(SITES_OUT)"
