source $::env(FLOORPLAN_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_layer [[ord::get_db_tech] findLayer TopMetal1]
set die [$block getDieArea]
set pad_length [expr {round(10.0 * $dbu)}]
array set south_straps {}

# SUPPLY PADS
# Each pad sits on the TopMetal1 strap of its net nearest to the planned position. The grid trims its
# straps back to their last via, so the chosen strap is first run on to the die edge.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  # The grid makes pins wherever a macro's straps meet the die edge. Only the pads are kept.
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial

  foreach record $pads {
    lassign $record edge x
    set target [expr {round($x * $dbu)}]
    set best {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $top_layer} {
          continue
        }
        set distance [expr {abs(([$wire xMin] + [$wire xMax]) / 2 - $target)}]
        set end_gap [expr {$edge eq "north" ? [$die yMax] - [$wire yMax] : [$wire yMin] - [$die yMin]}]
        if {$end_gap < 100 * $dbu && ($best eq {} || $distance < [lindex $best 0])} {
          set best [list $distance $swire $wire]
        }
      }
    }
    if {$best eq {}} {
      error "no TopMetal1 strap of $net_name reaches near the $edge edge"
    }
    lassign $best distance swire wire
    set xmin [$wire xMin]
    set xmax [$wire xMax]
    if {$edge eq "north"} {
      odb::dbSBox_create $swire $top_layer $xmin [$wire yMax] $xmax [$die yMax] STRIPE
      set pad [list $xmin [expr {[$die yMax] - $pad_length}] $xmax [$die yMax]]
    } else {
      odb::dbSBox_create $swire $top_layer $xmin [$die yMin] $xmax [$wire yMin] STRIPE
      set pad [list $xmin [$die yMin] $xmax [expr {[$die yMin] + $pad_length}]]
      lappend south_straps($net_name) $xmin $xmax
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $top_layer {*}$pad
    $bpin setPlacementStatus FIRM
    puts [format "Supply pad %s %s at x %.2f to %.2f" $net_name $edge [expr {$xmin / double($dbu)}] [expr {$xmax / double($dbu)}]]
  }
}

# Vias of a net that reach TopMetal1 within an x range, as y ranges.
proc top_vias {net layer left right} {
  set found {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] || [$wire xMax] <= $left || [$wire xMin] >= $right} {
        continue
      }
      set via [$wire getBlockVia]
      if {$via eq "NULL"} {
        set via [$wire getTechVia]
      }
      if {[$via getTopLayer] eq $layer} {
        lappend found [list [$wire yMin] [$wire yMax]]
      }
    }
  }
  return $found
}

# SOUTH BUS
# The VDD straps under the keep-out get no current from the north, so it reached them sideways, over
# the Metal5 straps and the rails beside the keep-out. A TopMetal1 bus along the south edge joins them to
# the nearest south VDD pad. The VSS straps in its way are cut back to start above it, below their
# lowest via. East of the macros the bottom rows' VSS vias leave no room for it.
lassign [lmap v $keepout {expr {round($v * $dbu)}}] keepout_left keepout_bottom keepout_right keepout_top
set keepout_middle [expr {($keepout_left + $keepout_right) / 2}]
set bus_net [$block findNet VDD]
set cut_net [$block findNet VSS]
set spacing [$top_layer getSpacing]

set bus_left {}
foreach {xmin xmax} $south_straps(VDD) {
  if {$bus_left eq {} || abs($xmin - $keepout_middle) < abs($bus_left - $keepout_middle)} {
    lassign [list $xmin $xmax] bus_left bus_right
  }
}
foreach swire [$bus_net getSWires] {
  foreach wire [$swire getWires] {
    if {![$wire isVia] && [$wire getTechLayer] eq $top_layer && [$wire yMax] <= $keepout_bottom
        && [$wire xMin] >= $keepout_left && [$wire xMax] <= $keepout_right} {
      set bus_left [expr {min($bus_left, [$wire xMin])}]
      set bus_right [expr {max($bus_right, [$wire xMax])}]
    }
  }
}

