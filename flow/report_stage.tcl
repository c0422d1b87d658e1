# Clock tree, timing and size of a stage after the tree

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# Parasitics: the placement estimate after the tree, the global routes after them,
# and the extracted SPEF of the final report once routed.
set parasitics $::env(REPORT_PARASITICS)
if {$parasitics eq "placement"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  foreach corner {slow fast} { read_spef -corner $corner $parasitics }
}

set out $::env(REPORT_OUT)
file mkdir $out
set block [ord::get_db_block]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
set summary [open $out/summary.txt w]

# Clock arrival
# Every register and bank clock pin, midway between its early and late arrival, as
# sign-off measures the tree. Clock gates are no sinks.
proc arrival {pin corner} {
  set text [with_output_to_variable report { report_arrival -scene $corner -digits 3 $pin }]
  if {[regexp {\((?:core|axi)_clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}
set banks [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"]
set bank_pins [get_pins -of_objects $banks -filter "name == wclk || name == rclk"]
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![get_property [$pin instance] is_macro]} { lappend register_pins $pin }
}
foreach corner {slow fast} {
  foreach {group pins} [list registers $register_pins banks $bank_pins] {
    set times {}
    foreach pin $pins {
      set time [arrival $pin $corner]
      if {$time ne ""} { lappend times $time }
    }
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set arrivals($corner,$group) $times
    puts $summary [format "clock %s %s: %d pins, arrival %.1f to %.1f ps, mean %.1f" \
      $corner $group [llength $times] [lindex $times 0] [lindex $times end] $mean]
  }
  set all [lsort -real [concat $arrivals($corner,registers) $arrivals($corner,banks)]]
  puts $summary [format "clock %s insertion %.1f ps, skew %.1f ps" $corner [lindex $all end] \
    [expr {[lindex $all end] - [lindex $all 0]}]]
}

# Timing
set bank_inputs [get_pins -of_objects $banks -filter "direction == input && name != wclk && name != rclk"]
puts $summary [format "setup slow: worst %.1f ps, total %.1f ps" [worst_slack -max -corner slow] \
  [total_negative_slack -max -corner slow]]
puts $summary [format "setup fast: worst %.1f ps" [worst_slack -max -corner fast]]
puts $summary [format "hold fast: worst %.1f ps, total %.1f ps" [worst_slack -min -corner fast] \
  [total_negative_slack -min -corner fast]]
puts $summary [format "hold slow: worst %.1f ps" [worst_slack -min -corner slow]]

# Bank inputs, as a class of their own: hold at the fast corner, and the cells
# between each input and its register.
set bank_hold 1e9
set bank_missed 0
foreach pin $bank_inputs {
  set slack [get_property $pin slack_min_fall]
  set rise [get_property $pin slack_min_rise]
  if {$rise < $slack} { set slack $rise }
  if {$slack < $bank_hold} { set bank_hold $slack }
  if {$slack < 0} { incr bank_missed }
}
puts $summary [format "bank inputs hold (both corners): worst %.1f ps, %d of %d pins miss" $bank_hold $bank_missed \
  [llength $bank_inputs]]

# Hold buffers in front of each bank input, back through the buffers to the first
# cell that is no buffer, and how many of them stand in the channels west of the bank
# columns. Repair names its hold buffers hold*; the other buffers met on the way are
# fan-out buffers of the shared address and enable nets.
source [file join [file dirname [info script]] geometry.tcl]
set chains {}
set in_channels 0
set bank_hold_buffers 0
foreach pin $bank_inputs {
  set net [[$block findITerm [get_full_name $pin]] getNet]
  set count 0
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    set driver "NULL"
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
    if {[string match hold* [$driver getName]]} {
      incr count
      set x [um [lindex [$driver getLocation] 0]]
      foreach left $column_left {
        if {$x >= $left - $channel && $x < $left} { incr in_channels }
      }
    }
    set net [[$driver findITerm A] getNet]
  }
  incr bank_hold_buffers $count
  dict incr chains [expr {$count > 3 ? ">3" : $count}]
}
set hold_buffers 0
foreach inst [$block getInsts] { if {[string match hold* [$inst getName]]} { incr hold_buffers } }
puts $summary "bank inputs by hold buffers in front: [lsort -stride 2 -index 0 $chains]"
puts $summary "hold buffers $hold_buffers, $bank_hold_buffers of them on bank inputs, $in_channels of those in the channels"
report_checks -path_delay min -corner fast -to $bank_inputs -group_path_count 5 -digits 1 > $out/bank_hold_paths.txt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -digits 1 > $out/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
report_clock_skew > $out/clock_skew.txt
report_clock_latency > $out/clock_latency.txt

# Size and threshold voltages
# Cells as in the placement report, taps counted, fillers and decaps not; clock
# buffers are the buffers that drive clock nets.
set cells 0
set area 0.0
set counts {}
set clock_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} continue
  incr cells
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[regexp {_ASAP7_75t_(\w+)$} $name -> flavour]} { dict incr counts $flavour }
  if {[string match BUF* $name]} {
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      incr clock_buffers
    }
  }
}
puts $summary [format "cells %d, area %.1f um2, clock buffers %d" $cells $area $clock_buffers]
dict for {flavour count} $counts {
  puts $summary [format "cells %s %d (%.1f%%)" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $summary

# Paths through the nets of a metal-only change
set eco_nets [get_nets -quiet eco_*]
if {[llength $eco_nets] > 0} {
  set eco_file [open $out/eco_paths.txt w]
  foreach net [lsort [lmap object $eco_nets { get_full_name $object }]] {
    with_output_to_variable setup { report_checks -through [get_nets $net] -path_delay max -corner slow -format end }
    with_output_to_variable hold { report_checks -through [get_nets $net] -path_delay min -corner fast -format end }
    puts $eco_file "== $net"
    puts $eco_file $setup
    puts $eco_file $hold
  }
  close $eco_file
}

# Worst setup by path class
source [file join [file dirname [info script]] path_classes.tcl]
report_path_classes $out/path_classes.txt
