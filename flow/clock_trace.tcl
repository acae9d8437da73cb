foreach name {CLOCK_TRACE_LAYOUT CLOCK_TRACE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
if {![file readable $::env(CLOCK_TRACE_LAYOUT)]} {
  error "missing input: $::env(CLOCK_TRACE_LAYOUT)"
}
source [file join [file dirname [info script]] timing_session.tcl]
file mkdir $::env(CLOCK_TRACE_OUT)

# ROUTED LAYOUT
# The netlist session has no placement, so the routed database goes into a second database. Its names are
# those of sign-off's netlist and extraction, since sign-off wrote all three from the same DEF.
set layout_db [odb::dbDatabase_create]
odb::read_db $layout_db $::env(CLOCK_TRACE_LAYOUT)
set layout [[$layout_db getChip] getBlock]
set dbu [expr {double([$layout getDefUnits])}]
set netlist [ord::get_db_block]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc place_of {name} {
  set inst [$::layout findInst $name]
  if {$inst eq "NULL"} {
    error "$name is not in the routed layout"
  }
  if {![$inst isPlaced]} {
    error "$name is not placed"
  }
  return [centre [$inst getBBox]]
}

# Routed length of a net in um, and the length along its wires from the driver to each load pin. Points of
# one path are joined in order, and points at the same place are one node, so vias join their layers.
proc route_net {name} {
  if {[dict exists $::routes $name]} {
    return [dict get $::routes $name]
  }
  set net [$::layout findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the routed layout"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "net $name has no routed wire"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set edges [dict create]
  set total 0.0
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                  $odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      dict lappend edges $point
      if {$last ne "" && $last ne $point} {
        set step [expr {(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / $::dbu}]
        set total [expr {$total + $step}]
        dict lappend edges $point [list $last $step]
        dict lappend edges $last [list $point $step]
      }
      set last $point
    }
  }
  $decoder -delete
  if {![dict size $edges]} {
    error "net $name has no wire points"
  }

  set driver {}
  foreach bterm [$net getBTerms] {
    set driver [nearest_node $edges [$bterm getBBox]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [nearest_node $edges [$iterm getBBox]]
    }
  }
  if {$driver eq ""} {
    error "net $name has no driver"
  }

  # Shortest wire distance from the driver to every node
  set distance [dict create $driver 0.0]
  set open [dict create $driver 0.0]
  while {[dict size $open]} {
    set best {}
    dict for {node value} $open {
      if {$best eq "" || $value < $best_value} {
        set best $node
        set best_value $value
      }
    }
    dict unset open $best
    foreach edge [dict get $edges $best] {
      lassign $edge next step
      set value [expr {$best_value + $step}]
      if {![dict exists $distance $next] || $value < [dict get $distance $next]} {
        dict set distance $next $value
        dict set open $next $value
      }
    }
  }

  set loads [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} continue
    set node [nearest_node $edges [$iterm getBBox]]
    set reach [expr {[dict exists $distance $node] ? [dict get $distance $node] : -1}]
    dict set loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $reach
  }
  set result [list $total [llength [$net getITerms]] $loads]
  dict set ::routes $name $result
  return $result
}

# The pin's own wire ends inside its shapes, so the node closest to the pin box is taken.
proc nearest_node {edges box} {
  set best {}
  dict for {node unused} $edges {
    lassign $node x y
    set dx [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] ? $x - [$box xMax] : 0)}]
    set dy [expr {$y < [$box yMin] ? [$box yMin] - $y : ($y > [$box yMax] ? $y - [$box yMax] : 0)}]
    if {$best eq "" || $dx + $dy < $best_gap} {
      set best $node
      set best_gap [expr {$dx + $dy}]
    }
  }
  return $best
}

proc arrivals {name} {
  set pin [get_pins $name]
  lmap side {max_rise max_fall} {
    set time [get_property $pin arrival_$side]
    expr {[string is double -strict $time] && abs($time) < 1e6 ? [format %.4f $time] : ""}
  }
}

proc route_to {net pin} {
  lassign [route_net $net] total fanout loads
  if {![dict exists $loads $pin]} {
    error "$pin is not a load of $net in the routed layout"
  }
  list [format %.2f $total] $fanout [format %.2f [dict get $loads $pin]]
}

