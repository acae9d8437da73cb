set script_dir [file dirname [file normalize [info script]]]
source $script_dir/netlist.tcl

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
# Each session runs one step. A step reads the database and record that the step before it saved, so
# the stage can be started again at any step.
set steps {connect route guard timing finish}
set step [require METAL_ECO_STEP]
if {$step ni $steps} {
  error "METAL_ECO_STEP is $step, not one of $steps"
}
set start_db [require METAL_ECO_START]
set patch_file [require METAL_ECO_PATCH]
set out_dir [require METAL_ECO_OUT]
set sdc_dir [require METAL_ECO_SDC_DIR]
set start_sdc [require METAL_ECO_START_SDC]
set rc_file [require METAL_ECO_RC]
set rcx_rules [require METAL_ECO_RCX_RULES]
set libraries(slow) [require METAL_ECO_SLOW_LIBS]
set libraries(fast) [require METAL_ECO_FAST_LIBS]
set modes [setting METAL_ECO_MODES {func bist shift}]
set threads [setting METAL_ECO_THREADS 4]
set fanout_limit [setting METAL_ECO_FANOUT_LIMIT 8]
foreach file [concat $start_db $patch_file $start_sdc $rc_file $rcx_rules $libraries(slow) $libraries(fast) \
                [lmap mode $modes {file join $sdc_dir $mode.sdc}]] {
  if {![file readable $file]} {
    error "missing input: $file"
  }
}
file mkdir $out_dir
set_thread_count $threads

proc save_step {name} {
  global out_dir eco
  write_db $out_dir/$name.odb
  set channel [open $out_dir/$name.state w]
  puts $channel [list array set eco [array get eco]]
  close $channel
  puts "Metal ECO step $name saved"
}

# LIBRARIES AND DATABASE
foreach corner {slow fast} {
  foreach library $libraries($corner) {
    read_liberty $library
  }
}
if {$step eq "connect"} {
  read_db $start_db
  array set eco {}
} else {
  set previous [lindex $steps [lsearch $steps $step]-1]
  read_db $out_dir/$previous.odb
  source $out_dir/$previous.state
}
# A step that runs again makes the saved results of its own and of every later step stale.
foreach later [lrange $steps [lsearch $steps $step] end] {
  file delete $out_dir/$later.odb $out_dir/$later.state
}
source $rc_file
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CELLS
# Nothing of the base layers may change: every cell, filler included, keeps its master, place and
# orientation. The start's cells are written once and each step compares against them.
proc cell_records {block} {
  set records {}
  foreach inst [$block getInsts] {
    lappend records [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort -index 0 $records]
}

proc check_cells {block label} {
  global out_dir
  set channel [open $out_dir/start_cells.txt]
  set start [split [string trim [read $channel]] \n]
  close $channel
  set now [cell_records $block]
  if {$now eq $start} {
    puts "Cells after $label: [llength $now], as at the start"
    return
  }
  set before {}
  foreach record $start {
    dict set before [lindex $record 0] [lrange $record 1 end]
  }
  set added {}
  set changed {}
  foreach record $now {
    set name [lindex $record 0]
    if {![dict exists $before $name]} {
      lappend added $name
    } elseif {[dict get $before $name] ne [lrange $record 1 end]} {
      lappend changed "$name ([dict get $before $name] now [lrange $record 1 end])"
    }
    dict unset before $name
  }
  set removed [dict keys $before]
  error "cells changed by $label: [llength $added] added, [llength $removed] removed,\
    [llength $changed] moved, resized or re-oriented; first: [lrange [concat $added $removed $changed] 0 4]"
}

# WIRES
# Length of a net's wire on each routing layer (database units) and its vias by cut layer.
proc wire_use {net} {
  set use {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $use
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set last {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {$last ne {}} {
        lassign $last last_x last_y
        dict incr use [[$decoder getLayer] getName] [expr {abs($x - $last_x) + abs($y - $last_y)}]
      }
      set last [list $x $y]
    } elseif {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
      set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set cut {}
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
          set cut [[$box getTechLayer] getName]
        }
      }
      dict incr use $cut 1
    }
  }
  return $use
}

proc total_length {names} {
  global block
  set length 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      incr length [[$net getWire] getLength]
    }
  }
  return $length
}

proc design_length {block} {
  set length 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr length [[$net getWire] getLength]
    }
  }
  return $length
}

