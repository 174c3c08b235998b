# setup repair before legalization at the 100 MHz grade; synthesis stays area-oriented, and the
# trial at speed left 683 endpoints failing after placement without it (runs/trial_100.rst)
estimate_parasitics -placement
report_worst_slack -max
report_tns
repair_timing -setup -setup_margin 0.1 -skip_last_gasp
estimate_parasitics -placement
report_worst_slack -max
report_tns

# the buffering move strings single-fanout rebuffer cells within a few um of each other on side
# paths of the reciprocal, pure delay, and once routed seven endpoints of release 2.2 missed by
# up to 0.069 ns through runs of 18 to 20 of them (runs/release22.rst). every cell of such a run
# goes, and the repair runs again without buffering, so that it strings no new run
set block [ord::get_db_block]
set reach [expr {20 * [$block getDbUnitsPerMicron]}]
set links {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm X]
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [[$output getNet] getBTerms]]} {
    continue
  }
  lassign [$output getAvgXY] found x y
  lassign [[lindex $loads 0] getAvgXY] found load_x load_y
  if {abs($x - $load_x) + abs($y - $load_y) < $reach} {
    dict set links [$inst getName] [[[lindex $loads 0] getInst] getName]
  }
}
set delay_buffers {}
dict for {name load} $links {
  set driver [[[[$block findInst $name] findITerm A] getNet] getFirstOutput]
  set driver_name [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
  if {[string match rebuffer* $load] || [dict exists $links $driver_name]} {
    lappend delay_buffers $name
  }
}
puts "place_repair_100: [llength $delay_buffers] rebuffer cells in runs of single-fanout buffers"

# remove_buffers with no argument strips every buffer
if {[llength $delay_buffers]} {
  remove_buffers {*}$delay_buffers
  estimate_parasitics -placement
  report_worst_slack -max
  repair_timing -setup -setup_margin 0.1 -skip_last_gasp -skip_buffering
  estimate_parasitics -placement
  report_worst_slack -max
  report_tns
}
