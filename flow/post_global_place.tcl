# After global placement: scan chains by location

source [file join [file dirname [info script]] scan.tcl]
scan_stitch_chains
