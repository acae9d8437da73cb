package require json

foreach name {TIMING_MODE TIMING_CORNER TIMING_LEFS TIMING_LIBS TIMING_SDC PATH_LAYOUT PATH_ENDPOINT PATH_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
}
set spef [expr {[info exists ::env(TIMING_SPEF)] ? [string trim $::env(TIMING_SPEF)] : ""}]
foreach file [concat $::env(TIMING_LEFS) $::env(TIMING_LIBS) $::env(TIMING_SDC) $::env(PATH_LAYOUT) $spef] {
  if {![file readable $file]} {
    error "missing input: $file"
  }
}

# LAYOUT AND LIBRARIES
# A DEF needs the LEF views. A database written by sign-off's own export holds them already.
if {[file extension $::env(PATH_LAYOUT)] eq ".odb"} {
  read_db $::env(PATH_LAYOUT)
} else {
  foreach lef $::env(TIMING_LEFS) {
    read_lef $lef
  }
  read_def $::env(PATH_LAYOUT)
}
foreach library $::env(TIMING_LIBS) {
  read_liberty $library
}
set block [ord::get_db_block]
set clock_tree [expr {[llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clkbuf_*]] > 0}]

# PARASITICS AND CONSTRAINTS
# Without an extraction the wires are estimated from the placement, with the platform's layer values,
# as the flow's repair saw them. Before the clock tree the clocks stay ideal.
if {$spef ne ""} {
  read_spef $spef
} else {
  source $::env(PATH_RC)
}
set ::clock_tree_built $clock_tree
read_sdc $::env(TIMING_SDC)
if {$spef eq ""} {
  estimate_parasitics -placement
}
set_cmd_units -time ns -capacitance fF

# WORST PATH TO THE ENDPOINT
set endpoint [get_pins -quiet $::env(PATH_ENDPOINT)]
if {[llength $endpoint] != 1} {
  error "PATH_ENDPOINT $::env(PATH_ENDPOINT) names [llength $endpoint] pins"
}
set report $::env(PATH_OUT).json
report_checks -to $endpoint -path_delay max -format json -fields {slew cap} > $report
set channel [open $report]
set checks [dict get [json::json2dict [read $channel]] checks]
close $channel
if {[llength $checks] != 1} {
  error "no setup path ends at $::env(PATH_ENDPOINT)"
}
set check [lindex $checks 0]
set points [dict get $check source_path]
set clock_pin [lindex [dict get $check source_clock_path] end]
if {[dict exists $clock_pin instance] && [dict get $clock_pin instance] eq [dict get [lindex $points 0] instance]} {
  # An ideal clock launches at 0, although the report carries the unbuffered gated clock's delay to the pin.
  if {!$clock_tree} {
    dict set clock_pin arrival 0.0
  }
  set points [linsert $points 0 $clock_pin]
}
set slack [expr {[dict get $check slack] * 1e9}]
set launch [expr {[dict get [lindex $points 0] arrival] * 1e9}]
set arrival [expr {[dict get [lindex $points end] arrival] * 1e9}]
puts [format "path %s: slack %.4f ns, launch clock %.4f ns, data path %.4f ns, %s clocks" \
        [get_full_name $endpoint] $slack $launch [expr {$arrival - $launch}] [expr {$clock_tree ? "propagated" : "ideal"}]]

# NET FIGURES
# Pin and wire capacitance come from the timer's net report. Inside a proc it is only written to a file.
proc net_figures {net_name} {
  set net [get_nets -quiet $net_name]
  set pin_cap 0.0
  set wire_cap 0.0
  set fanout 0
  if {$net ne ""} {
    report_net -digits 5 $net_name > $::env(PATH_OUT).net
    set channel [open $::env(PATH_OUT).net]
    set text [read $channel]
    close $channel
    foreach {kind variable} {Pin pin_cap Wire wire_cap} {
      if {![regexp "$kind capacitance: (\[0-9.eE+\]+)(?:-(\[0-9.eE+\]+))?" $text -> low high]} {
        error "cannot read the $kind capacitance of $net_name from: $text"
      }
      set $variable [expr {$high ne "" ? $high : $low}]
    }
    set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr fanout [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  set span 0.0
  set db_net [$::block findNet $net_name]
  if {$db_net ne "NULL"} {
    set xs {}
    set ys {}
    foreach iterm [$db_net getITerms] {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$db_net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] > 1} {
      set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
                         - [tcl::mathfunc::min {*}$ys]) / double([$::block getDbUnitsPerMicron])}]
    }
  }
  return [list $fanout $pin_cap $wire_cap $span]
}

# STAGES
# A stage is a cell on the path from its input pin to its output pin, and the wire to the next input.
# The launch register's stage starts at its clock pin.
set out [open $::env(PATH_OUT) w]
puts $out [join {stage instance cell input output net fanout load_ff pin_ff wire_ff span_um \
                   input_slew_ns output_slew_ns cell_ns wire_ns x_um y_um arrival_ns} \t]
set dbu [$block getDbUnitsPerMicron]
set stage 0
for {set index 0} {$index + 1 < [llength $points]} {incr index} {
  set input [lindex $points $index]
  set output [lindex $points [expr {$index + 1}]]
  if {![dict exists $input instance] || [dict get $input instance] eq "" \
        || [dict get $input instance] ne [dict get $output instance]} {
    continue
  }
  set name [dict get $output instance]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "the path's instance $name is not in the layout"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set next [lindex $points [expr {$index + 2}]]
  set out_time [dict get $output arrival]
  set wire_delay [expr {$next ne "" ? ([dict get $next arrival] - $out_time) * 1e9 : 0.0}]
  set net_name [dict get $output net]
  lassign [net_figures $net_name] fanout pin_cap wire_cap span
  set load [expr {[dict exists $output capacitance] ? [dict get $output capacitance] * 1e15 : $pin_cap + $wire_cap}]
  puts $out [join [list $stage $name [dict get $output cell] [lindex [split [dict get $input pin] /] end] \
                     [lindex [split [dict get $output pin] /] end] $net_name $fanout \
                     [format %.3f $load] [format %.3f $pin_cap] [format %.3f $wire_cap] \
                     [format %.2f $span] \
                     [format %.4f [expr {[dict get $input slew] * 1e9}]] \
                     [format %.4f [expr {[dict get $output slew] * 1e9}]] \
                     [format %.4f [expr {($out_time - [dict get $input arrival]) * 1e9}]] \
                     [format %.4f $wire_delay] [format %.2f $x] [format %.2f $y] \
                     [format %.4f [expr {$out_time * 1e9}]]] \t]
  incr stage
  incr index
}
puts $out "# slack_ns\t[format %.4f $slack]"
puts $out "# launch_ns\t[format %.4f $launch]"
puts $out "# data_path_ns\t[format %.4f [expr {$arrival - $launch}]]"
puts $out "# clocks\t[expr {$clock_tree ? "propagated" : "ideal"}]"
close $out
puts "stages: $stage, $::env(PATH_OUT)"
