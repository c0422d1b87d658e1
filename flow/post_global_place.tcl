# After global placement: scan chains by location

source [file join [file dirname [info script]] scan.tcl]
scan_stitch_chains

# Spare-cell islands, in the final drop only
if {[info exists ::env(SPARE_MIX)]} {
  source [file join [file dirname [info script]] spares.tcl]
}