# GUARD
# guard_start runs the router's DRC check on the start and counts its antenna faults. guard_end reads
# the start's markers back and fails, through route_guard.tcl, on any marker beyond them and on a signal
# net of two or more pins without wire, and on more antenna faults than at the start.
source $script_dir/route_guard.tcl

proc guard_start {} {
  global eco out_dir
  drt::check_drc -output_file $out_dir/start_drc.rpt
  set eco(start_markers) [llength [guard_markers $out_dir/start_drc.rpt]]
  set eco(start_antennas) [check_antennas -report_file $out_dir/start_antenna.rpt]
  puts "Guard start: $eco(start_markers) router markers, $eco(start_antennas) antenna violations"
}

proc guard_end {block} {
  global eco out_dir
  guard_record_start $out_dir/start_drc.rpt
  drt::check_drc -output_file $out_dir/final_drc.rpt
  set failed [catch {guard_check_end $out_dir/final_drc.rpt} message]
  set antennas [check_antennas -report_file $out_dir/antenna.rpt]
  set eco(guard) [list new_markers [llength $::route_guard(beyond)] antennas $antennas \
    unrouted [llength $::route_guard(unwired)]]
  puts "Guard: [llength $::route_guard(beyond)] router markers beyond the start's $eco(start_markers),\
    $antennas antenna violations (start $eco(start_antennas)),\
    [llength $::route_guard(unwired)] signal nets without wire"
  if {$failed} {
    error $message
  }
  if {$antennas > $eco(start_antennas)} {
    error "guard: $antennas antenna violations against $eco(start_antennas) at the start"
  }
}

# TIMING
# signoff_timing LABEL extracts and times the layout as it stands the way sign-off does (stage_timing.tcl,
# each mode and corner in a session of its own), into eco(LABEL,MODE,CORNER,KIND). patch_scenes then
# loads that extraction into this session, for the paths through the patch and the clock arrivals.
source $script_dir/stage_timing.tcl
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

proc signoff_timing {label} {
  global eco out_dir corner_names
  stage_parasitics $out_dir/$label
  set result [stage_timing $out_dir/$label]
  foreach mode [dict keys $result] {
    dict for {corner name} $corner_names {
      if {![dict exists $result $mode $name]} {
        error "no $name timing of $mode for $label"
      }
      foreach kind {setup hold} {
        set eco($label,$mode,$corner,$kind) [format %.3f [dict get $result $mode $name $kind]]
      }
      puts [format "Timing %s %-5s %-4s: setup %7s ns, hold %6s ns" $label $mode $corner \
        $eco($label,$mode,$corner,setup) $eco($label,$mode,$corner,hold)]
    }
  }
}

proc patch_scenes {label} {
  global out_dir modes sdc_dir libraries corner_names
  foreach corner {slow fast} {
    read_spef -name $corner $out_dir/$label/[dict get $corner_names $corner].spef
  }
  set ::clock_tree_built 1
  foreach mode $modes {
    read_sdc -mode $mode [file join $sdc_dir $mode.sdc]
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner) -spef $corner
    }
  }
}

# SPARES AND TREES
proc spare_group {name} {
  if {![regexp {^spare_(\d+)_} $name -> group] || [string match spare_*_tie_* $name]} {
    error "$name is no spare cell"
  }
  return $group
}

# A spare's input comes off its tie net before it joins another net.
proc cut_from_tie {iterm} {
  global eco
  set net [$iterm getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
  if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on a tie net, so it is in use"
  }
  $iterm disconnect
  dict set eco(cut_ties) [$net getName] 1
  dict set eco(changed_nets) [$net getName] 1
}

proc join_net {iterm net} {
  global eco
  $iterm connect $net
  dict set eco(changed_nets) [$net getName] 1
}

proc pin_distance {iterm point} {
  lassign [pin_point $iterm] x y
  return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}

proc nearest_net {nets point} {
  set best NULL
  set best_distance {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set distance [pin_distance $iterm $point]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

# Net at the head of a chain of buffers and delay cells.
proc buffered_source {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[lindex [signal_iterms [$driver getInst] in] 0] getNet]
  }
}

# Nets that feed this pin on some register, grouped by the net at the head of their tree. Clock gates
# have a CLK pin too, and are left out.
proc nets_by_source {block pin} {
  set groups {}
  set seen {}
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [string match spare_* [$inst getName]]
        || [$inst findITerm GCLK] ne "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    dict lappend groups [[buffered_source $net] getName] $net
  }
  return $groups
}