set lowest_via [lindex [lsort -integer -index 0 \
  [top_vias $cut_net $top_layer [expr {$bus_left - $spacing}] [expr {$bus_right + $spacing}]]] 0 0]

# The bus stays under 30 um wide, beyond which TopMetal1 needs slits.
set bus_bottom [expr {[$die yMin] + $dbu}]
set bus_top [expr {min($lowest_via - 2 * $spacing, $bus_bottom + 20 * $dbu)}]
if {$bus_top - $bus_bottom < 4 * $dbu} {
  error "no room for the VDD bus below the VSS vias at [expr {$lowest_via / double($dbu)}]"
}

foreach swire [$cut_net getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia] || [$wire getTechLayer] ne $top_layer || [$wire yMin] >= $bus_top + $spacing
        || [$wire xMax] <= $bus_left - $spacing || [$wire xMin] >= $bus_right + $spacing} {
      continue
    }
    set box [list [$wire xMin] [expr {$bus_top + $spacing}] [$wire xMax] [$wire yMax]]
    odb::dbSBox_destroy $wire
    odb::dbSBox_create $swire $top_layer {*}$box STRIPE
  }
}

set swire [lindex [$bus_net getSWires] 0]
odb::dbSBox_create $swire $top_layer $bus_left $bus_bottom $bus_right $bus_top STRIPE
puts [format "Supply bus VDD x %.2f to %.2f, y %.2f to %.2f" {*}[lmap v [list $bus_left $bus_right $bus_bottom $bus_top] \
  {expr {$v / double($dbu)}}]]

# Removes a net's vias that reach TopMetal1 in an area, with the rest of their stacks: the cuts below
# and the Metal2 to Metal5 pieces between them.
proc remove_via_stacks {net layer left bottom right top} {
  set spots {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] || [$wire xMax] <= $left || [$wire xMin] >= $right || [$wire yMax] <= $bottom
          || [$wire yMin] >= $top} {
        continue
      }
      set via [$wire getBlockVia]
      if {$via eq "NULL"} {
        set via [$wire getTechVia]
      }
      if {[$via getTopLayer] eq $layer} {
        lappend spots [$wire getViaXY]
      }
    }
  }
  set piece_limit [expr {6 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        if {[$wire getViaXY] in $spots} {
          odb::dbSBox_destroy $wire
        }
        continue
      }
      if {[[$wire getTechLayer] getName] in {Metal1 TopMetal1} || [$wire getDX] > $piece_limit
          || [$wire getDY] > $piece_limit} {
        continue
      }
      foreach spot $spots {
        lassign $spot x y
        if {$x >= [$wire xMin] && $x <= [$wire xMax] && $y >= [$wire yMin] && $y <= [$wire yMax]} {
          odb::dbSBox_destroy $wire
          break
        }
      }
    }
  }
  return [llength $spots]
}

# KEEP-OUT BAR
# The VSS straps under the keep-out are joined to the VSS strap west of it by a TopMetal1 bar along the
# keep-out's south edge. The bar fits between the last VDD vias below the keep-out and the next ones on
# the VDD strap that it crosses, which is split around it. The lower part of that strap is fed by the bus.
set bar_left {}
set bar_right {}
foreach swire [$cut_net getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia] || [$wire getTechLayer] ne $top_layer || [$wire yMax] > $keepout_bottom
        || [$wire yMax] < $keepout_bottom - 10 * $dbu} {
      continue
    }
    if {[$wire xMin] < $keepout_left || [$wire xMax] > $keepout_right} {
      continue
    }
    set bar_right [expr {$bar_right eq {} ? [$wire xMax] : max($bar_right, [$wire xMax])}]
  }
  foreach wire [$swire getWires] {
    if {![$wire isVia] && [$wire getTechLayer] eq $top_layer && [$wire xMax] < $keepout_left
        && [$wire yMin] < $keepout_bottom && [$wire yMax] > $keepout_bottom
        && ($bar_left eq {} || [$wire xMin] > $bar_left)} {
      set bar_left [$wire xMin]
    }
  }
}

