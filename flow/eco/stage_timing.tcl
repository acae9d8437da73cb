set ::stage_timing_job [file join [file dirname [file normalize [info script]]] stage_timing_job.tcl]

# The kit's extraction rules are nominal only. As at sign-off, the slow corner takes their capacitance
# times 1.12 and the fast corner times 0.88.
set ::stage_timing_scales {slow 1.12 typ 1 fast 0.88}

proc stage_timing_input {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

# Each job is {log settings}, where settings are NAME=VALUE words for the job's environment. At most
# STAGE_TIMING_JOBS sessions run at once. A job that fails is named with its log once all have ended.
proc stage_timing_run {jobs} {
  set session [stage_timing_input STAGE_TIMING_SESSION]
  set limit 1
  if {[info exists ::env(STAGE_TIMING_JOBS)] && [string is integer -strict $::env(STAGE_TIMING_JOBS)]} {
    set limit [expr {max(1, $::env(STAGE_TIMING_JOBS))}]
  }
  set running {}
  set failed {}
  foreach job $jobs {
    lassign $job log settings
    if {[llength $running] >= $limit} {
      set running [lassign $running first]
      lassign $first done_log channel
      if {[catch {close $channel}]} {
        lappend failed $done_log
      }
    }
    set command [list | env {*}$settings {*}$session $::stage_timing_job >& $log]
    lappend running [list $log [open $command w]]
  }
  foreach entry $running {
    lassign $entry done_log channel
    if {[catch {close $channel}]} {
      lappend failed $done_log
    }
  }
  if {[llength $failed]} {
    error "[llength $failed] timing sessions failed, see [join $failed {, }]"
  }
}

# PARASITICS
# Writes the layout as DEF, extracts it in a session of its own as sign-off does, and leaves
# OUT_DIR/CORNER.spef for each corner of STAGE_TIMING_CORNERS.
proc stage_parasitics {out_dir} {
  set out_dir [file normalize $out_dir]
  set work $out_dir/timing
  set scales {}
  foreach corner [dict keys [stage_timing_input STAGE_TIMING_CORNERS]] {
    set role [lindex [split $corner _] 0]
    if {![dict exists $::stage_timing_scales $role]} {
      error "corner $corner is not slow_*, typ_* or fast_*"
    }
    dict set scales $corner [dict get $::stage_timing_scales $role]
  }
  file mkdir $work
  file delete {*}[glob -nocomplain $work/layout.* $work/nominal.spef] \
    {*}[lmap corner [dict keys $scales] {string cat $out_dir/$corner.spef}]
  write_def $work/layout.def

  set start [clock milliseconds]
  stage_timing_run [list [list $work/extract.log [list STAGE_TIMING_JOB=extract STAGE_TIMING_WORK=$work \
    STAGE_TIMING_SPEF_DIR=$out_dir STAGE_TIMING_CAP_SCALES=$scales]]]
  set spefs [lmap corner [dict keys $scales] {string cat $out_dir/$corner.spef}]
  puts [format "Stage parasitics: %s in %.0f s" [join [lmap file $spefs {file tail $file}] ", "] \
    [expr {([clock milliseconds] - $start) / 1000.0}]]
  return $spefs
}

# TIMING
# Times each mode of STAGE_TIMING_MODES at each corner in a session of its own, on what
# stage_parasitics left, and returns a dict of worst slacks in ns, keyed by mode, corner and check.
# The paths are in OUT_DIR/timing/MODE/CORNER/setup.rpt and hold.rpt. Lists of mode and corner names
# narrow the run.
proc stage_timing {out_dir {only_modes {}} {only_corners {}}} {
  set out_dir [file normalize $out_dir]
  set work $out_dir/timing
  set modes [stage_timing_input STAGE_TIMING_MODES]
  set corners [stage_timing_input STAGE_TIMING_CORNERS]
  set root [stage_timing_input STAGE_TIMING_ROOT]
  foreach {names all} [list $only_modes $modes $only_corners $corners] {
    foreach name $names {
      if {![dict exists $all $name]} {
        error "$name is not one of [dict keys $all]"
      }
    }
  }
  if {[llength $only_modes]} {
    set modes [dict filter $modes script {mode sdc} {expr {$mode in $only_modes}}]
  }
  if {[llength $only_corners]} {
    set corners [dict filter $corners script {corner libraries} {expr {$corner in $only_corners}}]
  }
  if {![file readable $work/layout.odb]} {
    error "no extracted layout in $work: run stage_parasitics first"
  }

  set jobs {}
  dict for {mode sdc} $modes {
    dict for {corner libraries} $corners {
      set folder $work/$mode/$corner
      file mkdir $folder
      file delete -force {*}[glob -nocomplain $folder/*]
      lappend jobs [list $folder/session.log [list STAGE_TIMING_JOB=time STAGE_TIMING_WORK=$work \
        STAGE_TIMING_MODE=$mode STAGE_TIMING_CORNER=$corner STAGE_TIMING_LIBS=$libraries \
        STAGE_TIMING_SDC=$sdc STAGE_TIMING_SPEF=$out_dir/$corner.spef STAGE_TIMING_ROOT=$root \
        STAGE_TIMING_OUT=$folder]]
    }
  }
  set start [clock milliseconds]
  stage_timing_run $jobs

  set slacks {}
  set table [open $work/slacks.txt w]
  dict for {mode sdc} $modes {
    dict for {corner libraries} $corners {
      set channel [open $work/$mode/$corner/slacks.txt]
      foreach line [split [string trim [read $channel]] \n] {
        lassign $line - - check slack
        dict set slacks $mode $corner $check $slack
        puts $table $line
      }
      close $channel
      puts [format "Stage timing %s %s: setup %.3f ns, hold %.3f ns" $mode $corner \
        [dict get $slacks $mode $corner setup] [dict get $slacks $mode $corner hold]]
    }
  }
  close $table
  puts [format "Stage timing: %d sessions in %.0f s" [llength $jobs] [expr {([clock milliseconds] - $start) / 1000.0}]]
  return $slacks
}
