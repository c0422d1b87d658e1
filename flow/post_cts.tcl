# After the clock tree: the clock schedule, chains by clock leaf, port budgets from the
# tree, then setup and hold repair

source [file join [file dirname [info script]] clock_schedule.tcl]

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
repair_timing_helper -setup

# Hold repair may use the kit's delay cells, which the cell list otherwise bars with
# the other weak cells. One HB4xp67 gives about 38 ps at FF for the area of a BUFx4,
# which gives about 20.
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
set ::env(HOLD_SLACK_MARGIN) $::env(CTS_HOLD_SLACK_MARGIN)
repair_timing_helper -hold
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
