# EXCEPTION CAPTURE
# The exception commands are wrapped before the constraints are read, so that each call is kept with its
# source line and the objects it was given. The wrappers pass every call on unchanged.
set exceptions {}
set cases {}
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
  rename ::$command ::sdc_$command
  proc ::$command {args} "
    lappend ::exceptions \[list $command \$args \[locate \[info frame -1\]\]\]
    uplevel 1 \[linsert \$args 0 ::sdc_$command\]
  "
}
rename ::set_case_analysis ::sdc_set_case_analysis
proc ::set_case_analysis {args} {
  lappend ::cases [list set_case_analysis $args [locate [info frame -1]]]
  uplevel 1 [linsert $args 0 ::sdc_set_case_analysis]
}

# Commands of a file that the constraints source carry their own file and line. Those of the file read
# first carry neither, so they are found by their text in the script being read, in order.
proc locate {frame} {
  if {[dict exists $frame file] && [dict exists $frame line]} {
    return $frame
  }
  set file [info script]
  set first [lindex [split [dict get $frame cmd] \n] 0]
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set from [expr {[dict exists $::located $file,$first] ? [dict get $::located $file,$first] : 0}]
  for {set index $from} {$index < [llength $lines]} {incr index} {
    if {[string trim [lindex $lines $index]] eq [string trim $first]} {
      dict set ::located $file,$first [expr {$index + 1}]
      return [dict merge $frame [list file $file line [expr {$index + 1}]]]
    }
  }
  error "'$first' not found in $file"
}
set located {}

source [file join [file dirname [info script]] timing_session.tcl]
if {![info exists ::env(EXCEPTION_OUT)] || $::env(EXCEPTION_OUT) eq ""} {
  error "EXCEPTION_OUT is not set"
}
set out $::env(EXCEPTION_OUT)
file mkdir $out
if {![llength $exceptions]} {
  error "no exception was read from $::env(TIMING_SDC)"
}

# SOURCE LINES AND REASONS
# The reason is the comment block right above the command, without its section label, or else a comment
# on the line below.
proc source_line {frame} {
  if {![dict exists $frame file] || ![dict exists $frame line]} {
    error "no source line for '[dict get $frame cmd]'"
  }
  return "[file tail [dict get $frame file]]:[dict get $frame line]"
}

proc reason {frame} {
  set channel [open [dict get $frame file]]
  set lines [split [read $channel] \n]
  close $channel
  set index [expr {[dict get $frame line] - 2}]
  set comment {}
  while {$index >= 0 && [regexp {^\s*#\s?(.*)$} [lindex $lines $index] -> text]} {
    if {![regexp {^[A-Z0-9 ]+$} $text]} {
      set comment [linsert $comment 0 $text]
    }
    incr index -1
  }
  set after [expr {[dict get $frame line] + [llength [split [dict get $frame cmd] \n]] - 1}]
  if {![llength $comment] && [regexp {^\s*#\s?(.*)$} [lindex $lines $after] -> text]} {
    set comment [list $text]
  }
  return [join $comment " "]
}

# ENDPOINT KINDS AND CLOCKS
set register_clock {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    dict set register_clock [get_full_name $cell] [get_name $clock]
  }
}

proc endpoint_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set cell [$pin instance]
  if {[get_property $cell is_macro]} {
    return macro
  }
  if {[get_property $cell is_clock_gate]} {
    return gate
  }
  switch -- [get_property $pin lib_pin_name] {
    D { return D }
    SCE { return SE }
    SCD { return SCD }
    RESET_B - SET_B { return reset }
  }
  return internal
}

proc endpoint_clock {path_end} {
  set clock [$path_end target_clk]
  if {$clock ne "NULL" && $clock ne ""} {
    return [get_name $clock]
  }
  set pin [$path_end pin]
  if {![$pin is_top_level_port]} {
    set cell [get_full_name [$pin instance]]
    if {[dict exists $::register_clock $cell]} {
      return [dict get $::register_clock $cell]
    }
  }
  return none
}

# PATH SELECTION
# Each exception is measured with its own -from, -through and -to, on the side it applies to.
proc selection {arguments} {
  set keys {-from -rise_from -fall_from -to -rise_to -fall_to -through -rise_through -fall_through}
  set selected {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in $keys} {
      lappend selected $word [lindex $arguments [incr index]]
    }
  }
  return $selected
}

proc sides {command arguments} {
  switch -- $command {
    set_max_delay { return max }
    set_min_delay { return min }
  }
  set setup [expr {"-setup" in $arguments}]
  set hold [expr {"-hold" in $arguments}]
  if {$setup && !$hold} { return max }
  if {$hold && !$setup} { return min }
  return {max min}
}

proc path_ends {selected side} {
  find_timing_paths {*}$selected -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint
}

# The delay is the only positional word of set_max_delay and set_min_delay.
proc delay_value {arguments} {
  set flags {-setup -hold -rise -fall -ignore_clock_latency -start -end -reset_path}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in $flags} continue
    if {[string match -* $word]} {
      incr index
      continue
    }
    return $word
  }
  return ""
}

