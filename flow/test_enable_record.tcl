# INPUTS
foreach name {TEST_ENABLE_LEFS TEST_ENABLE_LIBS TEST_ENABLE_LAYOUT TEST_ENABLE_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
}
set layout $::env(TEST_ENABLE_LAYOUT)
foreach file [concat $::env(TEST_ENABLE_LIBS) $layout] {
  if {![file readable $file]} {
    error "missing input: $file"
  }
}
set out $::env(TEST_ENABLE_OUT)
file mkdir $out

# The router writes its database in a newer schema than OpenROAD reads, so its DEF is read instead.
# A database that OpenROAD wrote (the hand-off view) is read as it is.
foreach library $::env(TEST_ENABLE_LIBS) {
  read_liberty $library
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  foreach lef $::env(TEST_ENABLE_LEFS) {
    read_lef $lef
  }
  read_def $layout
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

proc write_table {file header rows} {
  set channel [open [file join $::out $file] w]
  puts $channel [join $header \t]
  foreach row $rows {
    puts $channel [join $row \t]
  }
  close $channel
}

# CELL KINDS
# Clock gates are found by their master and macros by their LEF class. A cell with a clock pin in its
# Liberty view is a register, one with an output and no signal input a tie, and a cell without a Liberty
# view (fill, decap, antenna diode) is physical.
set gate_master sg13g2_slgcp_1
array set kind_of_master {}

proc kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[info exists ::kind_of_master($name)]} {
    return $::kind_of_master($name)
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    } else {
      incr inputs
    }
  }
  set library_cell [lindex [get_lib_cells -quiet */$name] 0]
  if {$name eq $::gate_master} {
    set kind gate
  } elseif {[$master isBlock]} {
    set kind memory
  } elseif {$library_cell eq ""} {
    set kind physical
  } elseif {$inputs == 0 && $outputs == 1} {
    set kind tie
  } elseif {[get_property $library_cell is_buffer]} {
    set kind buffer
  } elseif {[get_property $library_cell is_inverter]} {
    set kind inverter
  } else {
    set kind logic
    foreach pin [get_lib_pins -of_objects $library_cell] {
      if {[get_property $pin is_clock]} {
        set kind register
      }
    }
  }
  set ::kind_of_master($name) $kind
  return $kind
}

proc is_repeater {inst} {
  return [expr {[kind $inst] in {buffer inverter}}]
}

proc signal_iterms {inst direction} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set is_output [expr {[[$iterm getMTerm] getIoType] eq "OUTPUT"}]
    if {($direction eq "output") == $is_output} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc output_net {inst} {
  foreach iterm [signal_iterms $inst output] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return NULL
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

array set clock_pin {}
proc is_clock_pin {iterm} {
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![info exists ::clock_pin($key)]} {
    set pin [get_lib_pins -quiet */$key]
    set ::clock_pin($key) [expr {$pin ne "" && [get_property $pin is_clock]}]
  }
  return $::clock_pin($key)
}

# Loads are the input pins and output ports on a net, without physical cells.
proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" || [kind [$iterm getInst]] eq "physical"} continue
    lappend result $iterm
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend result $bterm
    }
  }
  return $result
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc is_port {term} {
  return [string match *dbBTerm* $term]
}

# Walks back from a net through buffers and inverters. Returns the first other driver (a pin, a port or
# NULL), the repeaters passed and the inversions on the way.
proc trace_back {net} {
  set repeaters {}
  set inversions 0
  while {$net ne "NULL"} {
    set source [driver $net]
    if {$source eq "NULL" || [is_port $source] || ![is_repeater [$source getInst]]} {
      return [list $source $repeaters $inversions]
    }
    set inst [$source getInst]
    lappend repeaters $inst
    if {[kind $inst] eq "inverter"} {
      incr inversions
    }
    set net [[lindex [signal_iterms $inst input] 0] getNet]
  }
  return [list NULL $repeaters $inversions]
}

proc source_name {source} {
  if {$source eq "NULL"} {
    return "(undriven)"
  }
  if {[is_port $source]} {
    return "port [$source getName]"
  }
  return "[pin_name $source] ([[[$source getInst] getMaster] getName], [kind [$source getInst]])"
}