# The bar needs the 3 um of release 3.4's. Where the last VDD vias below the keep-out come closer than
# that, those in the bar's span go with their stacks, up to two rows of them, and the VDD straps there
# end below the bar. The bar keeps half the TopMetal1 spacing from the keep-out, as at a block's edge,
# since the chip's monitor may draw TopMetal1 up to its own.
set bar_room [expr {3 * $dbu}]
set removed 0
set rounds 0
while 1 {
  set below {}
  set above {}
  set bar_vias [top_vias $bus_net $top_layer $bar_left $bar_right]
  foreach via $bar_vias {
    lassign $via ymin ymax
    if {$ymax <= $keepout_bottom && ($below eq {} || $ymax > $below)} {
      set below $ymax
    }
  }
  foreach via $bar_vias {
    lassign $via ymin ymax
    if {$ymin >= $below && ($above eq {} || $ymin < $above)} {
      set above $ymin
    }
  }
  set bar_bottom [expr {$below + $spacing}]
  set bar_top [expr {min($above - $spacing, $keepout_bottom - $spacing / 2)}]
  if {$bar_top - $bar_bottom >= $bar_room || $rounds == 2} {
    break
  }
  incr removed [remove_via_stacks $bus_net $top_layer $bar_left [expr {$below - 1}] $bar_right $below]
  incr rounds
}
if {$bar_top - $bar_bottom < 2 * $dbu} {
  error "no room for the VSS bar below the keep-out"
}

foreach swire [$bus_net getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia] || [$wire getTechLayer] ne $top_layer || [$wire xMax] < $bar_left || [$wire xMin] > $bar_right
        || [$wire yMax] <= $bar_bottom - $spacing || [$wire yMin] >= $bar_top + $spacing} {
      continue
    }
    set box [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    odb::dbSBox_destroy $wire
    lassign $box xmin ymin xmax ymax
    if {$ymin < $bar_bottom - $spacing} {
      odb::dbSBox_create $swire $top_layer $xmin $ymin $xmax [expr {$bar_bottom - $spacing}] STRIPE
    }
    if {$ymax > $bar_top + $spacing} {
      odb::dbSBox_create $swire $top_layer $xmin [expr {$bar_top + $spacing}] $xmax $ymax STRIPE
    }
  }
}

set swire [lindex [$cut_net getSWires] 0]
odb::dbSBox_create $swire $top_layer $bar_left $bar_bottom $bar_right $bar_top STRIPE
puts [format "Supply bar VSS x %.2f to %.2f, y %.2f to %.2f, %d via stacks of VDD removed" \
  {*}[lmap v [list $bar_left $bar_right $bar_bottom $bar_top] {expr {$v / double($dbu)}}] $removed]

# EDGE MACROS BETWEEN PADS
# A macro on the north or south edge with no pad over it gets its current from the core rows beside it,
# where the standard-cell rails carry it sideways between the TopMetal1 straps. The frame transpose
# macro's VSS feed put 0.31 mA on such a rail, 69.7% of its limit at 1.25 times the workload's peak
# (release 2.0). Each such macro
# is fed from the pads directly, by a TopMetal1 bar to the nearest pad beyond its ends and by Metal5
# bridges to the macro under the pad next to it.
set edge_tolerance [expr {$dbu / 100}]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set metal5_spacing [$metal5 getSpacing]
set pad_boxes {}
foreach net_name {VDD VSS} {
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      set edge [expr {[$box yMax] >= [$die yMax] - $edge_tolerance ? "north" : "south"}]
      lappend pad_boxes [list $net_name $edge [$box xMin] [$box xMax]]
    }
  }
}

set edge_macros {}
set pad_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] >= [$die yMax] - $edge_tolerance} {
    set edge north
  } elseif {[$box yMin] <= [$die yMin] + $edge_tolerance} {
    set edge south
  } else {
    continue
  }
  set covered 0
  foreach pad $pad_boxes {
    lassign $pad net pad_edge left right
    if {$pad_edge eq $edge && $left < [$box xMax] && $right > [$box xMin]} {
      set covered 1
    }
  }
  if {$covered} {
    lappend pad_macros [list $inst $edge]
  } else {
    lappend edge_macros [list $inst $edge]
  }
}