# SAMPLE REPORTS
# One endpoint of each kind and clock is reported with the exception's own selection. A max or min delay
# must show its value in the required time, and a false path must leave no path in place.
set samples [open $out/samples.rpt w]
proc sample_report {selected side pin} {
  set command [list report_checks -to $pin -path_delay $side -format full -digits 3]
  foreach {key value} $selected {
    if {$key ni {-to -rise_to -fall_to}} {
      lappend command $key $value
    }
  }
  # The redirection runs its body in a scope of its own, so the command goes in as a ready list.
  with_output_to_variable text $command
  return $text
}

# COVERED ENDPOINTS
set table [open $out/exceptions.tsv w]
puts $table [join {mode source command sides covered reached kinds clocks reason} \t]
set endpoint_list [open $out/endpoints.tsv w]
puts $endpoint_list [join {mode source pin kind clock covered} \t]
set failures {}

foreach exception $exceptions {
  lassign $exception command arguments frame
  set source [source_line $frame]
  set selected [selection $arguments]
  set exception_sides [sides $command $arguments]
  if {![llength $selected]} {
    lappend failures "$source has no -from, -through or -to"
    continue
  }

  # A false path is taken out while its paths are found, then set again exactly as read.
  if {$command eq "set_false_path"} {
    foreach side $exception_sides {
      if {[llength [path_ends $selected $side]]} {
        lappend failures "$source leaves $side paths in place"
      }
    }
    set unset_flags [dict get {max -setup min -hold {max min} {}} $exception_sides]
    sta::unset_path_exceptions {*}$unset_flags {*}$selected
  }

  set found {}
  foreach side $exception_sides {
    foreach path_end [path_ends $selected $side] {
      set pin [$path_end pin]
      set name [get_full_name $pin]
      if {[dict exists $found $name]} continue
      if {$command in {set_max_delay set_min_delay} && ![$path_end is_path_delay]} {
        lappend failures "$source: $name is timed without the exception"
        continue
      }
      dict set found $name [list [endpoint_kind $pin] [endpoint_clock $path_end] $side $pin]
    }
  }

  # Samples while a false path is out show the path it removes.
  set sampled {}
  dict for {name details} $found {
    lassign $details kind clock side pin
    if {[dict exists $sampled $kind,$clock]} continue
    dict set sampled $kind,$clock $name
    set text [sample_report $selected $side $pin]
    set note [expr {$command eq "set_false_path" ? " (with the false path taken out)" : ""}]
    puts $samples "==== $source $command $kind $clock $side $name$note"
    puts $samples $text
    if {$command in {set_max_delay set_min_delay}} {
      set value [delay_value $arguments]
      set delay_type [string map {set_ ""} $command]
      if {![regexp "(\[-0-9.\]+)\\s+\[-0-9.\]+\\s+$delay_type\\M" $text -> shown]
          || abs($shown - $value) > 0.0005} {
        lappend failures "$source: sample $name does not show $delay_type $value"
      }
    }
  }

  if {$command eq "set_false_path"} {
    ::sdc_set_false_path {*}$arguments
    dict for {name details} $found {
      lassign $details kind clock side pin
      if {[dict get $sampled $kind,$clock] ne $name} continue
      if {[string first "No paths found" [sample_report $selected $side $pin]] < 0} {
        lappend failures "$source: sample $name still has a $side path with the false path set"
      }
    }
  }

  # Endpoints that the same selection reaches only on the other side. A one-sided exception has no path
  # to remove there, as with a hold false path from a port that has no input delay.
  set reached $found
  foreach side {max min} {
    if {$side in $exception_sides} continue
    foreach path_end [path_ends $selected $side] {
      set pin [$path_end pin]
      set name [get_full_name $pin]
      if {![dict exists $reached $name]} {
        dict set reached $name [list [endpoint_kind $pin] [endpoint_clock $path_end] $side $pin]
      }
    }
  }

  set kinds {}
  set clocks {}
  dict for {name details} $reached {
    lassign $details kind clock
    set timed [dict exists $found $name]
    if {$timed} {
      dict incr kinds $kind
      dict incr clocks $clock
    }
    puts $endpoint_list [join [list $mode $source $name $kind $clock [expr {$timed ? "yes" : "no"}]] \t]
  }
  set kind_text [join [lmap {key count} $kinds {string cat $key=$count}] ";"]
  set clock_text [join [lmap {key count} $clocks {string cat $key=$count}] ";"]
  puts $table [join [list $mode $source [dict get $frame cmd] $exception_sides [dict size $found] \
                       [dict size $reached] $kind_text $clock_text [reason $frame]] \t]
  puts [format "exception %-5s %-16s %-15s %-7s %6d %6d  %s  %s" $mode $source $command $exception_sides \
          [dict size $found] [dict size $reached] $kind_text $clock_text]
}
close $endpoint_list
close $samples

