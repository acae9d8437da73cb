set script_dir [file dirname [file normalize [info script]]]
source $script_dir/route_guard.tcl

foreach name {GUARD_DB GUARD_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set out_dir $::env(GUARD_OUT)
file mkdir $out_dir
read_db $::env(GUARD_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set results {}

proc record_case {label ok text} {
  global results
  lappend results [list $label $ok $text]
  puts "Guard case $label: [expr {$ok ? {as expected} : {NOT as expected}}]: $text"
}

proc timed_check {label report} {
  set started [clock milliseconds]
  set failed [catch {guard_check_end $::out_dir/start_drc.rpt $report} message]
  puts [format "Guard case %s: check took %.1f s" $label [expr {([clock milliseconds] - $started) / 1000.0}]]
  return [list $failed $message]
}

proc signal_net {net} {
  return [expr {[$net getSigType] ni {POWER GROUND CLOCK} && [$net getWire] ne "NULL"
                && [llength [$net getITerms]] >= 2}]
}

proc horizontal_segments {net layer} {
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set segments {}
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {![$shape isVia] && [$shape getTechLayer] eq $layer
        && [$shape xMax] - [$shape xMin] > [$shape yMax] - [$shape yMin]} {
      lappend segments [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $segments
}

# UNTOUCHED DATABASE
guard_record_start $out_dir/start_drc.rpt
lassign [timed_check a $out_dir/untouched_drc.rpt] failed message
record_case a [expr {!$failed}] [expr {$failed ? $message : "check passed on the untouched database"}]

# PLANTED SHORT
# A Metal3 strap of one net runs from its own horizontal wire across the wire of another net on the
# next track. The first pair found is taken, with the strap's own wire 2 um or longer and an overlap
# of 1 um or more.
proc find_short {block layer} {
  set dbu [$block getDbUnitsPerMicron]
  set width [$layer getWidth]
  set pitch [$layer getPitch]
  foreach net [$block getNets] {
    if {![signal_net $net]} {
      continue
    }
    foreach segment [horizontal_segments $net $layer] {
      lassign $segment x1 y1 x2 y2
      if {$x2 - $x1 < 2 * $dbu} {
        continue
      }
      set centre [expr {($y1 + $y2) / 2}]
      foreach other [$block getNets] {
        if {$other eq $net || ![signal_net $other]} {
          continue
        }
        set box [[$other getWire] getBBox]
        if {[$box yMax] < $y2 || [$box yMin] > $y2 + $pitch || [$box xMax] < $x1 || [$box xMin] > $x2} {
          continue
        }
        foreach neighbour [horizontal_segments $other $layer] {
          lassign $neighbour u1 v1 u2 v2
          set overlap [expr {min($x2, $u2) - max($x1, $u1)}]
          set neighbour_centre [expr {($v1 + $v2) / 2}]
          if {$overlap >= $dbu && $neighbour_centre > $centre && $neighbour_centre - $centre <= $pitch} {
            set middle [expr {max($x1, $u1) + $overlap / 2}]
            return [list $net $other [expr {$middle - $width / 2}] [expr {$centre - $width / 2}] \
                      [expr {$middle + $width / 2}] [expr {$neighbour_centre + $width / 2}]]
          }
        }
      }
    }
  }
  error "guard test: no two wires on neighbouring tracks of [$layer getName] for the planted short"
}

set metal3 [$tech findLayer Metal3]
set short [find_short $block $metal3]
lassign $short short_net victim_net sx1 sy1 sx2 sy2
set strap [odb::dbSWire_create $short_net ROUTED]
odb::dbSBox_create $strap $metal3 $sx1 $sy1 $sx2 $sy2 NONE
set plant_um [lmap value [list $sx1 $sy1 $sx2 $sy2] {expr {double($value) / $dbu}}]
puts "Planted Metal3 strap of net [$short_net getName] across net [$victim_net getName] at ($plant_um)"

lassign [timed_check c $out_dir/short_drc.rpt] failed message
set planted_markers 0
set other_markers 0
foreach marker $::route_guard(beyond) {
  lassign [lindex $marker 2] mx1 my1 mx2 my2
  lassign $plant_um px1 py1 px2 py2
  if {[lindex $marker 1] eq "Metal3" && $mx1 <= $px2 + 1 && $mx2 >= $px1 - 1 && $my1 <= $py2 + 1 && $my2 >= $py1 - 1} {
    incr planted_markers
  } else {
    incr other_markers
  }
}
set ok [expr {$failed && $planted_markers > 0 && $other_markers == 0 && [llength $::route_guard(unwired)] == 0}]
record_case c $ok [expr {$failed ? "$planted_markers new markers at the strap, $other_markers elsewhere; $message"
                                   : "check passed despite the short"}]
odb::dbSWire_destroy $strap

# PLANTED OPEN
# Run after the short is taken out again, since a destroyed wire cannot be put back.
set open_net {}
foreach net [$block getNets] {
  if {[signal_net $net]} {
    set open_net $net
    break
  }
}
set open_name [$open_net getName]
odb::dbWire_destroy [$open_net getWire]
puts "Planted open: wire of net $open_name ([llength [$open_net getITerms]] pins) destroyed"

lassign [timed_check b $out_dir/open_drc.rpt] failed message
set ok [expr {$failed && $::route_guard(unwired) eq [list $open_name] && [llength $::route_guard(beyond)] == 0}]
record_case b $ok [expr {$failed ? $message : "check passed despite the open"}]

# VERDICT
set wrong [lmap result [lsort -index 0 $results] {
  if {[lindex $result 1]} continue
  lindex $result 0
}]
if {[llength $wrong] > 0} {
  error "GUARD TEST FAIL: cases $wrong"
}
puts "GUARD TEST PASS"
