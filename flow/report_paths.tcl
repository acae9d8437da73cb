source [file join [file dirname [info script]] timing_session.tcl]
if {![info exists ::env(TIMING_OUT)] || $::env(TIMING_OUT) eq ""} {
  error "TIMING_OUT is not set"
}

# WORST SLACK AGAINST SIGN-OFF
set signoff_text [read_text $::env(SIGNOFF_REPORT)]
foreach {side check} {max setup min hold} {
  set slack [worst_slack -$side]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    error "no $check path in $mode at $corner"
  }
  set key ${check}_slack_${mode}_${corner}_ns
  if {![regexp "\"$key\": (\[-0-9.eE+\]+)" $signoff_text -> signoff_slack]} {
    error "sign-off report has no $key"
  }
  puts [format "worst %-5s %-5s %-16s %8.4f ns, sign-off %8.4f ns, difference %+.2f ps" \
          $check $mode $corner $slack $signoff_slack [expr {($slack - $signoff_slack) * 1000}]]
}

# PATHS
# Each clock has its own path group and must appear in both reports.
foreach {side check} {max setup min hold} {
  set report $::env(TIMING_OUT)_$check.rpt
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $report
  set text [read_text $report]
  if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
    error "$report holds no path"
  }
  foreach clock [all_clocks] {
    if {[string first "Path Group: [get_name $clock]\n" $text] < 0} {
      error "$report has no path of [get_name $clock]"
    }
  }
  puts "$check paths: $report"
}
