# routed layout of the fixed base with the cells of the timer change highlighted and boxed, and a
# close view of them, for the documents
read_db $::env(ROUTED_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set x0 ""
foreach inst [$block getInsts] {
  if {![string match timer_fix_* [$inst getName]] && ![string match *giving_way* [$inst getName]]} {
    continue
  }
  if {[string match timer_fix_fill_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {$x0 eq ""} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  }
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
if {$x0 eq ""} {
  error "fix_image: no cell of the timer change in $::env(ROUTED_ODB)"
}
set margin [expr {60 * $units}]
set area [list [expr {($x0 - $margin) / double($units)}] [expr {($y0 - $margin) / double($units)}] \
  [expr {($x1 + $margin) / double($units)}] [expr {($y1 + $margin) / double($units)}]]
gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/TopMetal1" visible false
  gui::set_display_controls "Layers/TopMetal2" visible false
  gui::set_display_controls "Layers/TopVia1" visible false
  gui::set_display_controls "Layers/TopVia2" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Inst -name timer_fix_* -highlight 0
  select -type Inst -name *giving_way* -highlight 0
  lassign $area ax0 ay0 ax1 ay1
  # a box around the change, large enough to see on the whole die
  set pad 150
  gui::add_ruler [expr {$ax0 - $pad}] [expr {$ay0 - $pad}] [expr {$ax1 + $pad}] [expr {$ay0 - $pad}]
  gui::add_ruler [expr {$ax1 + $pad}] [expr {$ay0 - $pad}] [expr {$ax1 + $pad}] [expr {$ay1 + $pad}]
  gui::add_ruler [expr {$ax1 + $pad}] [expr {$ay1 + $pad}] [expr {$ax0 - $pad}] [expr {$ay1 + $pad}]
  gui::add_ruler [expr {$ax0 - $pad}] [expr {$ay1 + $pad}] [expr {$ax0 - $pad}] [expr {$ay0 - $pad}]
  gui::fit
  save_image -resolution 6 $::env(ROUTED_IMAGE)
  gui::clear_rulers
  save_image -area $area -resolution 0.45 $::env(CLOSE_IMAGE)
} false
