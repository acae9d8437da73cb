source [file join [file dirname [info script]] timing_session.tcl]

# PATHS ONLY THE CAPTURE MODE HAS
# The chain outputs and the stream ports, which carry the tester's multicycle, and the reset pins, which
# the reset bypass must leave constant under the resets' case analysis.
set groups [list \
  "to scan_out\[6:0\]" [list -to [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]] \
  "to scan_out\[7\]" [list -to [get_ports {scan_out[7]}]] \
  "from stream inputs" [list -from [get_ports -filter "direction == input" {pp_* lvl_*}]] \
  "to stream outputs" [list -to [get_ports -filter "direction == output" {pp_* lvl_*}]]]
foreach {label arguments} $groups {
  foreach side {max min} {
    set path [lindex [find_timing_paths {*}$arguments -path_delay $side -group_path_count 1] 0]
    if {$path eq ""} {
      error "no $side path $label in $mode at $corner"
    }
    puts [format "capture path %-18s %-3s %-16s slack %8.4f ns  %s -> %s" $label $side $corner [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
# A spare flop has every input tied, its clock too, and is left out.
set held 0
set spares 0
foreach pin [get_pins -hierarchical */RESET_B] {
  set value [sta::pin_sim_logic_value $pin]
  set clock [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
  if {$value ne "1" && [llength $clock] == 1 && [sta::pin_sim_logic_value $clock] in {0 1}} {
    incr spares
    continue
  }
  if {$value ne "1"} {
    error "reset pin [get_full_name $pin] is $value in capture, not held at 1"
  }
  incr held
}
if {$held == 0} {
  error "no reset pin found"
}
puts "capture resets: $held reset pins held at 1, $spares spare flops with tied pins left out"
