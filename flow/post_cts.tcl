# After the clock tree: chains by clock leaf, port budgets from the tree, then setup
# and hold repair

# Chains by leaf
# Stitched by location, neighbouring flip-flops of a chain sat on different leaves, and
# the fast corner's derates on the branches that they did not share cost more than a
# scan flip-flop's clock to output.
source [file join [file dirname [info script]] scan.tcl]
scan_restitch_by_leaf

# Spare registers and clock gates are held from here on, as the other spares are.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
estimate_parasitics -placement

# The port delays count from the mean clock arrival at the registers, which only
# now exists, so the constraints are read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# The new long wires to the scan port buffers need repair for slew and load. Left
# free, the slew repair replaced two scan_in buffers with larger ones of its own, so
# the port buffers are held.
set_dont_touch [get_cells {scan_in_*_buffer scan_out_*_buffer}]
repair_design
repair_timing_helper
detailed_placement
check_placement -verbose
