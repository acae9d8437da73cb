foreach name {SIGNOFF_POWER POWER_SPEF_DIR} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
}

# SIGN-OFF'S POWER INPUTS
# Libraries, database, activity, port loads and corner are those of sign-off's power script, so that
# only the parasitics differ.
set power_dir [file dirname $::env(SIGNOFF_POWER)]
set channel [open $::env(SIGNOFF_POWER)]
set script [read $channel]
close $channel
foreach {name pattern} {
  libs {set ::so::libs \[list ([^\]]+)\]}
  odb {set ::so::odb "([^"]+)"}
  spef {set ::so::spef "([^"]+)"}
  activity {set ::so::annotate "([^"]+)"}
} {
  if {![regexp $pattern $script -> value]} {
    error "no $name in $::env(SIGNOFF_POWER)"
  }
  set inputs($name) [string map {\" {}} $value]
}
set spef $::env(POWER_SPEF_DIR)/[file tail $inputs(spef)]
foreach file [concat $inputs(libs) $inputs(odb) $inputs(activity) $spef $power_dir/ports.sdc] {
  if {![file readable $file]} {
    error "missing input: $file"
  }
}

# DESIGN AND ACTIVITY
foreach library $inputs(libs) {
  read_liberty $library
}
read_db $inputs(odb)
read_spef $spef
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $power_dir/ports.sdc
namespace eval ::so {}
source $inputs(activity)

# POWER
with_output_to_variable report { report_power -digits 6 }
puts $report
if {![regexp {\nTotal\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)} $report -> internal switching \
        leakage total]} {
  error "cannot read the total power"
}
puts [format "power %s total %.3f mW, internal %.3f mW, switching %.3f mW, leakage %.4f mW" \
        $spef [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] \
        [expr {$leakage * 1e3}]]
