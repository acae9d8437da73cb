set script_dir [file dirname [file normalize [info script]]]
source $script_dir/netlist.tcl
source $script_dir/placement.tcl

proc require {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc setting {name default} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return $::env($name)
  }
  return $default
}

# INPUTS
set start_db [require ECO_START]
set patch_file [require ECO_PATCH]
set out_dir [require ECO_OUT]
set sdc_file [require ECO_SDC]
set rc_file [require ECO_RC]
set rcx_rules [require ECO_RCX_RULES]
set threads [setting ECO_THREADS 4]
set route_threads [setting ECO_ROUTE_THREADS 8]
set fill_cells [setting ECO_FILL_CELLS {sg13g2_fill_1 sg13g2_fill_2}]
set seed_spares [setting ECO_SPARES 1]
set busy_file [setting ECO_BUSY ""]
set ::repair_options [setting ECO_REPAIR_OPTIONS ""]
set steps {patch place global_route detail_route finish}
set first_step [setting ECO_FROM patch]
if {$first_step ni $steps} {
  error "ECO_FROM is $first_step, not one of $steps"
}
foreach file [concat $start_db $patch_file $sdc_file $rc_file $rcx_rules $busy_file] {
  if {![file readable $file]} {
    error "missing input: $file"
  }
}
file mkdir $out_dir
set_thread_count $threads

proc run_step {name} {
  global steps first_step
  return [expr {[lsearch $steps $name] >= [lsearch $steps $first_step]}]
}

# Each step saves its database and the stage's record, so that a later step can start from them.
proc save_step {name} {
  global out_dir eco
  write_db $out_dir/$name.odb
  set channel [open $out_dir/$name.state w]
  puts $channel [list array set eco [array get eco]]
  close $channel
  puts "ECO step $name saved"
}

proc timing_summary {label} {
  global eco
  foreach corner {slow fast} {
    foreach {kind option} {setup -max hold -min} {
      set slack [worst_slack $option -corner $corner]
      set eco($label,$corner,$kind) [format %.3f $slack]
    }
  }
  puts [format "Timing %s: setup %s / %s ns, hold %s / %s ns (slow / fast)" $label \
    $eco($label,slow,setup) $eco($label,fast,setup) $eco($label,slow,hold) $eco($label,fast,hold)]
}

# The kit's extraction rules are nominal only. As at sign-off, the slow corner takes their capacitance
# times 1.12 and the fast corner times 0.88, by the unit of capacitance in a copy of the SPEF.
proc extracted_timing {label} {
  global rcx_rules out_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $out_dir/nominal.spef
  set channel [open $out_dir/nominal.spef]
  set text [read $channel]
  close $channel
  foreach {corner scale} [list slow [setting ECO_SLOW_CAP_SCALE 1.12] fast [setting ECO_FAST_CAP_SCALE 0.88]] {
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
      error "no capacitance unit of 1 PF in $out_dir/nominal.spef"
    }
    set channel [open $out_dir/$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
    read_spef -corner $corner $out_dir/$corner.spef
  }
  timing_summary $label
}

# LIBRARIES AND DATABASE
define_corners slow fast
foreach library [require ECO_SLOW_LIBS] {
  read_liberty -corner slow $library
}
foreach library [require ECO_FAST_LIBS] {
  read_liberty -corner fast $library
}
set start_step [expr {$first_step eq "patch" ? "" : [lindex $steps [lsearch $steps $first_step]-1]}]
if {$start_step eq ""} {
  read_db $start_db
  array set eco {}
} else {
  read_db $out_dir/$start_step.odb
  source $out_dir/$start_step.state
}
source $rc_file
set ::clock_tree_built 1
read_sdc $sdc_file
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set ::env(MIN_ROUTING_LAYER) [setting MIN_ROUTING_LAYER Metal2]
set ::env(MAX_ROUTING_LAYER) [setting MAX_ROUTING_LAYER Metal5]
source $script_dir/../hooks/fastroute.tcl

