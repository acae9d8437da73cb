# Refills the rows of a routed database: every filler cell goes, and each run of sites that the fillers
# held is filled again with decap cells where their Metal1 keeps its distance from the neighbours' Metal1
# and the routed via pads, and with the widest fill cells elsewhere. No other cell, wire or pin changes.
read_db $::env(ROW_FILL_START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# SETTINGS
set space [expr {round($::env(ROW_FILL_SPACE) * $dbu)}]
set fills $::env(ROW_FILL_FILLS)
set decaps $::env(ROW_FILL_DECAPS)
set margin [expr {4 * $space}]
set rail [expr {round(0.22 * $dbu)}]

# CELL TABLE
# Activ inside each cell's boundary, measured from the kit's GDS; the rows take the most Activ they can.
set table [open $::env(ROW_FILL_CELLS)]
gets $table header
if {[lrange [split $header "\t"] 0 2] ne {cell width_um activ_um2}} {
  puts "Error: row fill: unexpected header in $::env(ROW_FILL_CELLS): $header"
  exit 1
}
while {[gets $table line] >= 0} {
  if {$line eq ""} continue
  lassign [split $line "\t"] name width activ
  set activ_of($name) $activ
}
close $table

set sites_of {}
foreach name [concat $fills $decaps] {
  set master [$db findMaster $name]
  if {$master eq "NULL" || ![info exists activ_of($name)]} {
    puts "Error: row fill: no master or no Activ figure for $name"
    exit 1
  }
  set master_of($name) $master
}

# ROWS
set site_width 0
set row_index {}
set first_site ""
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_index [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  if {$first_site eq "" || [$box xMin] < $first_site} {
    set first_site [$box xMin]
  }
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
}
foreach name [concat $fills $decaps] {
  set sites($name) [expr {[$master_of($name) getWidth] / $site_width}]
}

# Metal1 boxes of a master in a row orientation, cut to the part between the rails, relative to the
# cell's placed lower-left corner. Boxes inside the rails merge with them and are left out.
proc cut_box {x0 y0 x1 y1} {
  global rail row_height
  set y0 [expr {max($y0, $rail)}]
  set y1 [expr {min($y1, $row_height - $rail)}]
  if {$y1 <= $y0} {
    return {}
  }
  return [list [list $x0 $y0 $x1 $y1]]
}

proc placed_boxes {master orient} {
  global metal1_cache
  set key "[$master getName] $orient"
  if {[info exists metal1_cache($key)]} {
    return $metal1_cache($key)
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set raw {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "Metal1"} {
          lappend raw [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "Metal1"} {
      lappend raw [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set result {}
  foreach box $raw {
    lassign $box x0 y0 x1 y1
    switch $orient {
      R0 {}
      MY {lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1}
      MX {lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1}
      R180 {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      default {
        puts "Error: row fill: orientation $orient of [$master getName] not handled"
        exit 1
      }
    }
    lappend result {*}[cut_box $x0 $y0 $x1 $y1]
  }
  set metal1_cache($key) $result
  return $result
}

# INSTANCES BY ROW
set removed {}
array set removed_count {}
array set removed_activ {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "BLOCK"} continue
  set box [$inst getBBox]
  set y [$box yMin]
  if {![dict exists $row_index $y]} {
    puts "Error: row fill: [$inst getName] does not sit on a row"
    exit 1
  }
  if {$type eq "CORE_SPACER"} {
    lappend removed $inst
    lappend spacers($y) [list [$box xMin] [$box xMax]]
    set name [$master getName]
    incr removed_count($name)
    if {![info exists activ_of($name)]} {
      puts "Error: row fill: no Activ figure for $name, which the rows hold"
      exit 1
    }
  } else {
    dict set left_of($y) [$box xMax] $inst
    dict set right_of($y) [$box xMin] $inst
  }
}

# VIA PADS
# Metal1 pads of every via, signal and supply, binned by row and by 10 um in x.
set bin [expr {10 * $dbu}]
set first_row [lindex [lsort -integer [dict keys $row_index]] 0]
dict for {row_y row} $row_index {
  if {($row_y - $first_row) % $row_height != 0} {
    puts "Error: row fill: row at $row_y is off the row grid"
    exit 1
  }
}

proc add_pad {x0 y0 x1 y1} {
  global row_index row_height pads bin first_row
  set low [expr {($y0 - $first_row) / $row_height}]
  set high [expr {($y1 - 1 - $first_row) / $row_height}]
  for {set k $low} {$k <= $high} {incr k} {
    set row_y [expr {$first_row + $k * $row_height}]
    if {![dict exists $row_index $row_y]} continue
    foreach box [cut_box $x0 [expr {$y0 - $row_y}] $x1 [expr {$y1 - $row_y}]] {
      lassign $box cx0 cy0 cx1 cy1
      for {set b [expr {$x0 / $bin}]} {$b <= $x1 / $bin} {incr b} {
        lappend pads($row_y,$b) [list $cx0 [expr {$cy0 + $row_y}] $cx1 [expr {$cy1 + $row_y}]]
      }
    }
  }
}

set pad_count 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set itr [odb::dbWireShapeItr]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {![$shape isVia]} {
        if {[[$shape getTechLayer] getName] eq "Metal1"} {
          add_pad [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          incr pad_count
        }
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set via_bbox [$via getBBox]
      set origin_x [expr {[$shape xMin] - [$via_bbox xMin]}]
      set origin_y [expr {[$shape yMin] - [$via_bbox yMin]}]
      foreach via_box [$via getBoxes] {
        set layer [$via_box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "Metal1"} {
          add_pad [expr {$origin_x + [$via_box xMin]}] [expr {$origin_y + [$via_box yMin]}] \
                  [expr {$origin_x + [$via_box xMax]}] [expr {$origin_y + [$via_box yMax]}]
          incr pad_count
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        foreach via_box [$sbox getViaBoxes] {
          set layer [$via_box getTechLayer]
          if {$layer ne "NULL" && [$layer getName] eq "Metal1"} {
            add_pad [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]
            incr pad_count
          }
        }
      } elseif {[[$sbox getTechLayer] getName] eq "Metal1" && [$sbox getWireShapeType] ne "FOLLOWPIN"} {
        add_pad [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
        incr pad_count
      }
    }
  }
}
puts "row fill: [llength $removed] filler cells, $pad_count Metal1 shapes of wires and vias"

# SPACING
proc clear_of {boxes obstacles} {
  global space
  foreach box $boxes {
    lassign $box ax0 ay0 ax1 ay1
    foreach other $obstacles {
      lassign $other bx0 by0 bx1 by1
      set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
      set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
      if {$dx * $dx + $dy * $dy < $space * $space} {
        return 0
      }
    }
  }
  return 1
}

proc shifted {boxes dx dy} {
  lmap box $boxes {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]
  }
}

# RUNS
# Abutting fillers form a run; a run is filled again by the arrangement with the most Activ.
set plan {}
set run_count 0
set blocked_count 0
dict for {row_y row} $row_index {
  if {![info exists spacers($row_y)]} continue
  lassign $row row_x0 row_x1 orient
  set mirror [dict get {R0 MY MX R180} $orient]
  set runs {}
  foreach span [lsort -integer -index 0 $spacers($row_y)] {
    lassign $span x0 x1
    if {[llength $runs] && [lindex $runs end 1] == $x0} {
      lset runs end 1 $x1
    } else {
      lappend runs [list $x0 $x1]
    }
  }

  foreach run $runs {
    lassign $run x0 x1
    incr run_count
    set count [expr {($x1 - $x0) / $site_width}]
    if {$x0 + $count * $site_width != $x1} {
      puts "Error: row fill: run $x0 to $x1 in row $row_y is not whole sites"
      exit 1
    }

    # Metal1 around the run: the neighbours' shapes and the pads of vias.
    set obstacles {}
    if {[info exists left_of($row_y)] && [dict exists $left_of($row_y) $x0]} {
      set inst [dict get $left_of($row_y) $x0]
      set box [$inst getBBox]
      foreach shape [shifted [placed_boxes [$inst getMaster] [$inst getOrient]] [$box xMin] $row_y] {
        if {[lindex $shape 2] >= $x0 - $margin} {
          lappend obstacles $shape
        }
      }
    }
    if {[info exists right_of($row_y)] && [dict exists $right_of($row_y) $x1]} {
      set inst [dict get $right_of($row_y) $x1]
      set box [$inst getBBox]
      foreach shape [shifted [placed_boxes [$inst getMaster] [$inst getOrient]] [$box xMin] $row_y] {
        if {[lindex $shape 0] <= $x1 + $margin} {
          lappend obstacles $shape
        }
      }
    }
    for {set b [expr {($x0 - $margin) / $bin}]} {$b <= ($x1 + $margin) / $bin} {incr b} {
      if {[info exists pads($row_y,$b)]} {
        foreach pad $pads($row_y,$b) {
          if {[lindex $pad 2] >= $x0 - $margin && [lindex $pad 0] <= $x1 + $margin} {
            lappend obstacles $pad
          }
        }
      }
    }

    # Best Activ over the first i sites; each choice is a cell, its orientation and its first site.
    set best(0) 0.0
    set choice(0) {}
    for {set i 1} {$i <= $count} {incr i} {
      set best($i) -1.0
      foreach name [concat $decaps $fills] {
        set start [expr {$i - $sites($name)}]
        if {$start < 0 || $best($start) < 0} continue
        set value [expr {$best($start) + $activ_of($name) - 1e-6}]
        if {$value <= $best($i)} continue
        set cell_orient $orient
        if {$name in $decaps} {
          set x [expr {$x0 + $start * $site_width}]
          set cell_orient ""
          foreach candidate [list $orient $mirror] {
            if {[clear_of [shifted [placed_boxes $master_of($name) $candidate] $x $row_y] $obstacles]} {
              set cell_orient $candidate
              break
            }
          }
          if {$cell_orient eq ""} {
            incr blocked_count
            continue
          }
        }
        set best($i) $value
        set choice($i) [list $name $cell_orient $start]
      }
    }
    if {$best($count) < 0} {
      puts "Error: row fill: no arrangement of the given cells fills the run $x0 to $x1 in row $row_y"
      exit 1
    }
    for {set i $count} {$i > 0} {set i [lindex $choice($i) 2]} {
      lassign $choice($i) name cell_orient start
      lappend plan [list $name $cell_orient [expr {$x0 + $start * $site_width}] $row_y]
    }
    array unset best
    array unset choice
  }
}

# SWAP
# New cells are named by row and site, counted from the lowest row and the rows' left edge, as the flow
# names its fillers.
foreach inst $removed {
  odb::dbInst_destroy $inst
}
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
array set added_count {}
foreach item $plan {
  lassign $item name cell_orient x y
  set prefix [expr {$name in $decaps ? "ROWDECAP" : "ROWFILL"}]
  set row_number [expr {($y - $first_row) / $row_height}]
  set site_number [expr {($x - $first_site) / $site_width}]
  set inst [odb::dbInst_create $block $master_of($name) "${prefix}_${row_number}_${site_number}"]
  if {$inst eq "NULL"} {
    puts "Error: row fill: could not create $name at $x $y"
    exit 1
  }
  $inst setOrient $cell_orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType DIST
  [$inst findITerm VDD] connect $vdd
  [$inst findITerm VSS] connect $vss
  incr added_count($name)
}

# REPORT
set area_before 0
set area_after 0
set activ_before 0.0
set activ_after 0.0
set report [open $::env(ROW_FILL_REPORT) w]
puts $report "cell\tremoved\tadded\tarea_removed_um2\tarea_added_um2\tactiv_removed_um2\tactiv_added_um2"
foreach name [lsort -unique [concat [array names removed_count] [array names added_count]]] {
  set master [$db findMaster $name]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set before [expr {[info exists removed_count($name)] ? $removed_count($name) : 0}]
  set after [expr {[info exists added_count($name)] ? $added_count($name) : 0}]
  set area_before [expr {$area_before + $before * $cell_area}]
  set area_after [expr {$area_after + $after * $cell_area}]
  set activ_before [expr {$activ_before + $before * $activ_of($name)}]
  set activ_after [expr {$activ_after + $after * $activ_of($name)}]
  puts $report [format "%s\t%d\t%d\t%.2f\t%.2f\t%.2f\t%.2f" $name $before $after [expr {$before * $cell_area}] \
                  [expr {$after * $cell_area}] [expr {$before * $activ_of($name)}] [expr {$after * $activ_of($name)}]]
}
close $report
puts [format "row fill: %d runs, %d cells removed, %d placed, area %.2f -> %.2f um2, Activ %.2f -> %.2f um2, %d decap places refused" \
        $run_count [llength $removed] [llength $plan] $area_before $area_after $activ_before $activ_after $blocked_count]

# The rows must be exactly as full as before, and legal.
if {abs($area_before - $area_after) > 0.01} {
  puts "Error: row fill: filler area changed"
  exit 1
}
check_placement -verbose
write_db $::env(ROW_FILL_OUT)