# A net that gains or loses a pin is routed again whole, so one that has wire above Metal3 would change
# those masks too. Such nets are passed over where another will do.
proc upper_wire {net} {
  foreach layer [dict keys [wire_use $net]] {
    if {$layer in {Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}} {
      return 1
    }
  }
  return 0
}

proc low_nets {nets} {
  set low [lmap net $nets {expr {[upper_wire $net] ? [continue] : $net}}]
  return [expr {[llength $low] ? $low : $nets}]
}

proc with_room {nets limit} {
  return [lmap net $nets {expr {[load_count $net] < $limit ? $net : [continue]}}]
}

proc clock_of {inst} {
  return [clock_port [[$inst findITerm CLK] getNet]]
}

# A synchronizer's first stage takes its D from a flop of the other clock, or is a reset
# synchronizer's first stage, with a constant D and its reset straight from a port.
proc first_stage {inst} {
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} {
    return 0
  }
  set driver [driver_of [buffered_source $data]]
  if {$driver eq "NULL"} {
    return 0
  }
  set origin [$driver getInst]
  if {[$origin findITerm CLK] ne "NULL" && [clock_of $origin] ne [clock_of $inst]} {
    return 1
  }
  if {[llength [signal_iterms $origin in]] == 0} {
    return [expr {[clock_port [[$inst findITerm RESET_B] getNet]] in {rst_n ring_rst_n}}]
  }
  return 0
}

# Chain links {from to}: the scan flop whose output reaches the SCD pin of the next one.
proc chain_links {block} {
  set links {}
  foreach inst [$block getInsts] {
    set scd [$inst findITerm SCD]
    if {$scd eq "NULL" || [$scd getNet] eq "NULL" || [string match spare_* [$inst getName]]} {
      continue
    }
    set driver [driver_of [buffered_source [$scd getNet]]]
    if {$driver ne "NULL" && [[$driver getInst] findITerm SCD] ne "NULL"} {
      lappend links [list [$driver getInst] $inst]
    }
  }
  return $links
}

