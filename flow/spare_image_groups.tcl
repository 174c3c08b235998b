# the routed 2.0 base without its wires, with the spare groups and the corridor buffers highlighted:
# once with the macros and spares alone for the README, once with the standard cells' density
read_db $::env(ROUTED_ODB)
set block [ord::get_db_block]

set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  }
}
if {![llength $spares]} {
  error "spare_image_groups: no spare cells in $::env(ROUTED_ODB)"
}
puts "spare_image_groups: [llength $spares] spare and tie cells"

gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/TopMetal1" visible false
  gui::set_display_controls "Layers/TopMetal2" visible false
  gui::set_display_controls "Layers/TopVia1" visible false
  gui::set_display_controls "Layers/TopVia2" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach inst $spares {
    select -type Inst -name [$inst getName] -highlight 1
  }
  gui::fit
  save_image -resolution 6 $::env(SPARES_IMAGE)

  # the standard cells are too small to draw at this scale, so their density stands in for them
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -resolution 6 $::env(CELLS_IMAGE)
} false