# Every net, repeater and non-repeater load reached forward from a net through buffers and inverters, with
# the parity of each.
proc trace_forward {net} {
  set nets [list [list $net 0]]
  set repeaters {}
  set ends {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    lassign [lindex $nets $index] current parity
    foreach load [loads $current] {
      if {![is_port $load] && [is_repeater [$load getInst]]} {
        set inst [$load getInst]
        set next [expr {[kind $inst] eq "inverter" ? 1 - $parity : $parity}]
        lappend repeaters [list $inst $next [llength [loads [output_net $inst]]]]
        lappend nets [list [output_net $inst] $next]
      } else {
        lappend ends [list $load $parity]
      }
    }
  }
  return [list $nets $repeaters $ends]
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return "[microns $x] [microns $y]"
}

# CLOCK GATES
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $gate_master} {
    lappend gates $inst
  }
}
if {![llength $gates]} {
  error "no clock gate ($gate_master) in $layout"
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
puts "test enable: [llength $gates] clock gates ($gate_master)"

# CLOCK TREES
# Each clock port's tree is followed through buffers, inverters and clock gates. Every sink keeps its root
# clock and the nearest gate above it.
array set clock_of {}
array set gate_above {}
array set sinks {}
foreach clock {clk ring_clk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL"} {
    error "no clock port $clock"
  }
  set queue [list [list [$port getNet] {}]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net above
    foreach load [loads $net] {
      if {[is_port $load]} {
        lappend sinks($above,other) "port [$load getName]"
        continue
      }
      set inst [$load getInst]
      set kind [kind $inst]
      if {$kind in {buffer inverter}} {
        lappend queue [list [output_net $inst] $above]
      } elseif {$kind eq "gate" && [[$load getMTerm] getName] eq "CLK"} {
        set clock_of($inst) $clock
        set gate_above($inst) $above
        lappend sinks($above,gate) $inst
        lappend queue [list [output_net $inst] $inst]
      } elseif {$kind eq "register" && [is_clock_pin $load]} {
        set clock_of($inst) $clock
        set gate_above($inst) $above
        lappend sinks($above,register) $inst
      } elseif {$kind eq "memory"} {
        set clock_of($load) $clock
        lappend sinks($above,memory) [pin_name $load]
      } else {
        lappend sinks($above,other) [pin_name $load]
      }
    }
  }
}
foreach gate $gates {
  if {![info exists clock_of($gate)]} {
    error "clock gate [$gate getName] is reached from neither clock port"
  }
}
foreach clock {clk ring_clk} {
  set free 0
  set gated 0
  set clock_gates 0
  foreach {inst root} [array get clock_of] {
    if {$root ne $clock || [string match *dbITerm* $inst]} continue
    if {[kind $inst] eq "gate"} {
      incr clock_gates
    } elseif {$gate_above($inst) eq ""} {
      incr free
    } else {
      incr gated
    }
  }
  puts "test enable: $clock clocks [expr {$free + $gated}] registers and $clock_gates clock gates, $gated registers behind the gates"
}

proc sink_list {gate kind} {
  return [expr {[info exists ::sinks($gate,$kind)] ? $::sinks($gate,$kind) : {}}]
}

# Registers behind a gate, through the gates below it too.
proc registers_behind {gate} {
  set registers [sink_list $gate register]
  foreach below [sink_list $gate gate] {
    lappend registers {*}[registers_behind $below]
  }
  return $registers
}

# COMBINING CELL
# Each gate's SCE is traced back through buffers and inverters. Every trace must end on the same cell, the
# cell that combines the test enables.
array set sce_end {}
foreach gate $gates {
  set sce [$gate findITerm SCE]
  if {[$sce getNet] eq "NULL"} {
    error "clock gate [$gate getName]: SCE is not connected"
  }
  set sce_end($gate) [trace_back [$sce getNet]]
}
set ends {}
foreach gate $gates {
  set source [lindex $sce_end($gate) 0]
  if {$source ne "NULL" && ![is_port $source] && [kind [$source getInst]] eq "logic"} {
    dict incr ends [$source getInst]
  }
}
if {![dict size $ends]} {
  error "no combining cell: no clock gate's SCE traces back to a logic cell"
}
set combiner [lindex [lsort -integer -decreasing -stride 2 -index 1 $ends] 0]
set combiner_name [$combiner getName]
set strays {}
foreach gate $gates {
  set source [lindex $sce_end($gate) 0]
  if {$source eq "NULL" || [is_port $source] || [$source getInst] ne $combiner} {
    lappend strays "[$gate getName] SCE from [source_name $source]"
  }
}
if {[llength $strays]} {
  error "[llength $strays] clock gates' SCE do not trace back to $combiner_name: [join $strays {; }]"
}
puts "test enable: every SCE traces back to $combiner_name ([[$combiner getMaster] getName])"