# CONNECT
if {$step eq "connect"} {
  set channel [open $out_dir/start_cells.txt w]
  puts $channel [join [cell_records $block] \n]
  close $channel
  guard_start
  signoff_timing before
  set eco(design_length_before) [design_length $block]

  foreach name {patch_nets patch_pins patch_rewire patch_flops} {
    set $name {}
  }
  source $patch_file

  set eco(cut_ties) {}
  set eco(changed_nets) {}
  set eco(spares) {}
  set touched {}

  # NEW NETS
  foreach name $patch_nets {
    if {[find_net $block $name] ne "NULL" || [$block findInst [db_name $name]] ne "NULL"} {
      error "patch net $name is already a net or cell of the database"
    }
    odb::dbNet_create $block [db_name $name]
  }

  # SPARE PINS
  # Spare gates are dont_touch, so that no repair takes them; the mark comes off for the edit only.
  foreach record $patch_pins {
    lassign $record name pin net_name
    set inst [find_inst $block $name]
    spare_group [$inst getName]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "no pin $pin on $name"
    }
    set net [find_net $block $net_name]
    if {$net eq "NULL"} {
      error "no net $net_name for $name/$pin"
    }
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend touched $inst
    }
    if {[$iterm isInputSignal]} {
      cut_from_tie $iterm
    } elseif {$net_name ni $patch_nets} {
      error "output $name/$pin drives $net_name, which is not a new net of the patch"
    } elseif {[$iterm getNet] ne "NULL"} {
      error "output $name/$pin is already connected"
    }
    join_net $iterm $net
    dict set eco(spares) [$inst getName] 1
  }

  # REWIRED PINS
  foreach record $patch_rewire {
    lassign $record name pin net_name
    set inst [find_inst $block $name]
    if {[string match spare_* [$inst getName]]} {
      error "rewire of $name: spare pins belong in patch_pins"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      error "no connected input $pin on $name"
    }
    set net [find_net $block $net_name]
    if {$net eq "NULL"} {
      error "no net $net_name for $name/$pin"
    }
    dict set eco(changed_nets) [[$iterm getNet] getName] 1
    $iterm disconnect
    join_net $iterm $net
  }

  # SPARE FLOPS
  # A flop takes the clock, reset and scan enable of its reference register's trees and is stitched
  # into the nearest chain of its clock. Candidate nets must have a load to spare under the fanout limit.
  set clock_groups [nets_by_source $block CLK]
  set reset_groups [nets_by_source $block RESET_B]
  set enable_groups [nets_by_source $block SCE]
  set links [chain_links $block]
  set eco(flops) {}
  foreach record $patch_flops {
    lassign $record name register reference_name
    set flop [find_inst $block $name]
    spare_group [$flop getName]
    set reference [find_inst $block $reference_name]
    if {[$flop findITerm SCD] eq "NULL" || [$reference findITerm CLK] eq "NULL"} {
      error "$name and $reference_name must both be flops, the first a scan flop"
    }
    if {[list $name D] ni [lmap item $patch_pins {lrange $item 0 1}]} {
      error "the D pin of patch flop $name is not in patch_pins"
    }
    set point [pin_point [$flop findITerm CLK]]
    foreach pin {CLK RESET_B SCE SCD} {
      cut_from_tie [$flop findITerm $pin]
    }

    # Clock: the nearest leaf of the reference's tree, that is a net that a clock buffer drives to
    # register clock pins behind the same buffers.
    set reference_clock [[$reference findITerm CLK] getNet]
    set leaves {}
    foreach net [dict get $clock_groups [[buffered_source $reference_clock] getName]] {
      set driver [driver_of $net]
      if {$driver ne "NULL" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
        lappend leaves $net
      }
    }
    set leaves [low_nets [with_room $leaves $fanout_limit]]
    set leaf [nearest_net $leaves $point]
    if {$leaf eq "NULL"} {
      error "no leaf of the clock tree of $reference_name has room for $name"
    }
    set neighbours {}
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal]} {
        lappend neighbours [[$iterm getInst] getName]
      }
    }
    join_net [$flop findITerm CLK] $leaf

    # Reset: the reference's own net while it has room, else the nearest of the same tree. A register
    # without reset has RESET_B on a tie-high net, and the flop takes the nearest such net.
    set reference_reset [[$reference findITerm RESET_B] getNet]
    set reset_driver [driver_of $reference_reset]
    if {$reset_driver ne "NULL" && [string match sg13g2_tiehi* [[[$reset_driver getInst] getMaster] getName]]} {
      set resets {}
      dict for {source nets} $reset_groups {
        foreach net $nets {
          set driver [driver_of $net]
          if {$driver ne "NULL" && [string match sg13g2_tiehi* [[[$driver getInst] getMaster] getName]]} {
            lappend resets $net
          }
        }
      }
    } else {
      set resets [dict get $reset_groups [[buffered_source $reference_reset] getName]]
    }
    set resets [low_nets [with_room $resets $fanout_limit]]
    set reset [expr {$reference_reset in $resets ? $reference_reset : [nearest_net $resets $point]}]
    if {$reset eq "NULL"} {
      error "no net of the reset of $reference_name has room for $name"
    }
    join_net [$flop findITerm RESET_B] $reset

    # Scan enable: the nearest net of the tree that feeds the reference's SCE pin.
    set reference_enable [[$reference findITerm SCE] getNet]
    set enables [dict get $enable_groups [[buffered_source $reference_enable] getName]]
    set enables [low_nets [with_room $enables $fanout_limit]]
    set enable [nearest_net $enables $point]
    if {$enable eq "NULL"} {
      error "no scan enable net has room for $name"
    }
    join_net [$flop findITerm SCE] $enable

    # Output: the register's name goes to the net of Q, so that the register is found by it.
    set q [$flop findITerm Q]
    if {[find_net $block $register] ne "NULL" || [$block findInst [db_name $register]] ne "NULL"} {
      error "register $register of $name is already a net or cell of the database"
    }
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block [db_name $register]]
    } else {
      dict unset eco(changed_nets) [[$q getNet] getName]
      puts "Net [[$q getNet] getName] renamed [db_name $register], the register's name"
      [$q getNet] rename [db_name $register]
    }
    dict set eco(changed_nets) [[$q getNet] getName] 1

    # Scan chain: between a chain flop of the same clock and its successor, where the detour is
    # shortest. Neither may be a synchronizer's first stage.
    set clock [clock_of $reference]
    set best {}
    set best_cost {}
    foreach link $links {
      lassign $link from to
      if {[clock_of $from] ne $clock || [clock_of $to] ne $clock || [first_stage $from] || [first_stage $to]
          || [upper_wire [[$to findITerm SCD] getNet]]} {
        continue
      }
      set cost [expr {[pin_distance [$from findITerm Q] $point] + [pin_distance [$to findITerm SCD] $point]
                      - [pin_distance [$from findITerm Q] [pin_point [$to findITerm SCD]]]}]
      if {$best_cost eq {} || $cost < $best_cost} {
        set best $link
        set best_cost $cost
      }
    }
    if {$best eq {}} {
      error "no scan chain of $clock takes $name"
    }
    lassign $best from to
    set scan_net [[$to findITerm SCD] getNet]
    dict set eco(changed_nets) [$scan_net getName] 1
    [$to findITerm SCD] disconnect
    join_net [$to findITerm SCD] [$q getNet]
    join_net [$flop findITerm SCD] $scan_net
    set links [lmap link $links {expr {$link eq $best ? [continue] : $link}}]
    lappend links [list $from $flop] [list $flop $to]

    set eco(flop,[$flop getName]) [list register $register reference [$reference getName] \
      clock_leaf [$leaf getName] clock_driver [[[driver_of $leaf] getInst] getName] neighbours $neighbours \
      reset [$reset getName] scan_enable [$enable getName] scan_from [$from getName] scan_to [$to getName] \
      detour [expr {$best_cost / double([$block getDbUnitsPerMicron])}]]
    lappend eco(flops) [$flop getName]
    dict set eco(spares) [$flop getName] 1
    puts "Flop [$flop getName] as $register: clock [$leaf getName], reset [$reset getName],\
      scan enable [$enable getName], chain [$from getName] -> [$flop getName] -> [$to getName]"
  }
  foreach inst $touched {
    $inst setDoNotTouch 1
  }

  # CHECKS
  # Every new net has one driver and some load, and no changed net has more loads than the limit.
  foreach name $patch_nets {
    set net [find_net $block $name]
    if {$net eq "NULL"} {
      continue
    }
    set drivers [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? 1 : [continue]}}]]
    if {$drivers != 1 || [load_count $net] == 0} {
      error "patch net $name has $drivers drivers and [load_count $net] loads"
    }
  }
  foreach name [dict keys $eco(changed_nets)] {
    set net [$block findNet $name]
    if {[load_count $net] > $fanout_limit} {
      error "net $name has [load_count $net] loads, over the limit of $fanout_limit"
    }
  }
  check_cells $block connect

  set eco(changed_nets) [lsort [dict keys $eco(changed_nets)]]

  set eco(cut_ties) [lsort [dict keys $eco(cut_ties)]]
  set eco(spares) [lsort [dict keys $eco(spares)]]
  set eco(changed_length_before) [total_length $eco(changed_nets)]
  set eco(layer_use_before) {}
  foreach name $eco(changed_nets) {
    dict for {layer amount} [wire_use [$block findNet $name]] {
      dict incr eco(layer_use_before) $layer $amount
    }
  }
  puts "Patch: [llength $patch_nets] new nets, [llength $patch_pins] spare pins,\
    [llength $patch_rewire] pins rewired, [llength $eco(flops)] spare flops; [llength $eco(spares)] spares used,\
    [llength $eco(cut_ties)] tie nets cut, [llength $eco(changed_nets)] nets changed"
  save_step connect
}