foreach case $cases {
  lassign $case command arguments frame
  puts $table [join [list $mode [source_line $frame] [dict get $frame cmd] case 0 0 "" "" [reason $frame]] \t]
  puts [format "case      %-5s %-16s %s" $mode [source_line $frame] [dict get $frame cmd]]
}
close $table

# SCAN ENABLE AGAINST ITS OWN CLOCK
# In shift, scan_en has a budget against each clock. The budget against the flop's own clock must time
# every SCE pin for setup and hold with no exception on the path, since the other budget reaches it only
# as a crossing.
set scan_enable_mode shift
if {[info exists ::env(SCAN_ENABLE_MODE)]} {
  set scan_enable_mode $::env(SCAN_ENABLE_MODE)
}
if {$mode eq $scan_enable_mode} {
  set pin_table [open $out/scan_enable.tsv w]
  puts $pin_table [join {pin clock setup_slack_ns hold_slack_ns} \t]
  set path_report [open $out/scan_enable.rpt w]
  set reached_pins {}
  foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only -flat] {
    if {![$pin is_top_level_port] && [get_property $pin lib_pin_name] eq "SCE"
        && ![get_property [$pin instance] is_clock_gate]} {
      lappend reached_pins [get_full_name $pin]
    }
  }
  set checked_pins {}
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set pins [get_pins -quiet -of_objects [all_registers -clock $clock -edge_triggered -cells] -filter "lib_pin_name == SCE"]
    lappend checked_pins {*}[lmap pin $pins {get_full_name $pin}]
    if {![llength $pins]} continue
    set slacks {}
    foreach {side check} {max setup min hold} {
      foreach path_end [path_ends [list -from $clock -to $pins] $side] {
        set name [get_full_name [$path_end pin]]
        set start [get_full_name [[[$path_end path] start_path] pin]]
        if {$start ne "scan_en" || ![$path_end is_check] || [$path_end is_path_delay]
            || [get_name [$path_end target_clk]] ne $clock_name} {
          lappend failures "$name: own-clock $check path from $start is not a plain check of $clock_name"
          continue
        }
        set slack [expr {[$path_end slack] * 1e9}]
        if {![dict exists $slacks $name $check] || $slack < [dict get $slacks $name $check]} {
          dict set slacks $name $check $slack
        }
      }
    }
    set missing {}
    set worst {setup 1e30 hold 1e30}
    set worst_pin {}
    foreach pin $pins {
      set name [get_full_name $pin]
      if {![dict exists $slacks $name setup] || ![dict exists $slacks $name hold]} {
        lappend missing $name
        continue
      }
      foreach check {setup hold} {
        set slack [dict get $slacks $name $check]
        if {$slack < [dict get $worst $check]} {
          dict set worst $check $slack
          dict set worst_pin $check $pin
        }
      }
      puts $pin_table [join [list $name $clock_name [format %.4f [dict get $slacks $name setup]] \
                               [format %.4f [dict get $slacks $name hold]]] \t]
    }
    if {[llength $missing]} {
      lappend failures "[llength $missing] of [llength $pins] SCE pins of $clock_name have no own-clock setup and hold path, first [lindex $missing 0]"
      continue
    }
    foreach {side check} {max setup min hold} {
      set pin [dict get $worst_pin $check]
      puts [format "scan enable %-8s %-5s %5d pins, worst %8.4f ns at %s" $clock_name $check [llength $pins] \
              [dict get $worst $check] [get_full_name $pin]]
      puts $path_report [sample_report [list -from $clock] $side $pin]
    }
  }
  close $pin_table
  close $path_report
  if {[lsort $checked_pins] ne [lsort -unique $reached_pins]} {
    lappend failures "[llength $checked_pins] SCE pins checked are not the [llength $reached_pins] that scan_en reaches"
  }
  puts "scan enable: [llength $checked_pins] SCE pins checked, scan_en reaches [llength [lsort -unique $reached_pins]]"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  error "[llength $failures] exception record checks failed in $mode"
}
puts "exception record: $mode passed"
