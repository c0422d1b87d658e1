# Placed design: timing at the slow corner, DEF and netlist for the checks

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set out $::env(PLACE_OUT)
set block [ord::get_db_block]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# Legality and supply
# Both stop the run on a fault: an illegal cell or macro, or a supply shape, bank pin
# or cell that the grid does not reach.
check_placement -verbose -report_file_name $out/placement.txt
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/grid_$net.txt
}

# Timing
# Slow corner for setup, fast corner for hold; ideal clocks, since the tree is not
# built yet.
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 > $out/setup_paths.txt
report_checks -path_delay max -corner slow -group_path_count 1000 -sort_by_slack -slack_max 150 \
  -format end -digits 1 > $out/setup_ends.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $out/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
source [file join [file dirname [info script]] path_classes.tcl]
report_path_classes $out/path_classes.txt

set summary [open $out/summary.txt w]
puts $summary "worst setup slack [format %.1f [worst_slack -max -corner slow]] ps"
puts $summary "total negative setup slack [format %.1f [total_negative_slack -max -corner slow]] ps"
puts $summary "hold worst slack [format %.1f [worst_slack -min -corner fast]] ps"

# Size
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr cells
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts $summary "cells $cells"
puts $summary "cell area [format %.1f $area] um2"
close $summary

write_def $out/quire_sb.def
write_verilog -remove_cells {TAPCELL*} $out/quire_sb.v
