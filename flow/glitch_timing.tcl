source [file join [file dirname [info script]] glitch_design.tcl]
foreach name {GLITCH_MODE_SDC GLITCH_OPERANDS GLITCH_TIMING_DIR} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
}

# CONSTRAINTS
# The functional mode's clocks and case analysis, without its OCV derating, so that every delay is
# the one the SDF of the delay-annotated run holds.
source $::env(GLITCH_MODE_SDC)
unset_timing_derate
set_cmd_units -time ns

proc earliest {pin} {
  return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
}

proc latest {pin} {
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# REGISTERS
# The accumulators and product registers of both transforms and the quantizers' weight product, in
# both paths. Times are taken from the clock's arrival at each register vector, the mean of its
# flops' clock pins.
set pattern {^u_(frame|field)\.u_(row|col|quant)\.(sum_q|product[0-9]+_q|product_4)\[}
set flops {}
set clock_sum [dict create]
set clock_count [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {![regexp $pattern $name]} {
    continue
  }
  regsub {\$.*$} $name {} base
  regsub {\[[0-9]+\]$} $base {} vector
  regexp {\[([0-9]+)\]$} $base -> bit
  lappend flops [list $name $vector $bit]
  dict incr clock_count $vector
  set clock [get_property [get_pins "$name/CLK"] arrival_max_rise]
  if {[dict exists $clock_sum $vector]} {
    dict set clock_sum $vector [expr {[dict get $clock_sum $vector] + $clock}]
  } else {
    dict set clock_sum $vector $clock
  }
}
if {[llength $flops] == 0} {
  error "no register matches $pattern"
}
set clock_of [dict create]
dict for {vector sum} $clock_sum {
  dict set clock_of $vector [expr {$sum / [dict get $clock_count $vector]}]
}
puts "registers [llength $flops], vectors [dict size $clock_of]"

# D PINS
# Earliest and latest arrival at every D pin, the start of each, and the cells on the latest path.
set table [open $::env(GLITCH_TIMING_DIR)/d_pins.tsv w]
puts $table "register\tvector\tbit\tearliest_ns\tlatest_ns\tdepth\tearliest_from\tlatest_from"
set summary [dict create]
foreach flop $flops {
  lassign $flop name vector bit
  set pin [get_pins "$name/D"]
  set clock [dict get $clock_of $vector]
  set early [expr {[earliest $pin] - $clock}]
  set late [expr {[latest $pin] - $clock}]

  # A path end lives only until the next search, so each is read at once.
  set late_end [lindex [find_timing_paths -to $pin -path_delay max] 0]
  set depth [expr {([llength [get_property $late_end points]] - 2) / 2}]
  set late_from [get_full_name [get_property $late_end startpoint]]
  set early_end [lindex [find_timing_paths -to $pin -path_delay min] 0]
  set early_from [get_full_name [get_property $early_end startpoint]]
  puts $table [join [list $name $vector $bit [format %.3f $early] [format %.3f $late] $depth $early_from $late_from] \t]
  regsub -all {\[[0-9]+\]} $vector {} structure
  set keys [list $vector]
  if {$structure ne $vector} {
    lappend keys "$structure (all)"
  }
  foreach key $keys {
    if {![dict exists $summary $key]} {
      dict set summary $key [list 0 1e9 -1e9 0.0 0]
    }
    lassign [dict get $summary $key] count low high window deepest
    dict set summary $key [list [incr count] [expr {min($low, $early)}] [expr {max($high, $late)}] \
                                [expr {$window + $late - $early}] [expr {max($deepest, $depth)}]]
  }
}
close $table

puts ""
puts "D pins, ns after the clock at the register: vector, bits, earliest, latest, mean window, deepest path in cells"
foreach vector [lsort [dict keys $summary]] {
  set entry [dict get $summary $vector]
  lassign $entry count low high window deepest
  puts [format "D %-36s %3d %7.3f %7.3f %7.3f %3d" $vector $count $low $high [expr {$window / $count}] $deepest]
}

# OPERAND PINS
# Inputs of the adder and multiplier gates, marked with the operand that reaches them. The transforms'
# pins are timed twice, the second time with product_index cut off, since the start select that it
# drives changes the sum side only when a row or column starts.
proc show {value} {
  if {$value < -1e6} {
    return "--"
  }
  return [format %.3f $value]
}

proc spread {values} {
  set values [lsort -real $values]
  return [list [lindex $values 0] [lindex $values [expr {[llength $values] / 2}]] [lindex $values end]]
}

set operands [open $::env(GLITCH_OPERANDS)]
gets $operands
set pins {}
while {[gets $operands line] >= 0} {
  lassign [split $line \t] structure vector side pin_name
  if {[dict exists $clock_of $vector]} {
    if {[llength [get_pins -quiet $pin_name]] != 1} {
      error "operand pin $pin_name is not in the netlist"
    }
    lappend pins [list $structure $vector $side $pin_name]
  }
}
close $operands
if {[llength $pins] == 0} {
  error "no operand pin of $::env(GLITCH_OPERANDS) belongs to a timed register"
}

set arrivals [dict create]
foreach entry $pins {
  set pin [get_pins [lindex $entry 3]]
  dict set arrivals [lindex $entry 3] [list [earliest $pin] [latest $pin]]
}
set index_flops [get_cells -quiet {u_*.u_row.product_index* u_*.u_col.product_index*}]
if {[llength $index_flops] == 0} {
  error "no product_index register found"
}
set_disable_timing $index_flops

set table [open $::env(GLITCH_TIMING_DIR)/operand_pins.tsv w]
puts $table "structure\tvector\tside\tpin\tearliest_ns\tlatest_ns\tlatest_without_index_ns"
set sides [dict create]
foreach entry $pins {
  lassign $entry structure vector side pin_name
  set clock [dict get $clock_of $vector]
  lassign [dict get $arrivals $pin_name] early late
  set early [expr {$early - $clock}]
  set late [expr {$late - $clock}]
  set data [expr {[latest [get_pins $pin_name]] - $clock}]
  puts $table [join [list $structure $vector $side $pin_name [format %.3f $early] [format %.3f $late] [show $data]] \t]
  foreach key [list [list $vector $side] [list $structure $side]] {
    dict lappend sides [concat $key early] $early
    dict lappend sides [concat $key late] $late
    dict lappend sides [concat $key data] $data
  }
}
close $table
unset_disable_timing $index_flops

puts ""
puts "Operand pins, ns after the clock at the register: vector or structure, side, pins, earliest,"
puts "latest (median, last), latest without product_index (median, last)"
foreach key [lsort [dict keys $sides]] {
  lassign $key name side kind
  if {$kind ne "late"} {
    continue
  }
  lassign [spread [dict get $sides [list $name $side early]]] low
  lassign [spread [dict get $sides $key]] - median high
  lassign [spread [dict get $sides [list $name $side data]]] - data_median data_high
  puts [format "O %-34s %-9s %4d %6.3f %6.3f %6.3f %6s %6s" $name $side [llength [dict get $sides $key]] \
             $low $median $high [show $data_median] [show $data_high]]
}

# EXAMPLE PATHS
# The latest and earliest path to the latest D pin of one lane of each transform, of the quantizer's
# weight product and of the column transform's deepest product register.
foreach vector {u_frame.u_row.sum_q[3] u_frame.u_col.sum_q[3] u_frame.u_quant.product_4 u_frame.u_col.product1703_q} {
  set worst ""
  set worst_late -1e9
  foreach flop $flops {
    lassign $flop name flop_vector
    if {$flop_vector ne $vector} {
      continue
    }
    set late [latest [get_pins "$name/D"]]
    if {$late > $worst_late} {
      set worst $name
      set worst_late $late
    }
  }
  puts ""
  puts "Paths to $worst/D"
  report_checks -to [get_pins "$worst/D"] -path_delay min_max -format full -digits 3 -fields {fanout}
}
