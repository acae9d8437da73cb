set script_dir [file dirname [file normalize [info script]]]
source $script_dir/route_guard.tcl

proc require {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc setting {name default} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return $::env($name)
  }
  return $default
}

# INPUTS
# Each session runs one step and reads the database that the step before it saved, so the stage can
# be started again at any step.
set steps {grid route finish}
set step [require GRID_ECO_STEP]
if {$step ni $steps} {
  error "GRID_ECO_STEP is $step, not one of $steps"
}
set start_db [require GRID_ECO_START]
set start_sdc [require GRID_ECO_START_SDC]
set out_dir [require GRID_ECO_OUT]
set grid_script [require GRID_SCRIPT]
set grid_post_script [require GRID_POST_SCRIPT]
set rc_file [require GRID_ECO_RC]
set libraries(slow) [require GRID_ECO_SLOW_LIBS]
set libraries(fast) [require GRID_ECO_FAST_LIBS]
set threads [setting GRID_ECO_THREADS 4]
set route_threads [setting GRID_ECO_ROUTE_THREADS 8]
set supply_nets {VDD VSS}
foreach file [concat $start_db $start_sdc $grid_script $grid_post_script $rc_file [require FLOORPLAN_TCL] \
                $libraries(slow) $libraries(fast)] {
  if {![file readable $file]} {
    error "missing input: $file"
  }
}
file mkdir $out_dir
set_thread_count $threads

if {$step eq "grid"} {
  read_db $start_db
} else {
  read_db $out_dir/[lindex $steps [lsearch $steps $step]-1].odb
}
# A step that runs again makes the saved results of its own and of every later step stale.
foreach later [lrange $steps [lsearch $steps $step] end] {
  file delete $out_dir/$later.odb
}
file delete $out_dir/5_route.odb $out_dir/5_route.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc write_lines {path lines} {
  set channel [open $path w]
  if {[llength $lines] > 0} {
    puts $channel [join $lines \n]
  }
  close $channel
}

proc read_lines {path} {
  set channel [open $path]
  set text [string trim [read $channel]]
  close $channel
  return [expr {$text eq "" ? {} : [split $text \n]}]
}

proc microns {value} {
  global dbu
  return [format %.2f [expr {$value / double($dbu)}]]
}

# CELLS
# No cell may change: every cell, filler included, keeps its master, place and orientation. The
# start's cells are written once and each step compares against them.
proc cell_records {block} {
  set records {}
  foreach inst [$block getInsts] {
    lappend records [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort -index 0 $records]
}

proc check_cells {block label} {
  global out_dir
  set start [read_lines $out_dir/start_cells.txt]
  set now [cell_records $block]
  if {$now eq $start} {
    puts "Cells after $label: [llength $now], as at the start"
    return
  }
  set before {}
  foreach record $start {
    dict set before [lindex $record 0] [lrange $record 1 end]
  }
  set changed {}
  foreach record $now {
    set name [lindex $record 0]
    if {![dict exists $before $name] || [dict get $before $name] ne [lrange $record 1 end]} {
      lappend changed $name
    }
    dict unset before $name
  }
  set changed [concat $changed [dict keys $before]]
  error "$label changed [llength $changed] cells (added, removed, moved or resized), first: [lrange $changed 0 4]"
}

# SHAPES
# Boxes of a via placed at x y, as {layer xmin ymin xmax ymax}.
proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
      [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  return [lsort $boxes]
}

# Every special shape of the supply nets: {net type boxes}, a via with all its boxes.
proc supply_shapes {block} {
  global supply_nets
  set shapes {}
  foreach name $supply_nets {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          lassign [$box getViaXY] x y
          lappend shapes [list $name [$box getWireShapeType] [via_boxes $via $x $y]]
        } else {
          lappend shapes [list $name [$box getWireShapeType] [list [list [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]]
        }
      }
    }
  }
  return [lsort $shapes]
}

