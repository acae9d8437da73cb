source $::env(FLOORPLAN_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_layer [[ord::get_db_tech] findLayer TopMetal1]
set die [$block getDieArea]
set pad_length [expr {round(10.0 * $dbu)}]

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
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $top_layer {*}$pad
    $bpin setPlacementStatus FIRM
    puts [format "Supply pad %s %s at x %.2f to %.2f" $net_name $edge [expr {$xmin / double($dbu)}] [expr {$xmax / double($dbu)}]]
  }
}
