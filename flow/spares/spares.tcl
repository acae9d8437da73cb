# SPARE CELLS
# Groups of the gates and flops that a small fix needs, for a later metal-only change. The count follows
# the design: about one percent of its logic cells (without buffers, ties and physical cells), in groups
# of the same mix, one group per tile of the standard-cell area at the centre of the tile's logic.
set spare_share 0.01
set spare_mix {
  sg13g2_inv_1 2
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_a22oi_1 1
  sg13g2_mux2_1 1
  sg13g2_buf_2 1
  sg13g2_sdfrbpq_1 2
}
set group_size [tcl::mathop::+ {*}[dict values $spare_mix]]

set logic_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] ne "CORE" || [string match sg13g2_buf_* $name] || [string match sg13g2_tie* $name]
      || [string match sg13g2_dlygate* $name] || [string match spare_* [$inst getName]]} {
    continue
  }
  lappend logic_cells [$inst getLocation]
}
set groups [expr {max(1, round($spare_share * [llength $logic_cells] / $group_size))}]

# Tiles share the row area out evenly, and the tiles with the most logic cells get a group each.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set pitch [expr {round(sqrt($row_area / $groups))}]
set core [$block getCoreArea]
array set tile_count {}
array set tile_x {}
array set tile_y {}
foreach location $logic_cells {
  lassign $location x y
  set key [expr {($x - [$core xMin]) / $pitch}],[expr {($y - [$core yMin]) / $pitch}]
  incr tile_count($key)
  incr tile_x($key) $x
  incr tile_y($key) $y
}
set ranked [lsort -integer -decreasing -stride 2 -index 1 [array get tile_count]]
set centres {}
foreach {key count} [lrange $ranked 0 [expr {2 * $groups - 1}]] {
  lappend centres [list [expr {$tile_x($key) / $count}] [expr {$tile_y($key) / $count}]]
}

# Spares keep out of the keep-out, the unit regions, the soft blockages and the channels between
# facing macros (gaps under 200 um), which carry the macros' wires.
set spare_avoid [region_and_channel_boxes $block]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
set channel_limit [expr {200 * $dbu}]
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} {
      continue
    }
    set x0 [expr {max([$first xMin], [$second xMin])}]
    set x1 [expr {min([$first xMax], [$second xMax])}]
    set gap [expr {[$second yMin] - [$first yMax]}]
    if {$x1 > $x0 && $gap > 0 && $gap < $channel_limit} {
      lappend spare_avoid [list $x0 [$first yMax] $x1 [$second yMin]]
    }
    set y0 [expr {max([$first yMin], [$second yMin])}]
    set y1 [expr {min([$first yMax], [$second yMax])}]
    set gap [expr {[$second xMin] - [$first xMax]}]
    if {$y1 > $y0 && $gap > 0 && $gap < $channel_limit} {
      lappend spare_avoid [list [$first xMax] $y0 [$second xMin] $y1]
    }
  }
}

# Every input is tied low through tie cells of up to eight loads each. Gates and ties are dont_touch,
# so that no repair takes them. Flops stay free, since the clock tree builder stops on a dont_touch
# register.
build_row_index $block
set tie_master [$db findMaster sg13g2_tielo]
set group_index 0
foreach centre $centres {
  lassign $centre x y
  set prefix spare_[format %02d $group_index]
  set inputs {}
  set members {}
  dict for {master_name count} $spare_mix {
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_[string range $master_name 7 end]_$k]
      place_near $inst $x $y $spare_avoid
      lappend spare_cells [$inst getName]
      lappend members $inst
      lappend inputs {*}[signal_iterms $inst in]
    }
  }
  for {set first 0} {$first < [llength $inputs]} {incr first 8} {
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_[expr {$first / 8}]]
    set net [odb::dbNet_create $block [$tie getName]_L_LO]
    [$tie findITerm L_LO] connect $net
    set points {}
    foreach iterm [lrange $inputs $first [expr {$first + 7}]] {
      $iterm connect $net
      lappend points [pin_point $iterm]
    }
    place_near $tie {*}[centroid $points] $spare_avoid
    lappend spare_cells [$tie getName]
    lappend members $tie
  }
  foreach inst $members {
    if {[$inst findITerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
    }
  }
  incr group_index
}
puts [format "Spares: %d groups of %d cells and their ties, %d cells in all, tile pitch %.0f um,\
  %d logic cells" $group_index $group_size [llength $spare_cells] [expr {$pitch / double($dbu)}] [llength $logic_cells]]

set keep {}
foreach name $spare_cells {
  dict set keep $name 1
}
set locked [lock_cells $block $keep]
detailed_placement
unlock_cells $locked
check_placement -verbose
