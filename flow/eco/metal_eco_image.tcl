foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# VIEW
# Cells, macros and the keep-out, and the wires of the patch's nets only. Every spare cell is yellow,
# the spares that the patch uses red, and the patch's nets and cut tie nets cyan.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
select -type Inst -name spare_* -highlight 1
foreach name $::env(LAYOUT_USED) {
  select -type Inst -name $name -highlight 4
}
foreach name $::env(LAYOUT_NETS) {
  select -type Net -name $name -highlight 2
}

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -width 2000 $::env(LAYOUT_IMAGE)

# The patch's own area, 60 um round the used spares and the register they feed.
if {[info exists ::env(LAYOUT_ZOOM)]} {
  set block [ord::get_db_block]
  set boxes {}
  foreach name [concat $::env(LAYOUT_USED) $::env(LAYOUT_TARGETS)] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      puts "no cell $name"
      exit 1
    }
    lappend boxes [$inst getBBox]
  }
  set margin [ord::microns_to_dbu 60]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set zoom [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
    ord::dbu_to_microns $value
  }]
  save_image -area $zoom -width 2000 $::env(LAYOUT_ZOOM)
}
exit
