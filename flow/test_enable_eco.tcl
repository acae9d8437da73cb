# INPUTS
foreach name {TEST_ENABLE_START TEST_ENABLE_OUT TEST_ENABLE_REPORT MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set script_dir [file dirname [file normalize [info script]]]
set out_dir [file dirname $::env(TEST_ENABLE_OUT)]
read_db $::env(TEST_ENABLE_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# START CELLS
# Only metal may change, so every cell must keep its master, place and orientation.
proc cell_records {block} {
  set records {}
  foreach inst [$block getInsts] {
    lappend records [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort -index 0 $records]
}
set start_cells [cell_records $block]

# TRACING
# A pin's source: the driver met going back through buffers and inverters, with the number of inverters
# passed. A port counts as a driver.
proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc trace_source {net} {
  set inversions 0
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms] == 1 && [[lindex $bterms 0] getIoType] eq "INPUT"} {
      return [list port [[lindex $bterms 0] getName] $inversions]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list none [$net getName] $inversions]
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return [list cell [$inst getName] $inversions]
    }
    if {[string match sg13g2_inv* [[$inst getMaster] getName]]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
}

# CLOCK GATES
# Every gate's test enable must come from one combining cell, through buffers alone.
set gates {}
set sources {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
    set sce [[$inst findITerm SCE] getNet]
    if {$sce eq "NULL"} {
      error "clock gate [$inst getName] has no test enable net"
    }
    lassign [trace_source $sce] kind name inversions
    if {$kind ne "cell" || $inversions % 2} {
      error "test enable of [$inst getName] comes from $kind $name through $inversions inverters"
    }
    dict lappend sources $name [$inst getName]
  }
}
if {[llength $gates] == 0} {
  error "no clock gate in the database"
}
if {[dict size $sources] != 1} {
  error "the clock gates' test enables come from [dict size $sources] cells: [dict keys $sources]"
}
set combiner [$block findInst [lindex [dict keys $sources] 0]]
set combiner_master [[$combiner getMaster] getName]
if {![string match sg13g2_or2_* $combiner_master]} {
  error "the test enable comes from [$combiner getName], a $combiner_master, not an OR"
}

# COMBINER INPUTS
set pins {}
foreach pin {A B} {
  set iterm [$combiner findITerm $pin]
  set net [$iterm getNet]
  lassign [trace_source $net] kind name inversions
  if {$kind ne "port" || $inversions % 2} {
    error "[$combiner getName]/$pin comes from $kind $name through $inversions inverters"
  }
  dict set pins $name [list $pin $iterm $net]
}
if {[lsort [dict keys $pins]] ne {scan_en test_mode}} {
  error "[$combiner getName] takes [dict keys $pins], not scan_en and test_mode"
}
lassign [dict get $pins test_mode] mode_pin mode_iterm mode_net
lassign [dict get $pins scan_en] scan_pin scan_iterm scan_net
puts "test enable: [llength $gates] clock gates from [$combiner getName] ($combiner_master),\
  $mode_pin on [$mode_net getName] (test_mode), $scan_pin on [$scan_net getName] (scan_en)"

# CONNECTION
# The test_mode input moves to the scan_en net of the other input, so the OR passes scan_en alone.
$mode_iterm disconnect
$mode_iterm connect $scan_net
set changed [list $mode_net $scan_net]
puts "connection: [$combiner getName]/$mode_pin from [$mode_net getName] to [$scan_net getName]"

# ROUTE
# The two changed nets are routed again whole. Every other net is held as fixed metal by being marked
# special for the route, so that the router leaves it as it is.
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
detailed_route -output_drc $::env(TEST_ENABLE_REPORT) -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter 64 -verbose 1
foreach net $held {
  $net clearSpecial
}

# CHECKS
set markers 0
set channel [open $::env(TEST_ENABLE_REPORT)]
foreach line [split [read $channel] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $channel
foreach net $changed {
  if {[$net getWire] eq "NULL"} {
    error "net [$net getName] has no wire after the route"
  }
  puts [format "route: net %s, %.2f um of wire" [$net getName] [expr {[[$net getWire] getLength] / double($dbu)}]]
}
if {$markers} {
  error "the route left $markers violations"
}
if {[cell_records $block] ne $start_cells} {
  error "a cell was added, removed, moved, resized or turned by the ECO"
}
set antennas [check_antennas]
if {$antennas} {
  error "$antennas antenna violations after the route"
}
puts "test enable ECO: [llength $start_cells] cells unchanged, no route violation, no antenna violation"
write_db $::env(TEST_ENABLE_OUT)
