# WRAPPER
# A top level with the block's ports, each wired straight to one instance of the timing model.
set netlist [open $::env(MODEL_NETLIST)]
set declarations {}
set connections {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
  } elseif {[regexp {^\s*(wire|sg13g2_|RM_)} $line]} {
    break
  }
}
close $netlist
if {![llength $connections]} {
  error "no ports in $::env(MODEL_NETLIST)"
}
set wrapper [open $::env(MODEL_WRAPPER) w]
puts $wrapper "module chip ([join [lmap connection $connections { string range $connection 1 [string first ( $connection]-1 }] {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "  mauke_dct u_block ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper

# MODEL
read_liberty $::env(MODEL_LIB)
read_verilog $::env(MODEL_WRAPPER)
link_design chip

# CLOCKS
# The written constraints' clocks, and every other port at zero delay against its own domain, so
# that each slack is the block's own share of the period.
set constraints [open $::env(MODEL_SDC)]
while {[gets $constraints line] >= 0} {
  if {[string match create_clock* $line]} {
    eval $line
  }
}
close $constraints
set ring_ports [get_ports {ring_rst_n ring_in_* ring_out_* bist_done bist_fail scan_in[7] scan_out[7]}]
set clock_ports [get_ports {clk ring_clk}]
set core_inputs {}
foreach port [all_inputs] {
  if {$port ni $clock_ports && $port ni $ring_ports} { lappend core_inputs $port }
}
set core_outputs {}
foreach port [all_outputs] {
  if {$port ni $ring_ports} { lappend core_outputs $port }
}
set_input_delay 0 -clock clk $core_inputs
set_input_delay 0 -clock ring_clk [get_ports {ring_rst_n ring_in_* scan_in[7]}]
set_output_delay 0 -clock clk $core_outputs
set_output_delay 0 -clock ring_clk [get_ports {ring_out_* bist_done bist_fail scan_out[7]}]

# REPORT
set arcs 0
foreach arc_set [[get_lib_cells */mauke_dct] timing_arc_sets] {
  incr arcs [llength [$arc_set timing_arcs]]
}
set result [open $::env(MODEL_RESULT) w]
puts $result [format "%s: %d ports, %d timing arcs, %d clocks, worst setup %.3f ns, worst hold %.3f ns" \
  [file tail $::env(MODEL_LIB)] [llength $connections] $arcs [llength [all_clocks]] \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
close $result
report_checks -path_delay min_max -group_path_count 3
exit
