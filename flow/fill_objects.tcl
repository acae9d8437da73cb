# Lists what the fill stage must leave empty, found by query in the routed layout: the die, the
# keep-out (the hard placement blockage), every macro's outline and every block pin's shapes. One
# line an object, in microns.
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set out [open $::env(FILL_OBJECTS) w]
proc um {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [ord::dbu_to_microns $value]}]
}

puts $out "die [um [$block getDieArea]]"

set keepouts 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  puts $out "keepout [um [$blockage getBBox]]"
  incr keepouts
}

set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  puts $out "macro [$inst getName] [[$inst getMaster] getName] [um [$inst getBBox]]"
  incr macros
}

set pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [$bterm getName] [[$box getTechLayer] getName] [um $box]"
      incr pins
    }
  }
}
close $out

# The floorplan has one keep-out and twelve macros; anything else means the query found the wrong objects.
if {$keepouts != 1 || $macros != 12 || $pins == 0} {
  puts "Error: fill objects: $keepouts keep-outs, $macros macros, $pins pin shapes (1, 12 and some expected)"
  exit 1
}
puts "fill objects: 1 keep-out, $macros macros, $pins pin shapes"