# CLOCK TREE
# Each cell of the tree is found by walking up from a sink's clock pin to the clock port, once per cell.
set ::routes [dict create]
set nodes [dict create]
set node_file [open $::env(CLOCK_TRACE_OUT)/nodes.csv w]
puts $node_file "instance,cell,x,y,input,output,input_rise_ns,input_fall_ns,output_rise_ns,output_fall_ns,parent,net,net_fanout,net_um,route_um"

proc clock_input {inst} {
  set master [$inst getMaster]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[llength [$inst getITerms]] <= 4 && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
    if {[llength [get_property [get_pins $name] clocks]]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    error "[$inst getName] ([$master getName]) has [llength $inputs] clock inputs"
  }
  return [lindex $inputs 0]
}

# Returns the name of the cell or port that drives the net, walking on up through cells not yet seen.
proc climb {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "clock net [$net getName] has no driver"
  }
  set inst [$driver getInst]
  set name [$inst getName]
  if {[dict exists $::nodes $name]} {
    return $name
  }
  set input [clock_input $inst]
  set input_pin "$name/[[$input getMTerm] getName]"
  set output_pin "$name/[[$driver getMTerm] getName]"
  set input_net [$input getNet]
  dict set ::nodes $name 1
  set parent [climb $input_net]
  lassign [place_of $name] x y
  lassign [route_to [$input_net getName] $input_pin] net_length fanout reach
  puts $::node_file [join [list $name [[$inst getMaster] getName] [format %.2f $x] [format %.2f $y] $input_pin $output_pin \
    {*}[arrivals $input_pin] {*}[arrivals $output_pin] $parent [$input_net getName] $fanout $net_length $reach] ,]
  return $name
}

# SINKS
# Register clock pins of every clock, and the SRAM clock pins, which hang on a branch of their own.
proc write_sink {clock kind pin} {
  set name [get_full_name $pin]
  set instance [get_full_name [get_cells -of_objects $pin]]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max]
  foreach value [list $early $late $slew] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      error "$name has no clock arrival or slew"
    }
  }
  # The database escapes the brackets of bus bits in instance names, and the timer does not.
  set iterm [sta::sta_to_db_pin $pin]
  set inst_name [[$iterm getInst] getName]
  set net [$iterm getNet]
  set parent [climb $net]
  lassign [place_of $inst_name] x y
  lassign [route_to [$net getName] $inst_name/[[$iterm getMTerm] getName]] net_length fanout reach
  puts $::sink_file [join [list $clock $kind $name [get_property [get_cells -of_objects $pin] ref_name] \
    [format %.2f $x] [format %.2f $y] [format %.4f $early] [format %.4f $late] [format %.4f $slew] $parent \
    [$net getName] $fanout $net_length $reach] ,]
  dict incr ::counts "$clock $kind"
}

set macros [dict create]
foreach inst [$netlist getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] 1
  }
}
set sink_file [open $::env(CLOCK_TRACE_OUT)/sinks.csv w]
puts $sink_file "clock,kind,pin,cell,x,y,early_ns,late_ns,slew_ns,parent,net,net_fanout,net_um,route_um"
set counts [dict create]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![dict exists $macros [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
      write_sink $clock register $pin
    }
  }
  dict for {instance unused} $macros {
    foreach name {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
      set pin [get_pins -quiet $instance/$name]
      if {$pin ne "" && $clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
        write_sink $clock macro $pin
      }
    }
  }
}
if {![dict exists $counts "clk register"] || ![dict exists $counts "clk macro"]} {
  error "clk reaches no register or no SRAM clock pin"
}
close $sink_file
close $node_file

# FLOORPLAN OBJECTS
# Macros and the keep-out, for the picture.
set shape_file [open $::env(CLOCK_TRACE_OUT)/shapes.csv w]
puts $shape_file "kind,name,x0,y0,x1,y1"
set die [$layout getDieArea]
puts $shape_file [join [list die [$layout getName] {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  format %.2f [expr {$value / $dbu}]}]] ,]
foreach inst [$layout getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $shape_file [join [list macro [$inst getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    format %.2f [expr {$value / $dbu}]}]] ,]
}
foreach blockage [$layout getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  puts $shape_file [join [list blockage {} {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    format %.2f [expr {$value / $dbu}]}]] ,]
}
close $shape_file

puts "clock trace: $mode at $corner, [dict size $::nodes] tree cells, [dict size $::routes] routed nets"
dict for {key count} $counts {
  puts "  $key: $count sinks"
}
