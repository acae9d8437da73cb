source [file join [file dirname [info script]] timing_session.tcl]
if {![info exists ::env(CLOCK_TREE_CSV)] || $::env(CLOCK_TREE_CSV) eq ""} {
  error "CLOCK_TREE_CSV is not set"
}

# Rise arrival at a clock pin, early (min) or late (max), with the constraints' derates.
proc arrival {pin side} {
  set time [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    error "[get_full_name $pin] has no clock arrival"
  }
  return $time
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# MACRO CLOCK PINS
set macro_instances {}
set macro_pins {}
foreach instance [[ord::get_db_block] getInsts] {
  if {![[$instance getMaster] isBlock]} continue
  dict set macro_instances [$instance getName] 1
  foreach name {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
    set pin [get_pins -quiet [$instance getName]/$name]
    if {$pin ne ""} {
      lappend macro_pins $pin
    }
  }
}
if {![llength $macro_pins]} {
  error "no SRAM clock pin found"
}

# ARRIVALS
# Register sinks are the edge-triggered flops of each clock. Clock gates and the SRAMs are left out,
# and the SRAM clock pins are measured on their own.
set csv [open $::env(CLOCK_TREE_CSV) w]
puts $csv "clock,sinks,pin,cell,early_ns,late_ns,slew_ns"
set signoff_text [read_text $::env(SIGNOFF_REPORT)]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set groups [dict create registers {} macros {}]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![dict exists $macro_instances [get_full_name [get_cells -of_objects $pin]]]} {
      dict lappend groups registers $pin
    }
  }
  foreach pin $macro_pins {
    if {$clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
      dict lappend groups macros $pin
    }
  }
  if {![llength [dict get $groups registers]]} {
    error "$clock reaches no register"
  }

  set summary {}
  dict for {kind pins} $groups {
    if {![llength $pins]} continue
    set counts {}
    set times {}
    set middle {}
    set slews {}
    foreach pin $pins {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      set early_time [arrival $pin min]
      set late_time [arrival $pin max]
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew] || $slew <= 0 || $slew > 1e6} {
        error "[get_full_name $pin] has no clock slew"
      }
      puts $csv "$clock,$kind,[get_full_name $pin],$cell,[format %.4f $early_time],[format %.4f $late_time],[format %.4f $slew]"
      lappend slews [list $slew [get_full_name $pin]]
      lappend times [list $late_time [get_full_name $pin]]
      lappend middle [expr {($early_time + $late_time) / 2}]
      dict incr counts [expr {$kind eq "macros" ? [get_property $pin lib_pin_name] : $cell}]
    }
    set times [lsort -real -index 0 $times]
    lassign [lindex $times 0] first first_pin
    lassign [lindex $times end] last last_pin
    set average [mean [lmap time $times {lindex $time 0}]]
    set middle_mean [mean $middle]
    dict set summary $kind [list $first $average $last $middle_mean]
    puts [format "%-8s %-9s %-16s %5d sinks, late arrival %.3f to %.3f ns, mean %.3f, skew %.3f;\
            midway mean %.3f, skew %.3f ns" $clock $kind $corner [llength $pins] $first $last $average \
            [expr {$last - $first}] $middle_mean [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}]]
    puts "  counted: [join [lmap {name count} $counts {string cat "$count $name"}] {, }]"
    puts "  earliest $first_pin, latest $last_pin"
    lassign [lindex [lsort -real -index 0 $slews] end] worst_slew worst_slew_pin
    puts [format "  worst slew %.1f ps at %s" [expr {$worst_slew * 1000}] $worst_slew_pin]

    # Sign-off's clock arrival is the registers' mean, midway between early and late.
    if {$kind eq "registers"} {
      set key clock_arrival_${clock}_${mode}_${corner}_ns
      if {![regexp "\"$key\": (\[-0-9.eE+\]+)" $signoff_text -> signoff_arrival]} {
        error "sign-off report has no $key"
      }
      puts [format "  sign-off clock arrival %.3f ns" $signoff_arrival]
    }
  }

  # LEAD OF THE MACRO BRANCH
  if {[dict exists $summary macros]} {
    lassign [dict get $summary registers] register_first register_mean register_last register_middle
    lassign [dict get $summary macros] macro_first macro_mean macro_last macro_middle
    puts [format "%-8s %-9s %-16s late mean %.3f ns, midway mean %.3f ns, least %.3f ns\
            (earliest register after latest macro pin)" $clock lead $corner [expr {$register_mean - $macro_mean}] \
            [expr {$register_middle - $macro_middle}] [expr {$register_first - $macro_last}]]
  }
}
close $csv
