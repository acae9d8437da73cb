set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(20.0 * $dbu)}]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_gate {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$inst findITerm CLK] eq "NULL" && [$inst findITerm GCLK] eq "NULL"}]
}

# Returns the registers whose names begin with one of the paths, and every gate whose loads all lie
# among them. Only registers keep their names in the flat netlist, so the unit's logic is found by its
# fan-in.
proc unit_cells {block path} {
  set members {}
  foreach inst [$block getInsts] {
    foreach prefix $path {
      if {[string match "$prefix.*" [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        dict set members $inst 1
      }
    }
  }

  set grown 1
  while {$grown} {
    set grown 0
    foreach inst [dict keys $members] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || [dict exists $members [$driver getInst]] || ![is_gate [$driver getInst]]} {
          continue
        }
        set gate [$driver getInst]
        set inside 1
        foreach output [$gate getITerms] {
          set out_net [$output getNet]
          if {![$output isOutputSignal] || $out_net eq "NULL"} {
            continue
          }
          if {[llength [$out_net getBTerms]] > 0} {
            set inside 0
          }
          foreach load [$out_net getITerms] {
            if {$load ne $output && ![dict exists $members [$load getInst]]} {
              set inside 0
            }
          }
        }
        if {$inside} {
          dict set members $gate 1
          set grown 1
        }
      }
    }
  }
  return [dict keys $members]
}

# Holds the cells of the unit to a box that starts at the west end of its macro's pin edge. The box
# takes half the macro's width, or more where the unit would fill it beyond the density given. Other
# cells stay out of it.
proc unit_region {block path x0 y0 y1 half full density} {
  set dbu [$block getDbUnitsPerMicron]
  set name [string map {. _} [lindex $path 0]]
  set cells [unit_cells $block $path]
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set width [expr {min($full, max($half, round($area / $density / (($y1 - $y0) / double($dbu)) * $dbu)))}]
  set box [list $x0 $y0 [expr {$x0 + $width}] $y1]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  lassign [lmap value $box {expr {$value / double($dbu)}}] bx0 by0 bx1 by1
  puts [format "Region %s: %d cells, %.0f um2, x %.1f to %.1f, y %.1f to %.1f, %.0f%% full" $name [llength $cells] $area \
    $bx0 $bx1 $by0 $by1 [expr {100.0 * $area / (($bx1 - $bx0) * ($by1 - $by0))}]]
}

# QUANTIZER REGIONS
# Each quantizer reads its reciprocal macro. The two macros face each other across the region east of
# the keep-out, and each quantizer is held to its own half of the gap, under the west half of its
# macro's pin edge. It then neither spreads round the far side of its macro nor fills the region, and
# the east half stays free for the decision and the read-out. The reciprocal wrapper's registers join
# their quantizer's region, since its capture register otherwise spread round the far side of the
# macro and one DOUT net came out over the macro's 64 fF limit.
set frame_rc [$block findInst u_frame.u_rc.u_macro]
set field_rc [$block findInst u_field.u_rc.u_macro]
if {$frame_rc eq "NULL" || $field_rc eq "NULL"} {
  error "the reciprocal macros u_frame.u_rc.u_macro and u_field.u_rc.u_macro are missing"
}
set frame_box [$frame_rc getBBox]
set field_box [$field_rc getBBox]
set middle_y [expr {([$frame_box yMin] + [$field_box yMax]) / 2}]
set x0 [$frame_box xMin]
set half [expr {[$frame_box getDX] / 2}]
set full [$frame_box getDX]
set quantizer_density 0.5

unit_region $block {u_frame.u_quant u_frame.u_rc} $x0 $middle_y [expr {[$frame_box yMin] - $halo}] $half $full \
  $quantizer_density
unit_region $block {u_field.u_quant u_field.u_rc} $x0 [expr {[$field_box yMax] + $halo}] $middle_y $half $full \
  $quantizer_density

# ROUTING CHANNELS
# Where the field buffer pair stands in the south-west corner, the field band below the keep-out is too
# small for the whole field path, and the placer spreads the field row transform into the west band. Its
# halves then talk through the narrow window between the field buffer pair and the keep-out, which
# overflows in global routing. A soft blockage over the west band, from the buffer pair up to the middle
# of the keep-out, keeps the row transform in its own band. A second one keeps cells out of the channel
# east of the keep-out, which carries the wires between the bands and the region.
source $::env(FLOORPLAN_TCL)
lassign [lmap value $keepout {expr {round($value * $dbu)}}] keepout_x0 keepout_y0 keepout_x1 keepout_y1
set boxes [list [lmap value $channel {expr {round($value * $dbu)}}]]
if {$west_band_blocked} {
  set field_mb [$block findInst u_field.u_mb1.u_macro]
  if {$field_mb eq "NULL"} {
    error "the field buffer u_field.u_mb1.u_macro is missing"
  }
  lappend boxes [list [[$block getCoreArea] xMin] [expr {[[$field_mb getBBox] yMax] + $halo}] \
    $keepout_x0 [expr {($keepout_y0 + $keepout_y1) / 2}]]
}
foreach box $boxes {
  set blockage [odb::dbBlockage_create $block {*}$box]
  $blockage setSoft
}
