set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core_chains 7
set band_height [expr {40 * $dbu}]
set chain_gate sg13g2_and2_1

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {[$iterm isInputSignal] && $type ne "POWER" && $type ne "GROUND"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Follows a net back through buffers, inverters and clock gates to the port that drives it.
# Returns the port's name, or the instance that stops the walk.
proc source_port {net} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return "undriven [$net getName]"
    }
    set inst [$driver getInst]
    set clock_in [$inst findITerm CLK]
    set inputs [signal_inputs $inst]
    if {$clock_in ne "NULL" && [$inst findITerm GCLK] ne "NULL"} {
      set net [$clock_in getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return [$inst getName]
    }
  }
  return undriven
}

# Removes the cells that only fed this net, back to a cell with other loads.
proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set inputs [signal_inputs $inst]
    set upstream NULL
    if {[llength $inputs] == 1} {
      set upstream [[lindex $inputs 0] getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

proc is_constant {net} {
  set driver [driver_of $net]
  return [expr {$driver ne "NULL" && [llength [signal_inputs [$driver getInst]]] == 0}]
}

# FLOPS BY CLOCK
set flops {clk {} ring_clk {}}
set domain_of {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock [source_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    error "scan flop [$inst getName] is clocked from $clock"
  }
  dict lappend flops $clock $inst
  dict set domain_of $inst $clock
}

# SYNCHRONIZER FIRST STAGES
# A chain must not end on one: its D comes straight from a flop of the other clock, or it is a
# reset synchronizer's first stage, with a constant D and its reset straight from a port.
set first_stages {}
dict for {inst clock} $domain_of {
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} {
    continue
  }
  set driver [driver_of $data]
  while {$driver ne "NULL" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
    set driver [driver_of [[lindex [signal_inputs [$driver getInst]] 0] getNet]]
  }
  if {$driver ne "NULL" && [dict exists $domain_of [$driver getInst]]
      && [dict get $domain_of [$driver getInst]] ne $clock} {
    dict set first_stages $inst 1
  } elseif {[is_constant $data]} {
    set reset [source_port [[$inst findITerm RESET_B] getNet]]
    if {$reset in {rst_n ring_rst_n}} {
      dict set first_stages $inst 1
    }
  }
}

puts "Scan stitch: [dict size $first_stages] synchronizer first stages are kept off the chain ends."

# ORDER BY LOCATION
# Flops are taken in bands 40 um tall, west to east and back, so each chain covers one stretch of the die.
proc serpentine {insts band_height} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  return [lmap item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {lindex $item 2}]
}

set core_order [serpentine [dict get $flops clk] $band_height]
set core_count [llength $core_order]
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set length [expr {$core_count / $core_chains + ($chain < $core_count % $core_chains)}]
  lappend chains [lrange $core_order $start [expr {$start + $length - 1}]]
  incr start $length
}
lappend chains [serpentine [dict get $flops ring_clk] $band_height]

# STITCH
set test_mode [[$block findBTerm test_mode] getNet]
if {$test_mode eq "NULL"} {
  error "test_mode drives nothing, so the scan outputs cannot be gated"
}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set members [lindex $chains $chain]

  # Move a synchronizer's first stage off the end of the chain.
  set last [expr {[llength $members] - 1}]
  while {$last > 0 && [dict exists $first_stages [lindex $members $last]]} {
    set members [lreplace $members $last-1 $last [lindex $members $last] [lindex $members $last-1]]
    incr last -1
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set link [$scan_in getNet]
  if {$link eq "NULL"} {
    set link [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $link
  }
  set index 0
  foreach inst $members {
    [$inst findITerm SCD] connect $link
    set q [$inst findITerm Q]
    set link [$q getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block scan_link_${chain}_$index]
      $q connect $link
    }
    incr index
  }

  # The port's tie cell, and any buffer after it, give way to a gate that holds scan_out low
  # unless test_mode is high.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    remove_dead_driver $old_net
  }
  set out_name "scan_out\[$chain\]"
  if {[$block findNet $out_name] ne "NULL"} {
    set out_name scan_out_gate_${chain}_out
  }
  set out_net [odb::dbNet_create $block $out_name]
  $scan_out connect $out_net
  set gate [odb::dbInst_create $block [$db findMaster $chain_gate] scan_out_gate_$chain]
  [$gate findITerm A] connect $link
  [$gate findITerm B] connect $test_mode
  [$gate findITerm X] connect $out_net
  set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
  $gate setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 10 * $dbu}]
  $gate setPlacementStatus PLACED
  # test_mode is held low in the functional constraints, so repair would fold the gate into a tie cell.
  $gate setDoNotTouch 1

  puts "Scan chain $chain: [llength $members] flops on [dict get $domain_of [lindex $members 0]],\
    [[lindex $members 0] getName] to [[lindex $members end] getName]"
}
global_connect
