# the release 1.3 base without its wires, the spare cells highlighted and the used ones in a second
# colour, and a close view of the used ones, for the documents
read_db $::env(ROUTED_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# a spare is used once one of its outputs is connected
set used {}
set free {}
set spares 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  incr spares
  set driving 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      set driving 1
    }
  }
  if {$driving} {
    lappend used $inst
  } else {
    lappend free $inst
  }
}
if {!$spares || ![llength $used]} {
  error "spare_image: $spares spare cells and [llength $used] used ones in $::env(ROUTED_ODB)"
}
set x0 ""
foreach inst $used {
  set box [$inst getBBox]
  if {[string match spare_depth_* [$inst getName]]} {
    continue
  }
  if {$x0 eq ""} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  }
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {40 * $units}]
set area [list [expr {($x0 - $margin) / double($units)}] [expr {($y0 - $margin) / double($units)}] \
  [expr {($x1 + $margin) / double($units)}] [expr {($y1 + $margin) / double($units)}]]
puts "spare_image: $spares spare cells, [llength $used] used"
gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/TopMetal1" visible false
  gui::set_display_controls "Layers/TopMetal2" visible false
  gui::set_display_controls "Layers/TopVia1" visible false
  gui::set_display_controls "Layers/TopVia2" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach inst $free {
    select -type Inst -name [$inst getName] -highlight 0
  }
  foreach inst $used {
    select -type Inst -name [$inst getName] -highlight 1
  }
  gui::fit
  save_image -resolution 6 $::env(ROUTED_IMAGE)
  save_image -area $area -resolution 0.8 $::env(CLOSE_IMAGE)
} false
