source [file join [file dirname [info script]] glitch_design.tcl]
foreach name {GLITCH_ACTIVITY GLITCH_PORTS_SDC GLITCH_TABLE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
}

# ACTIVITY
# The simulator dumps nets, and OpenSTA's own SAIF and VCD readers look for instance pins, which a flat
# netlist's dump does not hold. Each net's rate and duty therefore go onto every pin of the net, with
# the same setters that sign-off uses.
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(GLITCH_PORTS_SDC)
set activity [dict create]
foreach line [split [string trim [read_text $::env(GLITCH_ACTIVITY)]] \n] {
  lassign [split $line \t] name rate duty
  dict set activity $name [list $rate $duty]
}
set nets 0
foreach net [get_nets *] {
  set name [string map {\\ {}} [get_full_name $net]]
  if {![dict exists $activity $name]} {
    continue
  }
  incr nets
  foreach pin [get_pins -quiet -of_objects $net] {
    sta::set_power_pin_activity $pin {*}[dict get $activity $name]
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[dict exists $activity $name] && [get_property $port direction] eq "input"} {
    sta::set_power_input_port_activity $port {*}[dict get $activity $name]
  }
}
puts "nets [llength [get_nets *]], with activity $nets"

# POWER BY INSTANCE
# Every connected pin of a cell must take its activity from the dump. A pin left at the default
# activity would bring the same figure into both runs and hide part of the difference.
set table [open $::env(GLITCH_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set pins 0
set unannotated 0
foreach instance [sta::network_leaf_instances] {
  set cell [get_property $instance ref_name]
  puts $table [join [list [string map {\\ {}} [get_full_name $instance]] $cell \
                         {*}[sta::instance_power $instance [sta::cmd_scene]]] \t]
  if {[$instance liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    if {$origin ne "user"} {
      if {$unannotated < 20} {
        puts "unannotated pin [get_full_name $pin] ($origin)"
      }
      incr unannotated
    }
  }
}
close $table
puts "pins $pins, unannotated $unannotated"

report_power -digits 5
if {$unannotated > 0} {
  error "$unannotated pins have no activity from $::env(GLITCH_ACTIVITY)"
}
