# Names in the patch carry no escapes, the database's do.
proc db_name {name} {
  return [string map {\[ \\[ \] \\]} $name]
}

proc find_inst {block name} {
  foreach candidate [list $name [db_name $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  # A register may be named by its output net.
  set net [find_net $block $name]
  if {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      return [$driver getInst]
    }
  }
  error "no instance $name in the database"
}

proc find_net {block name} {
  foreach candidate [list $name [db_name $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      lappend found $iterm
    }
  }
  return $found
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The net that a reference of the patch names, made where the database has none yet.
proc ref_net {block ref} {
  set kind [lindex [split $ref :] 0]
  set name [string range $ref [string length $kind]+1 end]
  switch -- $kind {
    net {
      set net [find_net $block $name]
      if {$net eq "NULL"} {
        error "patch net $name is not in eco_nets"
      }
      return $net
    }
    pin {
      set cut [string last / $name]
      set inst [find_inst $block [string range $name 0 $cut-1]]
      set iterm [$inst findITerm [string range $name $cut+1 end]]
      if {$iterm eq "NULL"} {
        error "no pin $name"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco_net_[incr ::eco_net_count]]
        $iterm connect $net
      }
      return $net
    }
    port {
      set bterm [$block findBTerm [db_name $name]]
      if {$bterm eq "NULL"} {
        set bterm [$block findBTerm $name]
      }
      if {$bterm eq "NULL"} {
        error "no port $name"
      }
      return [$bterm getNet]
    }
  }
  error "reference $ref is not net:, pin:, port: or tie:"
}

# Gates that may be swept: combinational cells with inputs, no dont_touch, and nothing sequential,
# macro, tie, tap, antenna diode or filler.
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
    return 0
  }
  foreach pin {CLK GCLK GATE} {
    if {[$inst findITerm $pin] ne "NULL"} {
      return 0
    }
  }
  if {[llength [signal_iterms $inst in]] == 0} {
    return 0
  }
  set cell [get_lib_cells -quiet */[$master getName]]
  if {$cell eq "" || [get_property [lindex $cell 0] is_sequential]} {
    return 0
  }
  return 1
}

# Removes every gate whose outputs lost their last load, back through the cones. Returns the
# removed cells as {name master x y}, and leaves the nets that lost a load in ::swept_nets.
proc sweep_dead {block nets} {
  set removed {}
  set ::swept_nets {}
  set work $nets
  while {[llength $work] > 0} {
    set work [lassign $work net_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [load_count $net] > 0} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![sweepable $inst]} {
      continue
    }
    set live 0
    foreach output [signal_iterms $inst out] {
      if {[$output getNet] ne "NULL" && [load_count [$output getNet]] > 0} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    set inputs {}
    foreach input [signal_iterms $inst in] {
      if {[$input getNet] ne "NULL"} {
        lappend inputs [[$input getNet] getName]
      }
    }
    set outputs [lmap output [signal_iterms $inst out] {$output getNet}]
    lassign [$inst getLocation] x y
    lappend removed [list [$inst getName] [[$inst getMaster] getName] $x $y]
    odb::dbInst_destroy $inst
    foreach output $outputs {
      if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
    }
    lappend work {*}$inputs
    lappend ::swept_nets {*}$inputs
  }
  return $removed
}

# Follows a net back through buffers to the net at the head of its tree.
proc tree_root {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
      return $net
    }
    set net [[lindex [signal_iterms [$driver getInst] in] 0] getNet]
  }
}

# Follows a clock net back through buffers and clock gates to its port.
proc clock_port {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength [signal_iterms $inst in]] == 1} {
      set net [[lindex [signal_iterms $inst in] 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Of the nets that feed this pin on other registers from the same tree, the one nearest to the point
# that has a load to spare under the fanout limit; the given net first, if it has one.
proc net_with_room {block preferred pin point limit} {
  if {[load_count $preferred] < $limit} {
    return $preferred
  }
  set root [tree_root $preferred]
  lassign $point x y
  set best NULL
  set best_distance {}
  set seen {}
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[load_count $net] >= $limit || [tree_root $net] ne $root} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      lassign [pin_point $load] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    error "no net of the tree of [$preferred getName] has room for another $pin"
  }
  return $best
}
