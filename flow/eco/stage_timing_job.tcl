proc require {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc require_files {files} {
  foreach file $files {
    if {![file readable $file]} {
      error "missing input: $file"
    }
  }
}

proc read_text_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

set job [require STAGE_TIMING_JOB]
set work [require STAGE_TIMING_WORK]

# EXTRACTION
# The layout is read from the stage's DEF with the kit's LEFs, so that every cut layer has the LEF's
# resistance, as at sign-off. The routed database holds a tenth of it, which the platform's setRC.tcl
# gives for estimates, and an extraction there reads the vias of a long net as almost no resistance.
if {$job eq "extract"} {
  set lefs [require STAGE_TIMING_LEFS]
  set rules [require STAGE_TIMING_RULES]
  set spef_dir [require STAGE_TIMING_SPEF_DIR]
  set scales [require STAGE_TIMING_CAP_SCALES]
  require_files [concat $lefs $rules $work/layout.def]

  foreach lef $lefs {
    read_lef $lef
  }
  read_def $work/layout.def
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
      puts "cut layer [$layer getName]: [$layer getResistance] ohm"
    }
  }

  # The database is saved first, because extract_parasitics drops the router's patches.
  write_db $work/layout.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $work/nominal.spef

  # The rules are nominal only. Each corner gets their capacitance times its factor, by the unit of
  # capacitance in a copy of the SPEF, as sign-off scales them.
  set channel [open $work/nominal.spef]
  set text [read $channel]
  close $channel
  dict for {corner scale} $scales {
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
      error "no capacitance unit of 1 PF in $work/nominal.spef"
    }
    set channel [open $spef_dir/$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
    puts "parasitics of $corner: $spef_dir/$corner.spef, capacitance times $scale"
  }
  exit
}

if {$job ne "time"} {
  error "STAGE_TIMING_JOB is $job, not extract or time"
}

# LIBRARIES AND LAYOUT
set mode [require STAGE_TIMING_MODE]
set corner [require STAGE_TIMING_CORNER]
set libraries [require STAGE_TIMING_LIBS]
set sdc [require STAGE_TIMING_SDC]
set spef [require STAGE_TIMING_SPEF]
set root [require STAGE_TIMING_ROOT]
set out [require STAGE_TIMING_OUT]
require_files [concat $libraries $sdc $spef $work/layout.odb]

foreach library $libraries {
  read_liberty $library
}
read_db $work/layout.odb
read_spef $spef

# CONSTRAINTS
# The SDC is read from the project's root. An arrival asked for inside it leaves each net with the
# reduced model it had then, so the parasitics are read again once it is in.
set ::clock_tree_built 1
set here [pwd]
cd $root
source $sdc
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $spef

# Loads in the constraints are in pF, so the report units change only once they are read.
set_cmd_units -time ns -capacitance fF

# ANNOTATION
# A driver may lack parasitics only where nothing loads it (spare cells, the upper DOUT half of the 64x64
# memories).
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no parasitic annotation report"
}
set loaded {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "cannot read the parasitic annotation line '$line'"
  }
  foreach net [get_nets -quiet -of_objects $pin] {
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend loaded $name
    }
  }
}
if {[llength $loaded]} {
  error "[llength $loaded] loaded drivers have no parasitics, first [lindex $loaded 0]"
}
puts "parasitics: $unannotated drivers without a load and without parasitics"

# SLACKS AND PATHS
# Several paths for each endpoint, so that a path of another report can be found here by its startpoint.
set slacks [open $out/slacks.txt w]
foreach {side check} {max setup min hold} {
  set worst [expr {[sta::worst_slack_cmd $side] * 1e9}]
  puts $slacks [format "%s %s %s %.6f" $mode $corner $check $worst]
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 3 -unique_paths_to_endpoint \
    -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $out/$check.rpt
}
close $slacks

# POINTS
# Arrival and required times at listed nets (their driver) and pins, for the spare assignment of a patch.
if {[info exists ::env(STAGE_TIMING_POINTS)] && $::env(STAGE_TIMING_POINTS) ne ""} {
  set points [open $out/points.csv w]
  foreach line [split [read_text_file $::env(STAGE_TIMING_POINTS)] \n] {
    if {[string trim $line] eq ""} continue
    lassign $line kind name
    if {$kind eq "net"} {
      set pin [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == output"]
      if {$pin eq ""} {
        set port [get_ports -quiet -of_objects [get_nets -quiet $name]]
        if {$port eq ""} {
          error "no driver of net $name"
        }
        puts $points "arrival,$name,0.0"
        continue
      }
      set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
      puts $points "arrival,$name,$arrival"
    } elseif {$kind eq "pin"} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        error "no pin $name"
      }
      set required [expr {min([get_property $pin arrival_max_rise] + [get_property $pin slack_max_rise],
                              [get_property $pin arrival_max_fall] + [get_property $pin slack_max_fall])}]
      puts $points "required,$name,$required"
    } else {
      error "cannot read the point line '$line'"
    }
  }
  close $points
}
exit