# Inputs of the combining cell, each back to its port.
set combiner_inputs {}
set input_rows {}
foreach iterm [signal_iterms $combiner input] {
  lassign [trace_back [$iterm getNet]] source repeaters inversions
  set port [expr {$source ne "NULL" && [is_port $source] ? [$source getName] : ""}]
  dict set combiner_inputs [[$iterm getMTerm] getName] [list $port [$iterm getNet] $inversions $source]
  set position 0
  foreach inst [lreverse $repeaters] {
    incr position
    lappend input_rows [list [[$iterm getMTerm] getName] [source_name $source] $position [$inst getName] \
                            [[$inst getMaster] getName] [llength [loads [output_net $inst]]] \
                            [[output_net $inst] getName] {*}[location $inst]]
  }
  puts "test enable: $combiner_name/[[$iterm getMTerm] getName] on [[$iterm getNet] getName] from\
        [source_name $source] through [llength $repeaters] repeaters, $inversions inverting"
}
set scan_enable_pin {}
set test_mode_pin {}
dict for {pin item} $combiner_inputs {
  switch [lindex $item 0] {
    scan_en {set scan_enable_pin $pin}
    test_mode {set test_mode_pin $pin}
  }
}
if {$scan_enable_pin eq ""} {
  error "no OR: $combiner_name has no input from scan_en"
}
write_table inputs.tsv {pin source position cell master fanout net x y} $input_rows

# TEST ENABLE TREE
# The combining cell's output net and everything below it through buffers and inverters, to the SCE pins.
lassign [trace_forward [output_net $combiner]] tree_nets tree_repeaters tree_ends
set tree_rows [list [list 0 $combiner_name [[$combiner getMaster] getName] 0 \
                         [llength [loads [output_net $combiner]]] [[output_net $combiner] getName] {*}[location $combiner]]]
set level_of($combiner) 0
foreach item $tree_repeaters {
  lassign $item inst parity fanout
  set above [[driver [[lindex [signal_iterms $inst input] 0] getNet]] getInst]
  set level_of($inst) [expr {$level_of($above) + 1}]
  lappend tree_rows [list $level_of($inst) [$inst getName] [[$inst getMaster] getName] $parity $fanout \
                         [[output_net $inst] getName] {*}[location $inst]]
}
write_table tree.tsv {level cell master inverted fanout net x y} $tree_rows
set tree_others {}
foreach item $tree_ends {
  lassign $item load parity
  if {[is_port $load] || [kind [$load getInst]] ne "gate" || [[$load getMTerm] getName] ne "SCE"} {
    lappend tree_others [expr {[is_port $load] ? "port [$load getName]" : [pin_name $load]}]
  }
  if {$parity} {
    error "[expr {[is_port $load] ? [$load getName] : [pin_name $load]}] gets the test enable inverted"
  }
}
puts "test enable: tree of [llength $tree_repeaters] repeaters to [expr {[llength $tree_ends] - [llength $tree_others]}]\
      SCE pins, other loads: [expr {[llength $tree_others] ? [join $tree_others {, }] : {none}}]"

# Logic of every SCE pin for each setting of the two test ports, found by case analysis.
proc sce_values {} {
  set result {}
  foreach setting {{0 0} {0 1} {1 0} {1 1}} {
    lassign $setting scan_enable test_mode
    set_case_analysis $scan_enable [get_ports scan_en]
    set_case_analysis $test_mode [get_ports test_mode]
    set values {}
    foreach gate $::gates {
      lappend values [sta::pin_sim_logic_value [get_pins [$gate getName]/SCE]]
    }
    lappend result [lsort -unique $values]
  }
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  return $result
}

