foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# VIEW
# Supply shapes on Metal5 and above, and the macros' outlines.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getName] ni {Metal5 TopVia1 TopMetal1}} {
    catch {gui::set_display_controls "Layers/[$layer getName]" visible false}
  }
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/*" visible true

foreach {name area} $::env(GRID_AREAS) {
  save_image -area $area -width 1600 $::env(GRID_IMAGE_DIR)/$name.png
}
exit
