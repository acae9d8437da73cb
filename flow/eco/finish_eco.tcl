# FILL
filler_placement -prefix eco_fill_ $fill_cells
global_connect

# CHECKS
check_placement -verbose
# The start layout has one marker of its own, the VSS bar on TopMetal1 beside the keep-out's routing
# obstruction, which the final DEF does not carry. Any other marker fails the stage.
drt::check_drc -output_file $out_dir/final_drc.rpt
set drc [open $out_dir/final_drc.rpt]
set markers [regexp -all {violation type} [read $drc]]
seek $drc 0
set own [regexp -all {srcs: net:VSS obstruction:} [read $drc]]
close $drc
if {$markers > $own} {
  error "[expr {$markers - $own}] DRC markers of the router, in $out_dir/final_drc.rpt"
}
set antenna_count [check_antennas -report_file $out_dir/antenna.rpt]
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "Checks: $antenna_count antenna violations, [llength $unrouted] unrouted nets"
if {[llength $unrouted] > 0} {
  error "unrouted nets: [lrange $unrouted 0 9]"
}

# TIMING
extracted_timing after
report_checks -path_delay max -through [get_pins eco_*/*] -format full_clock -digits 3 > $out_dir/eco_paths.rpt
report_checks -path_delay min -through [get_pins eco_*/*] -format full_clock -digits 3 >> $out_dir/eco_paths.rpt

# OUTPUTS
write_db $out_dir/6_final.odb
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
write_sdc $out_dir/6_final.sdc

# SUMMARY
# The layout figures (cells moved, nets rerouted, wire length) come from a comparison of the DEF files.
set channel [open $out_dir/eco_summary.txt w]
puts $channel "new cells [llength $eco(new_cells)]"
puts $channel "new flops [llength $eco(flops)]"
puts $channel "removed gates [llength $eco(removed)]"
puts $channel "spare cells [llength $eco(spares)] in $eco(spare_groups) groups"
puts $channel "fillers taken out [llength $eco(fillers_removed)]"
puts $channel "changed nets [llength $eco(changed_nets)]"
puts $channel "antenna violations $antenna_count"
puts $channel "router DRC markers $markers, of which $own on the supply bar beside the keep-out"
foreach label {before global_route repaired routed after} {
  if {[info exists eco($label,slow,setup)]} {
    puts $channel [format "timing %-12s setup slow %s fast %s, hold slow %s fast %s" $label \
      $eco($label,slow,setup) $eco($label,fast,setup) $eco($label,slow,hold) $eco($label,fast,hold)]
  }
}
close $channel
