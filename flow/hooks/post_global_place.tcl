source [file join [file dirname [info script]] .. scan_stitch.tcl]
source [file join [file dirname [info script]] .. share_ties.tcl]

# SCAN PORT BUFFERS
# The chains are stitched after the flow has buffered its ports, so every scan port gets its own buffer
# here, to keep the outside load off the first flop and the chain-end gate.
set block [ord::get_db_block]
foreach direction {in out} {
  for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_${direction}\[$chain\]"] getNet]
    # The chain-end gate is held dont_touch against repair; it is released for this one insertion.
    set gate [$block findInst scan_out_gate_$chain]
    if {$direction eq "out"} {
      $gate setDoNotTouch 0
    }
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 \
      -buffer_name scan_${direction}_buffer_$chain -net_name scan_${direction}_buffered_$chain
    if {$direction eq "out"} {
      $gate setDoNotTouch 1
    }
  }
}
