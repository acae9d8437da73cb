set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_fanout 8
set band_height [expr {round(30.0 * $dbu)}]
set reach [expr {round(60.0 * $dbu)}]

# TIE CELLS
# A tie cell is one with an output and no signal input.
set tie_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [dict exists $tie_masters $master]} {
    continue
  }
  set inputs 0
  set output {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      lappend output [$mterm getName]
    } else {
      incr inputs
    }
  }
  if {$inputs == 0 && [llength $output] == 1} {
    dict set tie_masters $master [lindex $output 0]
  }
}

# SHARED TIES
# The floorplan gives every constant input a tie cell of its own, and global placement sets each beside
# its load. Loads are now taken in bands 30 um tall, west to east and back, and every run of up to eight
# loads within 60 um shares one tie cell in their midst. A macro pin keeps a tie of its own beside it,
# because the repair after placement parts shared ties into blocks again. Ties of ports and of cells
# under dont_touch stay as they are.
dict for {master pin_name} $tie_masters {
  set old_ties {}
  set loads {}
  set groups {}
  set load_count 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} {
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set others {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend others $iterm
      }
    }
    set kept [expr {[$net isDoNotTouch] || [llength [$net getBTerms]] > 0}]
    foreach iterm $others {
      if {[[$iterm getInst] isDoNotTouch]} {
        set kept 1
      }
    }
    if {$kept} {
      continue
    }
    lappend old_ties $inst
    foreach iterm $others {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set band [expr {$y / $band_height}]
      set load [list $band [expr {$band % 2 ? -$x : $x}] $x $y $iterm]
      incr load_count
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend groups [list $load]
      } else {
        lappend loads $load
      }
    }
  }
  set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]

  # GROUPS
  set group {}
  foreach load $loads {
    lassign $load band key x
    if {[llength $group] > 0} {
      lassign [lindex $group 0] first_band first_key first_x
      if {[llength $group] == $tie_fanout || $band != $first_band || abs($x - $first_x) > $reach} {
        lappend groups $group
        set group {}
      }
    }
    lappend group $load
  }
  if {[llength $group] > 0} {
    lappend groups $group
  }

  # NEW TIES
  foreach inst $old_ties {
    set net [[$inst findITerm $pin_name] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set half_width [expr {[$master getWidth] / 2}]
  set half_height [expr {[$master getHeight] / 2}]
  set index 0
  foreach group $groups {
    set name [$master getName]_shared_$index
    set tie [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_$pin_name]
    [$tie findITerm $pin_name] connect $net
    set x 0
    set y 0
    foreach load $group {
      lassign $load band key load_x load_y iterm
      $iterm connect $net
      incr x $load_x
      incr y $load_y
    }
    set count [llength $group]
    $tie setLocation [expr {$x / $count - $half_width}] [expr {$y / $count - $half_height}]
    $tie setPlacementStatus PLACED
    incr index
  }

  puts [format "%s: %d loads on %d cells in place of %d." [$master getName] $load_count $index [llength $old_ties]]
}
global_connect
