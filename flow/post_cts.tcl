# After the clock tree: port budgets from the tree, then setup and hold repair

# The port delays count from the mean clock arrival at the registers, which only
# now exists, so the constraints are read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

repair_timing_helper
detailed_placement
check_placement -verbose
