source [file join [file dirname [info script]] .. scan_stitch.tcl]
source [file join [file dirname [info script]] .. share_ties.tcl]
