proc route_changed_nets {block names} {
  global_route -start_incremental
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  global_route -end_incremental
  puts "Global route: [llength $names] changed nets, $destroyed of them had wires"
}

# TIMING REPAIR
# Only what the patch touched is mended. Every cell of the start layout is dont_touch for the repair,
# so that it keeps its size and place, and the repair buffers and sizes the new cells and their nets.
# Buffers and resized cells then take free sites as the first new cells did.
proc repair_new_logic {block label setup_margin moves} {
  global eco
  set new_names {}
  foreach name [concat $eco(new_cells) $eco(spares)] {
    dict set new_names $name 1
  }
  set held {}
  set before {}
  foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
      continue
    }
    set name [$inst getName]
    dict set before $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $new_names $name] && ![$inst isDoNotTouch]} {
      lappend held $inst
    }
  }
  # Nets stay as they are too, but for those of the patch and the nets of new cells. Clock nets are
  # never buffered.
  set open_nets {}
  foreach name $eco(changed_nets) {
    dict set open_nets $name 1
  }
  foreach name [dict keys $new_names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set open_nets [[$iterm getNet] getName] 1
      }
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || ![dict exists $open_nets [$net getName]]} {
      lappend held_nets $net
    }
  }
  foreach object [concat $held $held_nets] {
    $object setDoNotTouch 1
  }
  if {$moves eq "all"} {
    repair_design
    repair_timing -setup {*}$::repair_options -setup_margin $setup_margin
  } else {
    repair_timing -setup {*}$::repair_options -setup_margin $setup_margin -sequence $moves
  }
  repair_timing -hold {*}$::repair_options -hold_margin [setting ECO_HOLD_MARGIN 0.0]
  foreach object [concat $held $held_nets] {
    $object setDoNotTouch 0
  }

  set changed_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_filler $inst]} {
      continue
    }
    if {![dict exists $before $name]} {
      # Cells and nets of the repair take the prefix of the patch, like every other new object.
      if {![string match eco_* $name]} {
        set name eco_$name
        $inst rename $name
        foreach iterm [signal_iterms $inst out] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![string match eco_* [$net getName]] && [$block findNet eco_[$net getName]] eq "NULL"} {
            $net rename eco_[$net getName]
          }
        }
      }
      lappend eco(new_cells) $name
      lappend changed_cells $inst
    } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      if {![dict exists $new_names $name]} {
        error "repair changed $name of the start layout"
      }
      lappend changed_cells $inst
    }
  }
  # Repair may also have taken new buffers out again.
  set eco(new_cells) [lmap name $eco(new_cells) {expr {[$block findInst $name] eq "NULL" ? [continue] : $name}}]
  puts "Repair $label: [llength $changed_cells] cells added or resized"

  build_row_index $block
  if {$::busy_file ne "" && [setting ECO_BUSY_NEW 1]} {
    add_busy_spans $::busy_spans
  }
  foreach inst $changed_cells {
    set box [$inst getBBox]
    release_span [$box yMin] [$box xMin]
  }
  set avoid [region_and_channel_boxes $block]
  set changed {}
  foreach inst $changed_cells {
    set box [$inst getBBox]
    lappend eco(fillers_removed) {*}[place_near $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] $avoid]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend changed [[$iterm getNet] getName]
      }
    }
  }
  global_connect
  check_placement -verbose

  # Nets that the repair left without wires are routed again too.
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend changed [$net getName]
    }
  }
  set changed [lsort -unique $changed]
  set eco(changed_nets) [lsort -unique [concat $eco(changed_nets) $changed]]
  route_changed_nets $block $changed
}

proc worst_of {label {kind *}} {
  global eco
  return [tcl::mathfunc::min {*}[lmap key [array names eco $label,*,$kind] {set eco($key)}]]
}
