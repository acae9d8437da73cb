proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# INPUTS
foreach name {GLITCH_LEFS GLITCH_LIBS GLITCH_NETLIST GLITCH_SPEF} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
}
foreach file [concat $::env(GLITCH_LEFS) $::env(GLITCH_LIBS) $::env(GLITCH_NETLIST) $::env(GLITCH_SPEF)] {
  if {![file readable $file]} {
    error "missing input: $file"
  }
}

# DESIGN AND PARASITICS
foreach lef $::env(GLITCH_LEFS) {
  read_lef $lef
}
foreach library $::env(GLITCH_LIBS) {
  read_liberty $library
}
read_verilog $::env(GLITCH_NETLIST)
link_design mauke_dct

sta::set_path_divider [lindex [regexp -inline -line {^\*DIVIDER\s+(\S+)} [exec head -c 4000 $::env(GLITCH_SPEF)]] 1]
read_spef $::env(GLITCH_SPEF)
sta::set_path_divider /
report_parasitic_annotation
