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
set bar_top [expr {min($above - $spacing, $keepout_bottom)}]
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
    odb::dbSBox_create $swire $top_layer $xmin $ymin $xmax [expr {$bar_bottom - $spacing}] STRIPE
    odb::dbSBox_create $swire $top_layer $xmin [expr {$bar_top + $spacing}] $xmax $ymax STRIPE
  }
}

set swire [lindex [$cut_net getSWires] 0]
odb::dbSBox_create $swire $top_layer $bar_left $bar_bottom $bar_right $bar_top STRIPE
puts [format "Supply bar VSS x %.2f to %.2f, y %.2f to %.2f" {*}[lmap v [list $bar_left $bar_right $bar_bottom $bar_top] \
  {expr {$v / double($dbu)}}]]
