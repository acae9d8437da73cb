# INPUTS
foreach name {HOLD_ECO_START HOLD_ECO_OUT HOLD_ECO_REPORT HOLD_ECO_LIBS HOLD_ECO_LINKS HOLD_ECO_CELL
              HOLD_ECO_FILL_CELLS HOLD_ECO_WINDOW MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set script_dir [file dirname [file normalize [info script]]]
foreach lib $::env(HOLD_ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(HOLD_ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SHIFT LINKS
# Each line names a scan flop's SCD pin, the pin that drives it and the hold slack that sign-off gave
# the link. The delay will drive the SCD pin alone, so it changes no function. A link whose pin or
# driver differs in this database belongs to another layout, and the stage stops. The database escapes
# some brackets in names that the netlist writes plain, so names are compared without the escapes.
proc plain {name} {
  return [string map {\\ ""} $name]
}
set scd_pins {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SCD]
  if {$iterm ne "NULL"} {
    dict set scd_pins [plain [$iterm getName]] $iterm
  }
}
set links {}
set channel [open $::env(HOLD_ECO_LINKS)]
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} continue
  if {[llength $line] != 3} {
    error "cannot read the link line '$line'"
  }
  lassign $line pin_name driver_name slack
  if {![dict exists $scd_pins $pin_name]} {
    error "$pin_name is not a scan flop's SCD pin in this database"
  }
  set iterm [dict get $scd_pins $pin_name]
  set driver ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver [plain [$other getName]]
    }
  }
  if {$driver ne $driver_name} {
    error "$pin_name is driven by '$driver' in this database, not by $driver_name"
  }
  lappend links [list $pin_name $slack $iterm]
}
close $channel
foreach link $links {
  puts [format "hold ECO: %s at %+.4f ns in sign-off" {*}[lrange $link 0 1]]
}
puts "hold ECO: [llength $links] shift links"

# START CELLS
# Every cell but the new delays keeps its master, place and orientation.
proc cell_records {block} {
  set records {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      lappend records [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return [lsort -index 0 $records]
}
set start_cells [cell_records $block]

if {[llength $links] == 0} {
  puts "hold ECO: nothing to change"
  write_db $::env(HOLD_ECO_OUT)
  exit
}

# DELAYS
# One delay cell goes in front of each short link's SCD pin, beside the pin.
set changed {}
set added {}
set index 0
foreach link $links {
  lassign $link pin_name slack iterm
  set net [$iterm getNet]
  lappend changed $net
  lassign [$iterm getAvgXY] found x y
  set inst [insert_buffer -buffer_cell $::env(HOLD_ECO_CELL) -load_pins [sta::db_to_sta_pin $iterm] \
              -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
              -buffer_name hold_eco_$index -net_name hold_eco_net_$index]
  set new_inst [$block findInst [get_full_name $inst]]
  lappend added $new_inst
  lappend changed [[$new_inst findITerm X] getNet]
  incr index
}

# LEGALIZATION
# The fillers give way, the old cells are locked, and the new ones alone are legalized.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $::env(HOLD_ECO_FILL_CELLS)
check_placement
foreach inst $added {
  puts [format "hold ECO: %s at %.2f %.2f um" [$inst getName] \
          {*}[lmap value [$inst getLocation] {expr {double($value) / $dbu}}]]
}

# ROUTE
# The changed nets, and every signal net with Metal1, Via1 or Metal2 in a window round a new cell, are
# routed again whole, so that the new pins can be reached. Clock nets stay as they are, since a new
# route moves the arrivals that the links' slacks were taken at. Every other net is held as fixed metal
# by being marked special for the route, so that the router leaves it as it is.
set window [expr {round($::env(HOLD_ECO_WINDOW) * $dbu)}]
set boxes {}
foreach inst $added {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
                      [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
}
proc overlaps {box boxes} {
  foreach window $boxes {
    lassign $window x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 1
    }
  }
  return 0
}

proc in_window {wire boxes} {
  if {![overlaps [$wire getBBox] $boxes]} {
    return 0
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [[$via getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer in {Metal1 Metal2} && [overlaps [$shape getBox] $boxes]} {
      return 1
    }
  }
  return 0
}
set neighbours 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL" && $net ni $changed
      && [in_window [$net getWire] $boxes]} {
    lappend changed $net
    incr neighbours
  }
}
puts "route: [llength $changed] nets routed again, $neighbours of them beside a new cell"
source $script_dir/hooks/fastroute.tcl
global_route -start_incremental
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && $net ni $changed} {
    $net setSpecial
    lappend held $net
  }
}
puts "route: holding [llength $held] nets as fixed metal"
detailed_route -output_drc $::env(HOLD_ECO_REPORT) -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter 64 -verbose 1
foreach net $held {
  $net clearSpecial
}

# CHECKS
set markers 0
set channel [open $::env(HOLD_ECO_REPORT)]
foreach line [split [read $channel] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $channel
if {$markers} {
  error "the route left $markers violations"
}
foreach net $changed {
  if {[$net getWire] eq "NULL"} {
    error "net [$net getName] has no wire after the route"
  }
}
set kept [lsearch -all -inline -not -glob [cell_records $block] {hold_eco_*}]
if {$kept ne $start_cells} {
  error "a cell other than the new delays was added, removed, moved, resized or turned"
}
set antennas [check_antennas]
if {$antennas} {
  error "$antennas antenna violations after the route"
}

# RESULT
puts "hold ECO: [llength $added] delays, no route violation, no antenna violation"
write_db $::env(HOLD_ECO_OUT)