proc sce_function {values} {
  switch -- $values {
    {0 1 1 1} {return "scan_en | test_mode"}
    {0 0 1 1} {return "scan_en"}
    {0 1 0 1} {return "test_mode"}
    {0 0 0 1} {return "scan_en & test_mode"}
  }
  return "other ($values, by scan_en test_mode 00 01 10 11)"
}
set function_before [sce_function [sce_values]]
puts "test enable: every SCE is $function_before"

# TEST MODE LOADS
# Every use of test_mode, back through its buffers, and what each user drives.
proc drives {inst} {
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return "nothing"
  }
  lassign [trace_forward $net] nets repeaters ends
  set counts {}
  foreach item $ends {
    set load [lindex $item 0]
    if {[is_port $load]} {
      dict lappend counts port [$load getName]
    } else {
      dict lappend counts "[kind [$load getInst]] [[$load getMTerm] getName]" [$load getInst]
    }
  }
  set parts {}
  dict for {key members} $counts {
    if {$key eq "port"} {
      lappend parts "port [join $members {, }]"
    } elseif {[llength $members] == 1} {
      lappend parts "$key of [[lindex $members 0] getName]"
    } else {
      lappend parts "$key of [llength $members] cells"
    }
  }
  return "[join $parts {; }] ([llength $repeaters] repeaters)"
}

lassign [trace_forward [[$block findBTerm test_mode] getNet]] mode_nets mode_repeaters mode_ends
set mode_rows {}
foreach item $mode_ends {
  lassign $item load parity
  if {[is_port $load]} {
    lappend mode_rows [list "port [$load getName]" - - $parity - -]
    continue
  }
  set inst [$load getInst]
  set others {}
  foreach iterm [signal_iterms $inst input] {
    if {$iterm eq $load} continue
    set source [lindex [trace_back [$iterm getNet]] 0]
    lappend others "[[$iterm getMTerm] getName] from [source_name $source]"
  }
  set through [lindex [trace_back [$load getNet]] 1]
  lappend mode_rows [list [$inst getName] [[$inst getMaster] getName] [[$load getMTerm] getName] $parity \
                         [join [lmap repeater [lreverse $through] {$repeater getName}] " "] [join $others "; "] \
                         [expr {$inst eq $combiner ? "clock gates' SCE" : [drives $inst]}]]
}
write_table test_mode.tsv {cell master pin inverted through other_inputs drives} $mode_rows
puts "test enable: test_mode reaches [llength $mode_rows] loads through [llength $mode_repeaters] repeaters"

# GATES AND ENABLE CONES
# The fan-in of GATE is followed through logic cells to its startpoints: register and macro outputs,
# ports and ties. Synchronizer stages are found by their instance names.
proc is_synchronizer {inst} {
  return [regexp {(^|\.)(u_\w*sync\w*|u_rst_\w+)\.} [$inst getName]]
}

