proc is_filler {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

# ROW INDEX
# Rows are keyed by their lower edge. Each key holds its row pieces, the cells on it as two sorted
# lists of left and right edges, and the fillers on it in the same form.
proc build_row_index {block} {
  global row_pieces row_starts row_ends fill_starts fill_ends fill_insts row_height
  array unset row_pieces
  array unset row_starts
  array unset row_ends
  array unset fill_starts
  array unset fill_ends
  array unset fill_insts
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_height [$box dy]
    lappend row_pieces([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  set cells {}
  set fills {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[is_filler $inst]} {
      lappend fills [list [$box yMin] [$box xMin] [$box xMax] $inst]
    } else {
      for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        lappend cells [list $y [$box xMin] [$box xMax]]
      }
    }
  }
  foreach item [lsort -integer -index 1 $cells] {
    lassign $item y x0 x1
    lappend row_starts($y) $x0
    lappend row_ends($y) $x1
  }
  foreach item [lsort -integer -index 1 $fills] {
    lassign $item y x0 x1 inst
    lappend fill_starts($y) $x0
    lappend fill_ends($y) $x1
    lappend fill_insts($y) $inst
  }
  foreach y [array names row_pieces] {
    foreach name {row_starts row_ends fill_starts fill_ends fill_insts} {
      if {![info exists ${name}($y)]} {
        set ${name}($y) {}
      }
    }
  }
}

# Index of the last entry of a sorted list that is at most value, or -1.
proc last_at_most {sorted value} {
  return [lsearch -bisect -integer $sorted $value]
}

# Nearest free span for a cell of this width to the point, outside the boxes, as {x y orient}. Rows
# are searched outwards from the point until no nearer span can be left.
proc find_span {width x y boxes} {
  global row_pieces row_starts row_ends row_height
  set keys [lsort -integer [array names row_pieces]]
  set home [lsearch -bisect -integer $keys $y]
  set below $home
  set above [expr {$home + 1}]
  set best {}
  set best_cost {}
  while {$below >= 0 || $above < [llength $keys]} {
    set down_dy [expr {$below >= 0 ? abs($y - [lindex $keys $below]) : {}}]
    set up_dy [expr {$above < [llength $keys] ? abs([lindex $keys $above] - $y) : {}}]
    if {$up_dy eq {} || ($down_dy ne {} && $down_dy <= $up_dy)} {
      set row_y [lindex $keys $below]
      set dy $down_dy
      incr below -1
    } else {
      set row_y [lindex $keys $above]
      set dy $up_dy
      incr above
    }
    if {$best ne {} && $dy >= $best_cost} {
      break
    }
    set taken {}
    foreach start $row_starts($row_y) end $row_ends($row_y) {
      lappend taken [list $start $end]
    }
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$row_y < $by1 && $row_y + $row_height > $by0} {
        lappend taken [list $bx0 $bx1]
      }
    }
    set taken [lsort -integer -index 0 $taken]
    foreach piece $row_pieces($row_y) {
      lassign $piece px0 px1 orient site
      set free_from $px0
      foreach interval [concat $taken [list [list $px1 $px1]]] {
        lassign $interval t0 t1
        if {$t1 <= $free_from} {
          continue
        }
        set gap_end [expr {min($t0, $px1)}]
        set first [expr {$px0 + (($free_from - $px0 + $site - 1) / $site) * $site}]
        set last [expr {$px0 + (($gap_end - $width - $px0) / $site) * $site}]
        if {$last >= $first} {
          set want [expr {$px0 + round(double($x - $width / 2 - $px0) / $site) * $site}]
          set sx [expr {min(max($want, $first), $last)}]
          set cost [expr {$dy + abs($sx + $width / 2 - $x)}]
          if {$best eq {} || $cost < $best_cost} {
            set best [list $sx $row_y $orient]
            set best_cost $cost
          }
        }
        set free_from [expr {max($free_from, $t1)}]
        if {$free_from >= $px1} {
          break
        }
      }
    }
  }
  return $best
}

# Takes the fillers under the span out and enters the span as occupied. Returns the fillers' names.
proc claim_span {y x0 x1} {
  global row_starts row_ends fill_starts fill_ends fill_insts
  set removed {}
  set index [last_at_most $fill_starts($y) [expr {$x1 - 1}]]
  while {$index >= 0 && [lindex $fill_ends($y) $index] > $x0} {
    set inst [lindex $fill_insts($y) $index]
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    set fill_starts($y) [lreplace $fill_starts($y) $index $index]
    set fill_ends($y) [lreplace $fill_ends($y) $index $index]
    set fill_insts($y) [lreplace $fill_insts($y) $index $index]
    incr index -1
  }
  set at [expr {[last_at_most $row_starts($y) $x0] + 1}]
  set row_starts($y) [linsert $row_starts($y) $at $x0]
  set row_ends($y) [linsert $row_ends($y) $at $x1]
  return $removed
}

# Places one new cell on the nearest free sites, where free means empty or held by fillers only, and
# takes those fillers out. Returns their names.
proc place_near {inst x y boxes} {
  set width [[$inst getMaster] getWidth]
  set span [find_span $width $x $y $boxes]
  if {$span eq {}} {
    error "no free site for [$inst getName] near [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
  }
  lassign $span sx sy orient
  $inst setOrient $orient
  $inst setLocation $sx $sy
  $inst setPlacementStatus PLACED
  return [claim_span $sy $sx [expr {$sx + $width}]]
}

# Boxes that new cells stay out of: the unit regions, which hold their own members only, and the soft
# blockages over the routing channels.
proc region_and_channel_boxes {block} {
  set boxes {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc lock_cells {block keep} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $keep [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock_cells {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc release_span {y x0} {
  global row_starts row_ends
  if {![info exists row_starts($y)]} {
    return
  }
  set index [lsearch -exact -integer $row_starts($y) $x0]
  if {$index >= 0} {
    set row_starts($y) [lreplace $row_starts($y) $index $index]
    set row_ends($y) [lreplace $row_ends($y) $index $index]
  }
}

# Stretches of the rows that signal wires on the two lowest metals cross count as taken, so that new
# pins meet no wire of another net there and the router has no cause to move it.
proc add_busy_spans {spans} {
  global row_starts row_ends
  set by_row {}
  foreach span $spans {
    lassign $span y x0 x1
    if {[info exists row_starts($y)]} {
      dict lappend by_row $y [list $x0 $x1]
    }
  }
  dict for {y added} $by_row {
    set merged [lsort -integer -index 0 [concat $added [lmap start $row_starts($y) end $row_ends($y) {list $start $end}]]]
    set row_starts($y) [lmap item $merged {lindex $item 0}]
    set row_ends($y) [lmap item $merged {lindex $item 1}]
  }
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
