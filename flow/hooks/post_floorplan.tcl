source $::env(FLOORPLAN_TCL)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# MACROS
foreach record $macros {
  lassign $record master parts x y orient
  set pattern "(^|\[./\])[join $parts {[./](.*[./])?}]$"
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances of $master match [join $parts .]"
  }
  # The macros lie flush with the die edges, outside the core's outer rows, so they are placed
  # directly in the database.
  set inst [lindex $found 0]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $::env(ROW_HALO) -halo_width_y $::env(ROW_HALO)

# KEEP-OUT
lassign [lmap value $keepout {expr {round($value * $dbu)}}] x0 y0 x1 y1
odb::dbBlockage_create $block $x0 $y0 $x1 $y1
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
}

# Rows under the keep-out are cut away, so that neither cells nor rails land there. Pieces narrower
# than the TopMetal1 pitch go too, since no strap of one net or the other may cross them.
set min_sites [expr {round(60.0 * $dbu) / [[[lindex [$block getRows] 0] getSite] getWidth]}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set row_x0 [$box xMin]
  set row_x1 [$box xMax]
  set row_y [$box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {($x0 - $row_x0) / $site_width}]
  if {$west_sites >= $min_sites} {
    odb::dbRow_create $block ${name}_west $site $row_x0 $row_y $orient HORIZONTAL $west_sites $site_width
  }
  set east_start [expr {$row_x0 + (($x1 - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
  set east_sites [expr {($row_x1 - $east_start) / $site_width}]
  if {$east_sites >= $min_sites} {
    odb::dbRow_create $block ${name}_east $site $east_start $row_y $orient HORIZONTAL $east_sites $site_width
  }
}

# PINS
foreach record $pins {
  lassign $record name layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# SCAN FLOPS
source [file join [file dirname [info script]] .. scan_swap.tcl]