set gate_rows {}
set cone_rows {}
set unsettable_rows {}
foreach gate $gates {
  set clock $clock_of($gate)
  set own {}
  foreach register [registers_behind $gate] {
    dict set own $register 1
  }
  set gate_net [[$gate findITerm GATE] getNet]
  set cells {}
  set starts {}
  set seen {}
  set queue [list $gate_net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    set source [driver $net]
    if {$source eq "NULL"} {
      dict lappend starts undriven [$net getName]
      continue
    }
    if {[is_port $source]} {
      dict lappend starts port [$source getName]
      continue
    }
    set inst [$source getInst]
    switch [kind $inst] {
      register {
        if {[dict exists $own $inst]} {
          set class own
        } elseif {[is_synchronizer $inst]} {
          set class synchronizer
        } elseif {![info exists clock_of($inst)]} {
          set class unclocked
        } elseif {$clock_of($inst) eq $clock} {
          set class same_clock
        } else {
          set class other_clock
        }
        dict lappend starts $class [$inst getName]
      }
      memory {
        dict lappend starts memory [pin_name $source]
      }
      tie {
        dict lappend starts tie [$inst getName]
      }
      gate {
        dict lappend starts gate_output [$inst getName]
      }
      default {
        dict set cells $inst 1
        foreach iterm [signal_iterms $inst input] {
          lappend queue [$iterm getNet]
        }
      }
    }
  }

  # The timing graph must find the same startpoints.
  set timing_starts [lsort -unique [lmap pin [get_fanin -to [get_pins [$gate getName]/GATE] -flat -startpoints_only] {
    expr {[get_cells -quiet -of_objects $pin] eq "" ? [get_full_name $pin] : [get_full_name [get_cells -of_objects $pin]]}
  }]]
  set own_starts {}
  dict for {class members} $starts {
    if {$class ni {undriven tie}} {
      lappend own_starts {*}[lmap member $members {lindex [split $member /] 0}]
    }
  }
  # Names are compared without their escapes, which the two readers write differently.
  set own_starts [lsort -unique [string map {\\ {}} $own_starts]]
  set timing_starts [lsort -unique [string map {\\ {}} $timing_starts]]
  if {$own_starts ne $timing_starts} {
    error "[$gate getName]: the enable cone's startpoints differ from the timing graph's\
           ([llength $own_starts] against [llength $timing_starts])"
  }

  set count {}
  foreach class {own same_clock other_clock synchronizer memory port tie gate_output unclocked undriven} {
    dict set count $class [expr {[dict exists $starts $class] ? [llength [lsort -unique [dict get $starts $class]]] : 0}]
  }
  lappend gate_rows [list [$gate getName] $clock \
                         [expr {$gate_above($gate) eq "" ? "" : [$gate_above($gate) getName]}] \
                         [[[$gate findITerm SCE] getNet] getName] [llength [lindex $sce_end($gate) 1]] \
                         [$gate_net getName] \
                         [llength [sink_list $gate register]] [llength [sink_list $gate gate]] \
                         [llength [sink_list $gate memory]] [llength [sink_list $gate other]] \
                         [llength [registers_behind $gate]] [dict size $cells] {*}[dict values $count]]
  dict for {class members} $starts {
    foreach member [lsort -unique $members] {
      lappend cone_rows [list [$gate getName] $class $member]
    }
  }
  foreach class {memory synchronizer other_clock port unclocked undriven} {
    if {[dict exists $starts $class]} {
      set members [lsort -unique [dict get $starts $class]]
      lappend unsettable_rows [list [$gate getName] $clock $class [llength $members] [join $members " "]]
    }
  }
}
write_table gates.tsv {gate clock fed_by sce_net sce_repeaters gate_net registers gates memory_pins other_sinks \
                       registers_below cone_cells own same_clock other_clock synchronizer memory port tie \
                       gate_output unclocked undriven} $gate_rows
write_table cone_starts.tsv {gate kind startpoint} $cone_rows
write_table unsettable.tsv {gate clock kind count startpoints} $unsettable_rows
puts "test enable: [llength $unsettable_rows] unsettable startpoint groups in [llength [lsort -unique\
      [lmap row $unsettable_rows {lindex $row 0}]]] enable cones"

# WIRES
# Distance from a point to the nearest wire or via of a net, and the net's routed length and layers.
proc wire_of {net} {
  set shapes {}
  set length 0
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list {} 0 {}]
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      lappend shapes $box
      if {![$shape isVia]} {
        set layer [[$path_shape cget -layer] getName]
        dict incr layers $layer 0
        lassign $box x0 y0 x1 y1
        set span [expr {max($x1 - $x0, $y1 - $y0) - min($x1 - $x0, $y1 - $y0)}]
        incr length $span
        dict incr layers $layer $span
      }
    }
  }
  return [list $shapes $length $layers]
}

proc distance {x y boxes} {
  set best {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set dx [expr {max($x0 - $x, 0, $x - $x1)}]
    set dy [expr {max($y0 - $y, 0, $y - $y1)}]
    set gap [expr {hypot($dx, $dy)}]
    if {$best eq "" || $gap < $best} {
      set best $gap
    }
  }
  return $best
}

proc layer_text {layers} {
  set parts {}
  dict for {layer length} $layers {
    lappend parts "$layer [microns $length]"
  }
  return [join $parts ", "]
}