# ROUTE
# Only the changed nets are routed, up to METAL_ECO_TOP_LAYER; every other net is held as fixed metal by
# being marked special for the route. A route that leaves violations, opens or wire above the top layer
# ends the session with exit code 3, so that the next layer up can be tried.
if {$step eq "route"} {
  set top_layer [require METAL_ECO_TOP_LAYER]
  set tech [$db getTech]
  if {[$tech findLayer $top_layer] eq "NULL" || [[$tech findLayer $top_layer] getRoutingLevel] > 5} {
    error "METAL_ECO_TOP_LAYER is $top_layer; the patch is routed on Metal2 to Metal5 only"
  }
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  set ::env(MIN_ROUTING_LAYER) Metal2
  set ::env(MAX_ROUTING_LAYER) $top_layer

  set open_nets {}
  foreach name $eco(changed_nets) {
    dict set open_nets $name 1
  }
  set held {}
  set failed [catch {
    source $script_dir/../hooks/fastroute.tcl
    # A changed net of the start is routed again whole. Kept, its wire is replaced by the router all the
    # same (tried on release 1.2's patch), so it is destroyed here and its layers stay known.
    global_route -start_incremental
    foreach name $eco(changed_nets) {
      set net [$block findNet $name]
      dict set before_use $name [wire_use $net]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental

    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $open_nets [$net getName]]} {
        $net setSpecial
        lappend held $net
      }
    }
    puts "Holding [llength $held] nets as fixed metal"
    set_thread_count [setting METAL_ECO_ROUTE_THREADS $threads]
    detailed_route -output_drc $out_dir/route_$top_layer.rpt \
      -droute_end_iter [setting METAL_ECO_ROUTE_ITERATIONS 64] -verbose 1
  } message]
  set_thread_count $threads
  foreach net $held {
    $net clearSpecial
  }
  if {$failed} {
    puts "Route up to $top_layer failed: $message"
    exit 3
  }

  # The start's own markers (the VSS bar on TopMetal1 beside the keep-out) are not the route's.
  set allowed [dict create]
  foreach marker [guard_markers $out_dir/start_drc.rpt] {
    dict incr allowed [guard_marker_key $marker]
  }
  set violations 0
  foreach marker [guard_markers $out_dir/route_$top_layer.rpt] {
    set key [guard_marker_key $marker]
    if {[dict exists $allowed $key] && [dict get $allowed $key] > 0} {
      dict incr allowed $key -1
    } else {
      incr violations
    }
  }
  set opens {}
  set high {}
  set use {}
  foreach name $eco(changed_nets) {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend opens $name
    }
    dict for {layer amount} [wire_use $net] {
      dict incr use $layer $amount
      set tech_layer [$tech findLayer $layer]
      set old_amount [expr {[dict exists $before_use $name $layer] ? [dict get $before_use $name $layer] : 0}]
      if {[$tech_layer getType] eq "ROUTING" && [$tech_layer getRoutingLevel] > $top_level && $amount > $old_amount} {
        lappend high $name
      }
    }
  }
  puts "Route up to $top_layer: $violations violations, [llength $opens] open nets,\
    [llength [lsort -unique $high]] nets above $top_layer"
  if {$violations > 0 || [llength $opens] > 0 || [llength $high] > 0} {
    exit 3
  }
  check_cells $block route
  set eco(top_layer) $top_layer
  set eco(layer_use) $use
  set eco(changed_length_after) [total_length $eco(changed_nets)]
  save_step route
}