# Outermost Metal5 strap of a net over a macro, next to the die edge.
proc outer_strap {net inst edge layer} {
  set box [$inst getBBox]
  set best {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $layer || [$wire xMin] < [$box xMin] || [$wire xMax] > [$box xMax]
          || [$wire yMin] < [$box yMin] || [$wire yMax] > [$box yMax]} {
        continue
      }
      if {$best eq {} || ($edge eq "north" && [$wire yMax] > [lindex $best 3])
          || ($edge eq "south" && [$wire yMin] < [lindex $best 1])} {
        set best [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  return $best
}

# NORTH BAR
# The bar runs from the macro's first TopMetal1 strap of the pad's net to the pad's strap, above the
# other net's last via over the macro, whose straps in its way end below it. On the south edge the VDD
# bus already runs under the field transpose macro, and the VDD pads stand between it and both VSS pads.
foreach record $edge_macros {
  lassign $record inst edge
  if {$edge ne "north"} {
    continue
  }
  set box [$inst getBBox]
  set best {}
  foreach pad $pad_boxes {
    lassign $pad net_name pad_edge left right
    if {$pad_edge ne "north"} {
      continue
    }
    if {$left >= [$box xMax]} {
      lassign [list [expr {$left - [$box xMax]}] [$box xMax] $left] gap from to
    } elseif {$right <= [$box xMin]} {
      lassign [list [expr {[$box xMin] - $right}] $right [$box xMin]] gap from to
    } else {
      continue
    }
    set blocked 0
    foreach other $pad_boxes {
      lassign $other other_name other_edge other_left other_right
      if {$other_name ne $net_name && $other_edge eq "north" && $other_right > $from && $other_left < $to} {
        set blocked 1
      }
    }
    if {!$blocked && ($best eq {} || $gap < [lindex $best 0])} {
      set best [list $gap $net_name $left $right]
    }
  }
  if {$best eq {}} {
    error "no north pad can feed [$inst getName] without crossing the other net's pads"
  }
  lassign $best gap bar_name bar_left bar_right
  set bar_net [$block findNet $bar_name]
  set cut_net [$block findNet [expr {$bar_name eq "VDD" ? "VSS" : "VDD"}]]

  set upper_straps [dict create]
  foreach swire [$bar_net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $top_layer || [$wire xMin] < [$box xMin] || [$wire xMax] > [$box xMax]} {
        continue
      }
      set bar_left [expr {min($bar_left, [$wire xMin])}]
      set bar_right [expr {max($bar_right, [$wire xMax])}]
      if {![dict exists $upper_straps [$wire xMin]] || [$wire yMax] > [lindex [dict get $upper_straps [$wire xMin]] 3]} {
        dict set upper_straps [$wire xMin] [list $swire [$wire xMin] [$wire xMax] [$wire yMax]]
      }
    }
  }

  # The bar stays under 30 um wide, beyond which TopMetal1 needs slits.
  set highest_via [lindex [lsort -integer -index 1 [top_vias $cut_net $top_layer [$box xMin] [$box xMax]]] end 1]
  set bar_top [expr {[$die yMax] - $dbu}]
  set bar_bottom [expr {max($highest_via + 2 * $spacing, $bar_top - 30 * $dbu)}]
  if {$bar_top - $bar_bottom < 4 * $dbu} {
    error "no room for the $bar_name bar above the $bar_name vias of [$inst getName]"
  }

  set cut_top [expr {$bar_bottom - $spacing}]
  foreach swire [$cut_net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $top_layer || [$wire yMax] <= $cut_top
          || [$wire xMax] <= $bar_left - $spacing || [$wire xMin] >= $bar_right + $spacing} {
        continue
      }
      set box_left [$wire xMin]
      set box_bottom [$wire yMin]
      set box_right [$wire xMax]
      odb::dbSBox_destroy $wire
      if {$box_bottom < $cut_top} {
        odb::dbSBox_create $swire $top_layer $box_left $box_bottom $box_right $cut_top STRIPE
      }
    }
  }
  set removed [remove_via_stacks $cut_net $top_layer [expr {$bar_left - $spacing}] $cut_top \
    [expr {$bar_right + $spacing}] [$die yMax]]

  dict for {x strap} $upper_straps {
    lassign $strap swire left right top
    if {$top < $bar_bottom} {
      odb::dbSBox_create $swire $top_layer $left $top $right $bar_bottom STRIPE
    }
  }
  odb::dbSBox_create [lindex [$bar_net getSWires] 0] $top_layer $bar_left $bar_bottom $bar_right $bar_top STRIPE
  puts [format "Supply bar %s over %s x %.2f to %.2f, y %.2f to %.2f, %d via stacks of %s removed" $bar_name \
    [$inst getName] {*}[lmap v [list $bar_left $bar_right $bar_bottom $bar_top] {expr {$v / double($dbu)}}] \
    $removed [$cut_net getName]]
}