# THE CHANGE
# The combining cell's test_mode input moves to the net that already brings scan_en to its other input.
# Candidates are every net of scan_en's own polarity, and the tie-low nets whose tie cell lies within 100 um
# of that pin in x and y, by distance from the pin.
if {$test_mode_pin eq ""} {
  puts "test enable: $combiner_name has no input from test_mode, so there is nothing to change"
  set change_rows {}
  set candidate_rows {}
} else {
  set moved [$combiner findITerm $test_mode_pin]
  set kept [$combiner findITerm $scan_enable_pin]
  lassign [$moved getAvgXY] found pin_x pin_y
  set old_net [$moved getNet]
  set new_net [$kept getNet]
  if {[lindex [dict get $combiner_inputs $scan_enable_pin] 2] % 2} {
    error "$combiner_name/$scan_enable_pin carries scan_en inverted"
  }

  set candidate_rows {}
  lassign [trace_forward [[$block findBTerm scan_en] getNet]] scan_nets scan_repeaters scan_ends
  foreach item $scan_nets {
    lassign $item net parity
    if {$parity} continue
    lassign [wire_of $net] shapes length layers
    set gap [distance $pin_x $pin_y $shapes]
    if {$gap eq ""} continue
    set source [driver $net]
    lappend candidate_rows [list scan_en [$net getName] [format %.2f [expr {$gap / $dbu}]] [microns $length] \
                                [layer_text $layers] [source_name $source] [llength [loads $net]]]
  }
  set reach [expr {100.0 * $dbu}]
  set tie_nets {}
  foreach inst [$block getInsts] {
    if {[kind $inst] ne "tie"} continue
    lassign [$inst getLocation] x y
    if {abs($x - $pin_x) > $reach || abs($y - $pin_y) > $reach} continue
    set net [output_net $inst]
    if {$net eq "NULL"} continue
    lappend tie_nets $net
  }
  foreach net [lsort -unique $tie_nets] {
    set source [driver $net]
    if {[sta::pin_sim_logic_value [get_pins [pin_name $source]]] ne "0"} continue
    lassign [wire_of $net] shapes length layers
    lassign [$source getAvgXY] found x y
    lappend shapes [list $x $y $x $y]
    set gap [distance $pin_x $pin_y $shapes]
    lappend candidate_rows [list tie_low [$net getName] [format %.2f [expr {$gap / $dbu}]] [microns $length] \
                                [layer_text $layers] [source_name $source] [llength [loads $net]]]
  }
  set candidate_rows [lsort -real -index 2 $candidate_rows]
  write_table candidates.tsv {kind net distance wire layers driver loads} $candidate_rows

  set change_rows {}
  foreach {step net signal} [list disconnect $old_net test_mode connect $new_net scan_en] {
    lassign [wire_of $net] shapes length layers
    set gap [distance $pin_x $pin_y $shapes]
    set before [llength [loads $net]]
    set after [expr {$step eq "connect" ? $before + 1 : $before - 1}]
    lappend change_rows [list $step [pin_name $moved] [$net getName] $signal $before $after [microns $length] \
                             [layer_text $layers] [format %.2f [expr {$gap / $dbu}]]]
  }
  write_table change.tsv {step pin net signal loads_before loads_after wire layers distance} $change_rows

  # The change is made in memory alone, to read the SCE logic after it. Nothing is written.
  set kept_mode {}
  foreach row $mode_rows {
    if {[lindex $row 0] ne $combiner_name} {
      lappend kept_mode [lindex $row 0]
    }
  }
  $moved disconnect
  $moved connect $new_net
  set function_after [sce_function [sce_values]]
  lassign [trace_forward [[$block findBTerm test_mode] getNet]] - - after_ends
  set after_mode [lmap item $after_ends {
    expr {[is_port [lindex $item 0]] ? [[lindex $item 0] getName] : [[[lindex $item 0] getInst] getName]}
  }]
  $moved disconnect
  $moved connect $old_net
  puts "test enable: after the change every SCE is $function_after, and test_mode reaches [llength $after_mode] loads:\
        [join [lsort $after_mode] {, }]"
  if {$function_after ne "scan_en"} {
    error "after the change the SCE pins are $function_after, not scan_en"
  }
  if {[lsort $after_mode] ne [lsort $kept_mode]} {
    error "after the change test_mode reaches [join [lsort $after_mode] {, }], not the loads it had besides $combiner_name"
  }
}