if {[run_step patch]} {
  extracted_timing before

  # PATCH
  foreach name {eco_cells eco_nets eco_connect eco_rewire eco_flops eco_removed_endpoints} {
    set $name {}
  }
  source $patch_file
  set scan_flop [$db findMaster sg13g2_sdfrbpq_1]
  set flop_names [lmap record $eco_flops {lindex $record 0}]
  set changed_nets {}
  set ties {}

  foreach record $eco_cells {
    lassign $record name master_name
    if {![string match eco_* $name]} {
      error "new cell $name does not start with eco_"
    }
    set master [$db findMaster $master_name]
    if {$name in $flop_names} {
      set master $scan_flop
    }
    if {$master eq "NULL"} {
      error "no master $master_name for $name"
    }
    odb::dbInst_create $block $master [db_name $name]
  }
  foreach name $eco_nets {
    odb::dbNet_create $block [db_name $name]
    dict set changed_nets [db_name $name] 1
  }

  # The stage connects the clock, reset and scan pins of new flops itself. A flop that synthesis gave a
  # constant reset keeps it, since the register has no reset in the RTL.
  set tied_resets {}
  foreach record $eco_connect {
    lassign $record name pin ref
    set inst [find_inst $block $name]
    if {$name in $flop_names && $pin eq "RESET_B" && [string match tie:* $ref]} {
      dict set tied_resets [$inst getName] 1
    }
    if {$name in $flop_names && $pin in {CLK RESET_B SCE SCD}} {
      if {$pin ne "RESET_B" || ![string match tie:* $ref]} {
        continue
      }
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "no pin $pin on $name"
    }
    if {[string match tie:* $ref]} {
      lappend ties [list [$inst getName] $pin [string index $ref end]]
      continue
    }
    set net [ref_net $block $ref]
    $iterm connect $net
    dict set changed_nets [$net getName] 1
  }

  set old_nets {}
  foreach record [concat $eco_rewire [lmap record $eco_removed_endpoints {list {*}$record {}}]] {
    lassign $record name pin ref
    set inst [find_inst $block $name]
    if {[string match eco_* [$inst getName]]} {
      error "rewire of $name: only existing instances are rewired"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "no connected pin $pin on $name"
    }
    set old_net [$iterm getNet]
    lappend old_nets [$old_net getName]
    dict set changed_nets [$old_net getName] 1
    $iterm disconnect
    if {$ref eq {}} {
      continue
    }
    if {[string match tie:* $ref]} {
      lappend ties [list [$inst getName] $pin [string index $ref end]]
      continue
    }
    set net [ref_net $block $ref]
    $iterm connect $net
    dict set changed_nets [$net getName] 1
  }

  # A net may not share its name with a cell, or the netlist cannot be read back. A new flop's output net
  # of that name takes the register's name, any other such net a suffix.
  set registers {}
  foreach record $eco_flops {
    dict set registers [db_name [lindex $record 0]] [db_name [lindex $record 1]]
  }
  foreach record $eco_cells {
    set name [db_name [lindex $record 0]]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set q [[$block findInst $name] findITerm Q]
    if {[dict exists $registers $name] && $q ne "NULL" && [$q getNet] eq $net
        && [$block findNet [dict get $registers $name]] eq "NULL"} {
      set new_name [dict get $registers $name]
    } else {
      set new_name ${name}_net
    }
    dict unset changed_nets $name
    $net rename $new_name
    dict set changed_nets $new_name 1
    puts "Net $name renamed $new_name, apart from the cell of that name"
  }

  # DEAD GATES
  set removed [sweep_dead $block $old_nets]
  foreach net_name $::swept_nets {
    dict set changed_nets $net_name 1
  }
  foreach net_name [dict keys $changed_nets] {
    if {[$block findNet $net_name] eq "NULL"} {
      dict unset changed_nets $net_name
    }
  }
  puts "Patch: [llength $eco_cells] cells and [llength $eco_nets] nets added,\
    [llength $eco_rewire] endpoints rewired, [llength $removed] dead gates removed"

  set eco(new_cells) [lmap record $eco_cells {db_name [lindex $record 0]}]
  set eco(flops) [lmap record $eco_flops {list [db_name [lindex $record 0]] [lindex $record 1] [lindex $record 2]}]
  set eco(ties) $ties
  set eco(tied_resets) [dict keys $tied_resets]
  set eco(removed) $removed
  set eco(changed_nets) [dict keys $changed_nets]
  set eco(fillers_removed) {}
  set eco(spares) {}
  set eco(spare_groups) 0
  save_step patch
}

if {[run_step place]} {
  source $script_dir/place_eco.tcl
  if {$seed_spares} {
    source $script_dir/spares.tcl
  }
  global_connect
  save_step place
}

if {$busy_file ne ""} {
  source $busy_file
}

if {[run_step global_route]} {
  source $script_dir/route_eco.tcl
  route_changed_nets $block $eco(changed_nets)
  estimate_parasitics -global_routing
  timing_summary global_route
  if {[worst_of global_route] < 0 || [setting ECO_REPAIR 0]} {
    repair_new_logic $block repaired [setting ECO_SETUP_MARGIN 0.5] all
    estimate_parasitics -global_routing
    timing_summary repaired
  }
  save_step global_route
}

if {[run_step detail_route]} {
  source $script_dir/route_eco.tcl
  source $script_dir/detail_route_eco.tcl
  save_step detail_route
}

if {[run_step finish]} {
  source $script_dir/finish_eco.tcl
}