# GUARD
if {$step eq "guard"} {
  check_cells $block guard
  guard_end $block
  save_step guard
}

# TIMING
# A violation that the patch opens fails the stage. It is mended in the patch, with spare buffers,
# other spares or other wiring, never with a change to the base layers.
if {$step eq "timing"} {
  signoff_timing after
  patch_scenes after
  set opened {}
  foreach mode $modes {
    foreach corner {slow typ fast} {
      foreach kind {setup hold} {
        set before $eco(before,$mode,$corner,$kind)
        set after $eco(after,$mode,$corner,$kind)
        if {$after < 0 && $after < $before} {
          lappend opened "$kind $mode $corner $before -> $after ns"
        }
      }
    }
  }

  # Paths through the patch, and the worst slack over them.
  set spare_pins {}
  foreach name $eco(spares) {
    foreach pin [get_pins -quiet $name/*] {
      if {[get_property $pin direction] in {input output}} {
        lappend spare_pins $pin
      }
    }
  }
  set report $out_dir/patch_paths.rpt
  file delete $report
  foreach mode $modes {
    foreach corner {slow fast} {
      foreach side {max min} {
        report_checks -path_delay $side -through $spare_pins -scene ${mode}_$corner -format full_clock \
          -fields {slew cap fanout} -digits 3 >> $report
      }
    }
  }
  foreach {kind property} {setup slack_max hold slack_min} {
    set worst {}
    foreach pin $spare_pins {
      set slack [get_property $pin $property]
      if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq {} || $slack < $worst)} {
        set worst $slack
      }
    }
    if {$worst eq {}} {
      set eco(patch,$kind) none
    } else {
      set eco(patch,$kind) [format %.3f $worst]
    }
  }
  puts "Timing through the patch: worst setup $eco(patch,setup) ns, hold $eco(patch,hold) ns"

  # Clock arrival at each new sink against the other sinks of its leaf. The late arrival is the
  # latest over all scenes, which is that of the slow corner.
  foreach name $eco(flops) {
    set record $eco(flop,$name)
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    set others [lmap sink [dict get $record neighbours] {get_property [get_pins $sink/CLK] arrival_max_rise}]
    dict set record arrival [format %.4f $arrival]
    dict set record neighbour_arrivals [list [format %.4f [tcl::mathfunc::min {*}$others]] \
      [format %.4f [tcl::mathfunc::max {*}$others]]]
    set eco(flop,$name) $record
    puts "Clock arrival at $name/CLK: [dict get $record arrival] ns, its leaf's other sinks\
      [join [dict get $record neighbour_arrivals] { to }] ns (slow corner)"
  }
  check_cells $block timing
  if {[llength $opened] > 0} {
    error "the patch opens timing violations: [join $opened {; }]"
  }
  foreach kind {setup hold} {
    if {$eco(patch,$kind) ne "none" && $eco(patch,$kind) < 0} {
      error "a path through the patch fails $kind by $eco(patch,$kind) ns; see $report"
    }
  }
  save_step timing
}

# FINISH
if {$step eq "finish"} {
  check_cells $block finish
  write_db $out_dir/6_final.odb
  # The start DEF carries no routing obstructions, so neither does this one.
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  write_def $out_dir/6_final.def
  set physical {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out_dir/6_final.v
  # The constraints are those of the start.
  file copy -force $start_sdc $out_dir/6_final.sdc

  # SUMMARY
  set eco(design_length_after) [design_length $block]
  set channel [open $out_dir/metal_eco_summary.txt w]
  puts $channel "spare cells used [llength $eco(spares)]"
  foreach name $eco(spares) {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $channel [format "  %-24s group %s  %-18s at %.2f %.2f %s" $name [spare_group $name] \
      [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
  }
  puts $channel "tie nets cut [llength $eco(cut_ties)]: $eco(cut_ties)"
  puts $channel "changed nets [llength $eco(changed_nets)]: $eco(changed_nets)"
  foreach name $eco(flops) {
    set record $eco(flop,$name)
    puts $channel "flop $name is register [dict get $record register], after [dict get $record reference]"
    puts $channel "  clock leaf [dict get $record clock_leaf], driven by [dict get $record clock_driver]"
    puts $channel "  clock arrival [dict get $record arrival] ns, the leaf's other sinks\
      [join [dict get $record neighbour_arrivals] { to }] ns (slow corner)"
    puts $channel "  reset [dict get $record reset], scan enable [dict get $record scan_enable]"
    puts $channel "  scan chain [dict get $record scan_from] -> $name -> [dict get $record scan_to],\
      [format %.1f [dict get $record detour]] um of detour"
  }
  puts $channel [format "wire length of the changed nets %.1f um before, %.1f um after" \
    [expr {$eco(changed_length_before) / double($dbu)}] [expr {$eco(changed_length_after) / double($dbu)}]]
  puts $channel [format "wire length of the design %.1f um before, %.1f um after" \
    [expr {$eco(design_length_before) / double($dbu)}] [expr {$eco(design_length_after) / double($dbu)}]]
  puts $channel "top routing layer $eco(top_layer)"
  foreach {label use} [list before $eco(layer_use_before) after $eco(layer_use)] {
    set layers {}
    foreach layer [lsort [dict keys $use]] {
      if {[[[$db getTech] findLayer $layer] getType] eq "CUT"} {
        lappend layers "$layer [dict get $use $layer] vias"
      } else {
        lappend layers [format "%s %.1f um" $layer [expr {[dict get $use $layer] / double($dbu)}]]
      }
    }
    puts $channel "layers of the changed nets $label: [join $layers {, }]"
  }
  puts $channel "guard: [dict get $eco(guard) new_markers] router markers beyond the start's\
    $eco(start_markers), [dict get $eco(guard) antennas] antenna violations,\
    [dict get $eco(guard) unrouted] unrouted nets"
  puts $channel "timing through the patch: setup $eco(patch,setup) ns, hold $eco(patch,hold) ns"
  foreach mode $modes {
    foreach corner {slow typ fast} {
      puts $channel [format "timing %-5s %-4s setup %7s -> %7s ns, hold %6s -> %6s ns" $mode $corner \
        $eco(before,$mode,$corner,setup) $eco(after,$mode,$corner,setup) \
        $eco(before,$mode,$corner,hold) $eco(after,$mode,$corner,hold)]
    }
  }
  close $channel
  puts "Metal ECO results in $out_dir"
}
