proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# INPUTS
# A synthesized netlist has no extraction, so GLITCH_SPEF is then empty and the wire load model and
# the clock slew below stand in for it.
foreach name {GLITCH_LEFS GLITCH_LIBS GLITCH_NETLIST} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
}
set spef [string trim [expr {[info exists ::env(GLITCH_SPEF)] ? $::env(GLITCH_SPEF) : ""}]]
if {$spef eq ""} {
  foreach name {GLITCH_WIRE_LOAD GLITCH_CLOCK_SLEW} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
      error "$name is not set, and a netlist without parasitics needs it"
    }
  }
}
foreach file [concat $::env(GLITCH_LEFS) $::env(GLITCH_LIBS) $::env(GLITCH_NETLIST) $spef] {
  if {![file readable $file]} {
    error "missing input: $file"
  }
}

# DESIGN
foreach lef $::env(GLITCH_LEFS) {
  read_lef $lef
}
foreach library $::env(GLITCH_LIBS) {
  read_liberty $library
}
read_verilog $::env(GLITCH_NETLIST)
link_design mauke_dct

# PARASITICS
if {$spef ne ""} {
  sta::set_path_divider [lindex [regexp -inline -line {^\*DIVIDER\s+(\S+)} [exec head -c 4000 $spef]] 1]
  read_spef $spef
  sta::set_path_divider /
  report_parasitic_annotation
  return
}

# WIRE LOAD
# The standard cell library's own choice by area would give the block a model for 500,000 gates,
# with 0.38 pF on a net of one load, so the model is named here.
set_cmd_units -time ns -capacitance pF -resistance kOhm
set library [get_name [lindex [get_libs *] 0]]
set_wire_load_mode top
set_wire_load_model -name $::env(GLITCH_WIRE_LOAD) -library $library
puts "wire load model $::env(GLITCH_WIRE_LOAD) of $library"

# IDEAL CLOCK NETWORK
# Synthesis leaves the clock tree to the layout, so each clock gate drives up to 1,700 flops and its
# own delay would run past the clock period. The network from the clock ports through the clock
# gates to every clock pin therefore takes no delay and one slew, that of the routed tree's sinks.
set frontier [get_nets {clk ring_clk}]
set clock_pins {}
set clock_nets 0
set clock_gates 0
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    incr clock_nets
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0} {
      set driver [get_ports -of_objects $net]
    }
    lappend clock_pins {*}$driver
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lappend clock_pins $load
      set_assigned_delay -net -from $driver -to $load 0.0
      set gate_output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "lib_pin_name == GCLK"]
      if {[get_property $load lib_pin_name] eq "CLK" && [llength $gate_output] == 1} {
        incr clock_gates
        set_assigned_delay -cell -from $load -to $gate_output 0.0
        lappend next [get_nets -of_objects $gate_output]
      }
    }
  }
  set frontier $next
}
set_assigned_transition $::env(GLITCH_CLOCK_SLEW) $clock_pins
puts "ideal clock network: $clock_nets nets, $clock_gates clock gates, [llength $clock_pins] pins at $::env(GLITCH_CLOCK_SLEW) ns"
