# DETAILED ROUTE
# With ECO_HOLD_WIRES set, every net that the patch left as it was is marked special for the route, so
# that the router takes its wires as fixed metal and routes only the changed nets around them. The marks
# come off again afterwards. A late miss is mended as at global route and the changed nets routed again.
proc route_in_detail {block label} {
  global eco out_dir threads route_threads
  set held {}
  if {[setting ECO_HOLD_WIRES 1]} {
    set open_nets {}
    foreach name $eco(changed_nets) {
      dict set open_nets $name 1
    }
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $open_nets [$net getName]]} {
        $net setSpecial
        lappend held $net
      }
    }
    puts "Holding [llength $held] nets as fixed metal"
  }
  set_thread_count $route_threads
  set failed [catch {detailed_route -output_drc $out_dir/route_drc_$label.rpt -droute_end_iter 64 -verbose 1} message]
  set_thread_count $threads
  foreach net $held {
    $net clearSpecial
  }
  if {$failed} {
    error "detailed route $label: $message"
  }
}

route_in_detail $block routed

# ANTENNAS
# The router cures most antenna faults itself. What is left gets metal bridges, which add no cells.
if {[check_antennas] > 0} {
  repair_antennas sg13g2_antennanp -jumper_only
  route_in_detail $block antenna
}

extracted_timing routed

proc late_miss {} {
  return [expr {[worst_of routed setup] < [setting ECO_LATE_MARGIN 0.25] || [worst_of routed hold] < 0}]
}

for {set round 1} {$round <= [setting ECO_LATE_ROUNDS 3] && [late_miss]} {incr round} {
  repair_new_logic $block late_$round [setting ECO_LATE_MARGIN 0.25] size
  route_in_detail $block late_$round
  extracted_timing routed
  set eco(late_rounds) $round
}
