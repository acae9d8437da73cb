foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# VIEW
# Cells, macros and the keep-out; signal wires only on a routed layout, and never the supply grid.
set routed [expr {[llength $::env(LAYOUT_GROUPS)] == 0}]
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Nets/*" visible $routed
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible $routed

# UNITS
set color 0
foreach pattern $::env(LAYOUT_GROUPS) {
  select -type Inst -name $pattern -highlight $color
  incr color
}

# The whole die is named, since an offscreen view has no size to fit.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -width 2000 $::env(LAYOUT_IMAGE)
exit
