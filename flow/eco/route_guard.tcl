# A marker is its type, layer and box as the router's check writes them. The end may hold no marker
# that the start did not hold at the same place, so a marker that moves counts as new.
proc guard_check {report} {
  file delete $report
  drt::check_drc -output_file $report
  return [guard_markers $report]
}

proc guard_markers {report} {
  if {![file readable $report]} {
    error "route guard: the DRC check wrote no report $report"
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set markers {}
  set type ""
  set sources ""
  foreach line [split $text "\n"] {
    regexp {^violation type: (.*)$} $line -> type
    regexp {^\s*srcs: (.*)$} $line -> sources
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
           -> x1 y1 x2 y2 layer]} {
      lappend markers [list $type $layer [list $x1 $y1 $x2 $y2] [string trim $sources]]
      set sources ""
    }
  }
  set counted [regexp -all {violation type} $text]
  if {$counted != [llength $markers]} {
    error "route guard: read [llength $markers] of $counted markers in $report"
  }
  return $markers
}

proc guard_marker_key {marker} {
  lassign $marker type layer box
  return "$type on $layer at ($box)"
}

# A net counts as wired if its wire or its special wiring holds at least one shape.
proc guard_unwired_nets {block} {
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set unwired {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    set wired 0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $iterator begin $wire
      set wired [$iterator next $shape]
    }
    foreach special [$net getSWires] {
      if {[llength [$special getWires]] > 0} {
        set wired 1
      }
    }
    if {!$wired} {
      lappend unwired [$net getName]
    }
  }
  return $unwired
}

proc guard_record_start {report} {
  set ::route_guard(start) [guard_check $report]
  puts "Guard start: [llength $::route_guard(start)] router DRC markers, in $report"
  return [llength $::route_guard(start)]
}

proc guard_check_end {start_report report} {
  set ::route_guard(start) [guard_markers $start_report]
  set allowed [dict create]
  foreach marker $::route_guard(start) {
    dict incr allowed [guard_marker_key $marker]
  }
  set markers [guard_check $report]
  set beyond {}
  foreach marker $markers {
    set key [guard_marker_key $marker]
    if {[dict exists $allowed $key] && [dict get $allowed $key] > 0} {
      dict incr allowed $key -1
    } else {
      lappend beyond $marker
    }
  }
  set unwired [guard_unwired_nets [ord::get_db_block]]
  set ::route_guard(beyond) $beyond
  set ::route_guard(unwired) $unwired
  puts "Guard end: [llength $markers] router DRC markers against [llength $::route_guard(start)] at the start,\
    [llength $beyond] of them new, [llength $unwired] signal nets without wire"

  set failures {}
  if {[llength $beyond] > 0} {
    set listed [lmap marker [lrange $beyond 0 9] {
      format "%s, %s" [guard_marker_key $marker] [lindex $marker 3]
    }]
    lappend failures "[llength $beyond] router DRC markers beyond the start's, in $report: [join $listed {; }]"
  }
  if {[llength $unwired] > 0} {
    lappend failures "[llength $unwired] signal nets without wire: [lrange $unwired 0 9]"
  }
  if {[llength $failures] > 0} {
    error "route guard: [join $failures {. }]"
  }
  return [llength $markers]
}
