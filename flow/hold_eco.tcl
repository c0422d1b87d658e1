# Hold repair on the routed layout, against extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_unrepaired.odb 5_1_grt.sdc
set block [ord::get_db_block]
set ps [sta::time_sta_ui 1e-12]

# Global route priced some input-port wires about 4 ps slower than extraction, so
# the hold that repair left at the tree and at global route is checked once more
# here, against extracted parasitics and the constraints as sign-off reads them.
# Repair itself misjudged the new nets against a parasitics file (1,214 buffers for
# 22 endpoints), so each endpoint under the margin gets one delay cell in front of
# it, sized to its shortfall at FF, and the round repeats on the routed result.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set margin $::env(ROUTED_HOLD_SLACK_MARGIN)
# Each delay cell with about the least delay that it gives at FF and the most that it
# costs at SS, with its load and the late derate, as measured in the first routed runs.
# An endpoint keeps the 40 ps of setup slack that sign-off must show at SS.
set delay_cells {
  HB1xp67_ASAP7_75t_R {14.0 42.0}
  HB2xp67_ASAP7_75t_R {21.0 64.0}
  HB3xp67_ASAP7_75t_R {28.0 86.0}
  HB4xp67_ASAP7_75t_R {38.0 115.0}
}
unset_dont_use [get_lib_cells [lmap cell [dict keys $delay_cells] { string cat */ $cell }]]

proc hold_eco_extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $::env(RESULTS_DIR)/5_2_hold_eco.spef
  write_spef $spef
  foreach corner {slow fast} { read_spef -corner $corner $spef }
}

set added 0
for {set round 1} {$round <= 3} {incr round} {
  hold_eco_extract
  set paths [find_timing_paths -path_delay min -corner fast -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin]
  puts [format "hold_eco: round %d, hold %.1f ps at FF, setup %.1f ps at SS, %d endpoints under %.1f ps" $round \
    [expr {[worst_slack -min -corner fast] / $ps}] [expr {[worst_slack -max -corner slow] / $ps}] [llength $paths] $margin]
  if {![llength $paths]} break

  # Only the new cells may move.
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  global_route -start_incremental
  set touched {}
  foreach path $paths {
    set pin [get_property $path endpoint]
    set shortfall [expr {$margin - [get_property $path slack] / $ps}]
    set cell ""
    dict for {candidate delays} $delay_cells {
      lassign $delays gain cost
      set cell $candidate
      if {$gain >= $shortfall + 1.0} break
    }
    set setup [expr {[get_property $pin slack_max] / $ps}]
    if {[get_property $pin is_port] || $setup < 40.0 + $cost} {
      puts [format "hold_eco: %s left, %.1f ps of setup slack for a %s" [get_full_name $pin] $setup $cell]
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [$inst getLocation] x y
    set name hold_routed_$added
    set buffer [insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell [get_lib_cells */$cell] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name $name]
    incr added
    foreach iterm [[$block findInst [get_full_name $buffer]] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  detailed_placement
  foreach inst $fixed { $inst setPlacementStatus PLACED }
  check_placement -verbose
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_hold_eco_drc.rpt -verbose 1
  if {![design_is_routed]} {
    error "hold_eco: the design has unrouted nets"
  }
}
puts "hold_eco: $added delay cells added"
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
