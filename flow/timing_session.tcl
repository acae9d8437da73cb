proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# INPUTS
foreach name {TIMING_MODE TIMING_CORNER TIMING_LEFS TIMING_LIBS TIMING_NETLIST TIMING_SPEF TIMING_SDC SIGNOFF_REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
}
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
foreach file [concat $::env(TIMING_LEFS) $::env(TIMING_LIBS) $::env(TIMING_NETLIST) $::env(TIMING_SPEF) \
                $::env(TIMING_SDC) $::env(SIGNOFF_REPORT)] {
  if {![file readable $file]} {
    error "missing input: $file"
  }
}

# Every Liberty file and the SPEF must belong to the corner. The SRAMs' fast views are at -55 C, so
# only the process and voltage are matched in Liberty names.
set corner_key [join [lrange [split $corner _] 0 1] _]
foreach library $::env(TIMING_LIBS) {
  if {[string first $corner_key [file tail $library]] < 0} {
    error "$library is not a view of $corner"
  }
}
if {[file rootname [file tail $::env(TIMING_SPEF)]] ne $corner} {
  error "$::env(TIMING_SPEF) is not the extraction of $corner"
}

# LIBRARIES AND NETLIST
foreach lef $::env(TIMING_LEFS) {
  read_lef $lef
}
foreach library $::env(TIMING_LIBS) {
  read_liberty $library
}
read_verilog $::env(TIMING_NETLIST)
link_design mauke_dct

# PARASITICS AND CONSTRAINTS
# The SPEF goes in ahead of the constraints, because the port budgets count from the mean clock arrival
# at the registers, which the constraints ask for while they are read.
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# A driver may lack parasitics only where nothing loads it (the upper DOUT half of the 64x64 memories).
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no parasitic annotation report"
}
set loaded_unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "cannot read the parasitic annotation line '$line'"
  }
  foreach net [get_nets -quiet -of_objects $pin] {
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend loaded_unannotated $name
    }
  }
}
if {[llength $loaded_unannotated]} {
  error "[llength $loaded_unannotated] loaded drivers have no parasitics, first [lindex $loaded_unannotated 0]"
}
puts "parasitics: $unannotated drivers without a load and without parasitics"

# Loads in the constraints are in pF, so the report units change only once they are read.
set_cmd_units -time ns -capacitance fF
