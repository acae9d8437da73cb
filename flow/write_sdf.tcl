source [file join [file dirname [info script]] glitch_design.tcl]

# Bus bits keep their brackets and hierarchy keeps the netlist's dots, so the simulator finds every
# escaped instance name as it is written.
write_sdf -divider . -digits 4 $::env(GLITCH_SDF)
puts "SDF written: $::env(GLITCH_SDF)"