# MACRO BRIDGES
# Across a channel of up to 40 um, the outermost Metal5 straps of each net on the macro and on its
# neighbour under a pad are joined by a Metal5 bridge that covers both.
set channel_limit [expr {40 * $dbu}]
set bridge_overlap [expr {2 * $dbu}]
foreach record $edge_macros {
  lassign $record inst edge
  set box [$inst getBBox]
  foreach neighbour_record $pad_macros {
    lassign $neighbour_record neighbour neighbour_edge
    set other [$neighbour getBBox]
    if {$neighbour_edge ne $edge} {
      continue
    }
    if {[$other xMax] <= [$box xMin] && [$box xMin] - [$other xMax] <= $channel_limit} {
      set west 1
    } elseif {[$other xMin] >= [$box xMax] && [$other xMin] - [$box xMax] <= $channel_limit} {
      set west 0
    } else {
      continue
    }
    foreach net_name {VDD VSS} {
      set net [$block findNet $net_name]
      set own [outer_strap $net $inst $edge $metal5]
      set far [outer_strap $net $neighbour $edge $metal5]
      if {$own eq {} || $far eq {}} {
        error "no Metal5 $net_name strap on [$inst getName] or [$neighbour getName]"
      }
      if {$west} {
        set left [expr {[lindex $far 2] - $bridge_overlap}]
        set right [expr {[lindex $own 0] + $bridge_overlap}]
      } else {
        set left [expr {[lindex $own 2] - $bridge_overlap}]
        set right [expr {[lindex $far 0] + $bridge_overlap}]
      }
      set bottom [expr {min([lindex $own 1], [lindex $far 1])}]
      set top [expr {max([lindex $own 3], [lindex $far 3])}]
      if {$top - $bottom > 10 * $dbu} {
        error "the $net_name straps of [$inst getName] and [$neighbour getName] are too far apart to bridge"
      }

      set other_net [$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]
      foreach swire [$other_net getSWires] {
        foreach wire [$swire getWires] {
          set shapes [expr {[$wire isVia] ? [$wire getViaBoxes] : [list $wire]}]
          foreach shape $shapes {
            if {[$shape getTechLayer] eq $metal5 && [$shape xMax] > $left - $metal5_spacing
                && [$shape xMin] < $right + $metal5_spacing && [$shape yMax] > $bottom - $metal5_spacing
                && [$shape yMin] < $top + $metal5_spacing} {
              error "the $net_name bridge of [$inst getName] would touch [$other_net getName] at\
                [expr {[$shape xMin] / double($dbu)}], [expr {[$shape yMin] / double($dbu)}]"
            }
          }
        }
      }
      odb::dbSBox_create [lindex [$net getSWires] 0] $metal5 $left $bottom $right $top STRIPE
      puts [format "Supply bridge %s from %s to %s x %.2f to %.2f, y %.2f to %.2f" $net_name [$inst getName] \
        [$neighbour getName] {*}[lmap v [list $left $right $bottom $top] {expr {$v / double($dbu)}}]]
    }
  }
}
