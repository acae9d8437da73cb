# LIBRARIES AND DESIGN
# A session on the routed database times the layout. A session on the netlist alone reads the views
# back as the chip integrator will.
foreach library $::env(TIMING_LIBS) {
  read_liberty $library
}
if {[info exists ::env(LAYOUT_ODB)]} {
  read_db $::env(LAYOUT_ODB)
} else {
  read_verilog $::env(TIMING_NETLIST)
  link_design mauke_dct
}
read_spef $::env(TIMING_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(TIMING_SDC)

# PORT REFERENCES
# The original constraints ask at_mean_arrival for each clock's reference register. Asking again gives the
# same register, since nothing that follows the question in them changes a clock's arrival.
if {[info exists ::env(TIMING_REFERENCES)]} {
  set references [open $::env(TIMING_REFERENCES) w]
  foreach clock {clk ring_clk} {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      error "at_mean_arrival $clock gave no reference pin: $words"
    }
    puts $references "$clock [get_full_name [lindex $words $at+1]]"
  }
  close $references
}

# ANALYSIS
# The same settings as sign-off's timing. An arrival asked for inside the constraints leaves each net
# with the reduced model it had then, so the parasitics are read again after them.
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(TIMING_SPEF)

# SLACKS
set slacks [open $::env(TIMING_SLACKS) w]
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  puts $slacks [format "%s %.6f" $check [expr {$worst * 1e9}]]
  report_checks -path_delay $side -format full_clock_expanded -digits 4
}
close $slacks
exit