# Each box of a signal net's wire: segments, patches and the boxes of its vias.
proc wire_boxes {wire} {
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set boxes {}
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend boxes {*}[via_boxes $via {*}[$shape getViaXY]]
    } else {
      lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

# GRID
# The old grid goes whole, followpin rails included, and the grid script builds it again as the
# floorplan stage does: the script, pdngen, then the hook after it. The supply ports stay, but their
# pins are taken off as well. pdngen takes a pin for an obstruction and left out the VDD via stack under
# a north pad (PDN-0195) while they stood, and the hook draws them again.
proc build_grid {script post_script} {
  source $script
  pdngen
  source $post_script
}

proc bins {xmin ymin xmax ymax} {
  set size 20000
  set keys {}
  for {set i [expr {$xmin / $size}]} {$i <= $xmax / $size} {incr i} {
    for {set j [expr {$ymin / $size}]} {$j <= $ymax / $size} {incr j} {
      lappend keys "$i $j"
    }
  }
  return $keys
}

if {$step eq "grid"} {
  write_lines $out_dir/start_cells.txt [cell_records $block]
  set start_markers [guard_record_start $out_dir/start_drc.rpt]
  set start_antennas [check_antennas -report_file $out_dir/start_antenna.rpt]
  write_lines $out_dir/start_guard.txt [list $start_markers $start_antennas]
  puts "Start: $start_markers router markers, $start_antennas antenna violations"

  set old_shapes [supply_shapes $block]
  foreach name $supply_nets {
    foreach swire [[$block findNet $name] getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bpin [[$block findBTerm $name] getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
  build_grid $grid_script $grid_post_script
  set new_shapes [supply_shapes $block]

  # Shapes that the old grid had at the same place are where the routes were made around them, so only
  # those that came or moved are checked.
  set old_set {}
  foreach shape $old_shapes {
    dict set old_set $shape 1
  }
  set new_set {}
  foreach shape $new_shapes {
    dict set new_set $shape 1
  }
  set added [lmap shape $new_shapes {expr {[dict exists $old_set $shape] ? [continue] : $shape}}]
  set removed [lmap shape $old_shapes {expr {[dict exists $new_set $shape] ? [continue] : $shape}}]
  set change {}
  foreach {label shapes} [list added $added removed $removed] {
    foreach shape $shapes {
      lassign $shape net type boxes
      foreach box $boxes {
        dict incr change "[lindex $box 0] $net $label"
      }
    }
  }
  set summary [list "grid: [llength $old_shapes] supply shapes before, [llength $new_shapes] after,\
    [llength $added] new or moved, [llength $removed] gone"]
  foreach key [lsort [dict keys $change]] {
    lappend summary "  [join $key] boxes [dict get $change $key]"
  }

  # CONFLICTS
  # A signal net conflicts where one of its boxes overlaps a new supply box on the same layer or comes
  # closer than the layer's spacing, for a wire as wide and as long as the supply box. Cuts are held
  # to the cut spacing, and a via's enclosures to their metal's spacing.
  set reach {}
  foreach shape $added {
    lassign $shape net type boxes
    foreach box $boxes {
      lassign $box name xmin ymin xmax ymax
      set layer [$tech findLayer $name]
      if {[$layer getType] eq "ROUTING"} {
        set width [expr {min($xmax - $xmin, $ymax - $ymin)}]
        set length [expr {max($xmax - $xmin, $ymax - $ymin)}]
        set spacing [expr {max([$layer getSpacing], [$layer getSpacing $width $length])}]
      } else {
        set spacing [$layer getSpacing]
      }
      foreach key [bins [expr {$xmin - $spacing}] [expr {$ymin - $spacing}] \
                     [expr {$xmax + $spacing}] [expr {$ymax + $spacing}]] {
        dict lappend reach "$name $key" [list $xmin $ymin $xmax $ymax $spacing $net]
      }
    }
  }
  set conflicts {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    foreach box [wire_boxes [$net getWire]] {
      lassign $box name xmin ymin xmax ymax
      set found {}
      foreach key [bins $xmin $ymin $xmax $ymax] {
        if {![dict exists $reach "$name $key"]} {
          continue
        }
        foreach supply [dict get $reach "$name $key"] {
          lassign $supply left bottom right top spacing supply_net
          set dx [expr {max(0, $left - $xmax, $xmin - $right)}]
          set dy [expr {max(0, $bottom - $ymax, $ymin - $top)}]
          if {$dx < $spacing && $dy < $spacing && ($dx == 0 || $dy == 0 || $dx * $dx + $dy * $dy < $spacing * $spacing)} {
            set found [list [$net getName] $name [microns $xmin] [microns $ymin] $supply_net]
            break
          }
        }
        if {$found ne {}} {
          break
        }
      }
      if {$found ne {}} {
        lappend conflicts $found
        break
      }
    }
  }
  write_lines $out_dir/conflicts.txt $conflicts
  set layers {}
  foreach record $conflicts {
    dict incr layers [lindex $record 1]
  }
  set by_layer [join [lmap layer [lsort [dict keys $layers]] {format "%s %d" $layer [dict get $layers $layer]}] {, }]
  lappend summary "conflicts: [llength $conflicts] signal nets against the new supply shapes\
    (first found on [expr {$by_layer eq {} ? {none} : $by_layer}])"
  write_lines $out_dir/summary_grid.txt $summary
  puts [join $summary \n]
  check_cells $block grid
  write_db $out_dir/grid.odb
}

# ROUTE
# The conflicting nets lose their wires and are routed again, first globally, then in detail. With
# GRID_ECO_HOLD_WIRES set, every other net is marked special for the detailed route, so that the router
# takes its wires as fixed metal and moves no neighbour. The marks come off again afterwards.
if {$step eq "route"} {
  set names [lmap record [read_lines $out_dir/conflicts.txt] {lindex $record 0}]
  write_lines $out_dir/rerouted_nets.txt $names
  if {[llength $names] == 0} {
    set summary [list "route: no signal net conflicts with the new grid, so nothing is routed"]
  } else {
    define_corners slow fast
    foreach corner {slow fast} {
      foreach library $libraries($corner) {
        read_liberty -corner $corner $library
      }
    }
    read_sdc $start_sdc
    source $rc_file
    set_propagated_clock [all_clocks]
    require MIN_ROUTING_LAYER
    require MAX_ROUTING_LAYER
    source [require FASTROUTE_TCL]

    global_route -start_incremental
    foreach name $names {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental

    set held {}
    if {[setting GRID_ECO_HOLD_WIRES 1]} {
      set open_nets {}
      foreach name $names {
        dict set open_nets $name 1
      }
      foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $open_nets [$net getName]]} {
          $net setSpecial
          lappend held $net
        }
      }
      puts "Holding [llength $held] nets as fixed metal"
    }
    # Antenna violations are cured with metal bridges alone, since a diode or repeater would be a new cell.
    set_thread_count $route_threads
    set started [clock milliseconds]
    set failed [catch {detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter 64 -verbose 1 \
                         -bridge_antennas} message]
    set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
    set_thread_count $threads
    foreach net $held {
      $net clearSpecial
    }
    if {$failed} {
      error "detailed route: $message"
    }
    set violations [regexp -all {violation type} [join [read_lines $out_dir/route_drc.rpt] \n]]
    set summary [list "route: [llength $names] nets in [format %.1f $seconds] s on $route_threads threads,\
      $violations violations left"]
  }
  write_lines $out_dir/summary_route.txt $summary
  puts [join $summary \n]
  check_cells $block route
  write_db $out_dir/route.odb
}

# FINISH
# No router marker beyond the start's, no signal net without wire and no more antenna violations than
# at the start. The database and constraints then go to the results folder as 5_route, where the
# flow's last stages write the final views and the GDS from them.
if {$step eq "finish"} {
  check_cells $block finish
  lassign [read_lines $out_dir/start_guard.txt] start_markers start_antennas
  guard_check_end $out_dir/start_drc.rpt $out_dir/final_drc.rpt
  set antennas [check_antennas -report_file $out_dir/antenna.rpt]
  puts "Antennas: $antennas violations, $start_antennas at the start"
  write_lines $out_dir/summary_finish.txt [list "guard: [llength $::route_guard(beyond)] router markers beyond\
    the start's $start_markers, [llength $::route_guard(unwired)] signal nets without wire,\
    $antennas antenna violations (start $start_antennas)"]
  if {$antennas > $start_antennas} {
    error "$antennas antenna violations against $start_antennas at the start"
  }
  write_db $out_dir/5_route.odb
  file copy -force $start_sdc $out_dir/5_route.sdc
  puts "Grid ECO checks passed"
}
