# Hold repair of the speed grade in shift mode, on the routed layout
#
# The flow times one set of constraints, with the functional clocks and scan_en and
# test_mode left free (constraints/quire_sb.sdc), and its repairs work on that alone.
# Sign-off also times shift mode, on the test clock, where every port's earliest
# arrival is the test clock's edge at the pin, and where it keeps the data inputs'
# hold checks of the scan flip-flops. On the grade's layout of run 57 that left
# shift-mode hold at FF under the grade's target at an AXI4-Lite input register,
# and left one hold buffer on test_mode, a constant in both signed-off modes.
#
# MODE_HOLD_STEP names the step, each a session of its own, since one session holds
# one set of constraints:
#   find    shift mode at FF, extracted: each endpoint under the target and margin
#           goes to mode_hold_endpoints.tsv with its slack
#   repair  the flow's constraints, extracted: hold buffers on the test_mode input
#           are taken out, and each endpoint found gets one delay cell in front of
#           it, sized to its shortfall, where setup at SS keeps its 40 ps; the
#           touched nets are routed again
#   check   shift mode at FF on the result, extracted: fails below the target and
#           the difference from sign-off's timing

source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(MODE_HOLD_STEP)
if {$step ni {find repair check}} { error "mode_hold_eco: unknown step $step" }

# The grade's target for hold at FF in every mode. This session read 1.2 to 1.3 ps
# more than sign-off at the worst shift-mode endpoint, on run 57's layout and on the
# result of this repair (run 59), so the check asks for 1.5 ps past the target, and
# repair aims at 2 ps past it.
set target 11.4
set gap 1.5
set margin 2.0
set endpoint_file $::env(RESULTS_DIR)/mode_hold_endpoints.tsv

# Extraction, then the constraints read again and the parasitics after them, since
# a load that the constraints set after the parasitics is timed wrongly until they
# are read again.
proc mode_hold_extract {name sdc} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner {slow fast} { read_spef -corner $corner $spef }
  read_sdc $sdc
  foreach corner {slow fast} { read_spef -corner $corner $spef }
}

# Shift mode as sign-off reads it: the committed constraints with MODE shift, the
# grade from the environment, and the tree built. The port budgets count from the
# register whose clock arrival lies nearest the mean, so the constraints are read
# again once the extracted parasitics are in; read with the estimates alone, they
# took another register and put the worst shift-mode endpoint 3 ps above sign-off's
# figure. The constraints hold scan_en at 1, and a standalone timer then passes no
# rising edge through the clock gates, whose test enables that value reaches. The
# value is moved to the flip-flops' scan enables, so that the gates pass the clock;
# the data inputs' checks stay, as sign-off keeps them.
proc mode_hold_load_shift {odb step} {
  set wrapper $::env(RESULTS_DIR)/mode_hold_shift.sdc
  set file [open $wrapper w]
  puts $file "set ::MODE shift"
  puts $file "set ::clock_tree_built 1"
  puts $file "source [file normalize $::env(TIMING_SDC)]"
  close $file
  load_design $odb [file tail $wrapper]
  mode_hold_extract mode_hold_$step $wrapper
  unset_case_analysis [get_ports scan_en]
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm SE]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    # The spare registers' scan enables are tied and keep their constant.
    set tied 0
    foreach other [[$iterm getNet] getITerms] {
      if {[$other getIoType] eq "OUTPUT" && [regexp {^TIE} [[[$other getInst] getMaster] getName]]} { set tied 1 }
    }
    if {$tied || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    lappend pins [get_pins [$inst getName]/SE]
  }
  if {![llength $pins]} { error "mode_hold_eco: no flip-flop scan enable found" }
  set_case_analysis 1 $pins
  puts [format "mode_hold_eco: shift mode, scan enable held at 1 on %d flip-flops" [llength $pins]]
}

if {$step eq "find" || $step eq "check"} {
  mode_hold_load_shift [expr {$step eq "find" ? "5_2_route_flow.odb" : "5_2_route.odb"}] $step
  set ps [sta::time_sta_ui 1e-12]
  set worst [find_timing_paths -path_delay min -corner fast -group_path_count 1 -endpoint_path_count 1]
  if {![llength $worst]} { error "mode_hold_eco: no hold path in shift mode at FF" }
  set worst [lindex $worst 0]
  set worst_slack [expr {[get_property $worst slack] / $ps}]
  puts [format "mode_hold_eco: %s, worst hold in shift mode at FF %.2f ps, %s to %s" $step $worst_slack \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  if {$step eq "find"} {
    set paths [find_timing_paths -path_delay min -corner fast -group_path_count 10000 -endpoint_path_count 1 \
      -slack_max [expr {$target + $margin}]]
    set file [open $endpoint_file w]
    puts $file "endpoint\thold_ps\tstart"
    foreach path $paths {
      puts $file [format "%s\t%.2f\t%s" [get_full_name [get_property $path endpoint]] \
        [expr {[get_property $path slack] / $ps}] [get_full_name [get_property $path startpoint]]]
    }
    close $file
    puts [format "mode_hold_eco: find, %d endpoints under %.1f ps" [llength $paths] [expr {$target + $margin}]]
  } elseif {$worst_slack < $target + $gap} {
    error [format "mode_hold_eco: check, hold in shift mode at FF %.2f ps is under the target of %.1f ps and %.1f ps" \
      $worst_slack $target $gap]
  } else {
    puts [format "mode_hold_eco: check, hold in shift mode at FF meets the target of %.1f ps and %.1f ps" $target $gap]
  }
  exit
}

# Repair, against the flow's constraints as the routed hold repair reads them
load_design 5_2_route_flow.odb 5_1_grt.sdc
set block [ord::get_db_block]
set ::clock_tree_built 1
mode_hold_extract mode_hold_repair $::env(TIMING_SDC)
set ps [sta::time_sta_ui 1e-12]

# Delay cells, as in the routed hold repair (flow/hold_eco.tcl): the least delay that
# each gives at FF and the most that it costs at SS.
set delay_cells {
  HB1xp67_ASAP7_75t_R {14.0 42.0}
  HB2xp67_ASAP7_75t_R {21.0 64.0}
  HB3xp67_ASAP7_75t_R {28.0 86.0}
  HB4xp67_ASAP7_75t_R {38.0 115.0}
}
unset_dont_use [get_lib_cells [lmap cell [dict keys $delay_cells] { string cat */ $cell }]]

global_route -start_incremental
set touched {}
proc mode_hold_touch {net} {
  upvar touched touched
  if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
}

# Hold buffers on test_mode: the input's net is followed through buffers, and each
# hold buffer found on the way is taken out. test_mode is a constant in both modes
# that sign-off times, so no signed-off hold path passes them.
set port [$block findBTerm test_mode]
if {$port eq "NULL"} { error "mode_hold_eco: no test_mode port" }
set removed {}
set nets [list [$port getNet]]
set seen {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    if {[regexp {^hold(_routed_)?[0-9]+$} [$inst getName]]} { lappend removed [$inst getName] }
    foreach out [$inst getITerms] {
      if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
    }
  }
}
set removed [lsort -unique $removed]
set before {}
foreach name $removed {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend before [[$iterm getNet] getName] }
  }
}
if {[llength $removed]} {
  # remove_buffers with no instance strips every buffer of the design, so it is
  # called only with the names found.
  remove_buffers [get_cells $removed]
  foreach name $removed {
    if {[$block findInst $name] ne "NULL"} { error "mode_hold_eco: $name was not removed" }
  }
}
foreach name $before { mode_hold_touch [$block findNet $name] }
puts [format "mode_hold_eco: repair, %d hold buffers on test_mode removed: %s" [llength $removed] [join $removed " "]]

# Delay cells at the shift-mode endpoints
set file [open $endpoint_file]
gets $file
set endpoints {}
while {[gets $file line] >= 0} {
  lassign [split $line \t] name slack start
  lappend endpoints $name $slack
}
close $file

set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
set added 0
foreach {name slack} $endpoints {
  set pin [get_pins $name]
  if {[get_property $pin is_port]} {
    puts "mode_hold_eco: $name left, an output port"
    continue
  }
  set shortfall [expr {$target + $margin - $slack}]
  set cell ""
  dict for {candidate delays} $delay_cells {
    lassign $delays gain cost
    set cell $candidate
    if {$gain >= $shortfall + 1.0} break
  }
  set setup [expr {[get_property $pin slack_max] / $ps}]
  if {$setup < 40.0 + $cost} {
    puts [format "mode_hold_eco: %s left, %.1f ps of setup slack for a %s" $name $setup $cell]
    continue
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  lassign [$inst getLocation] x y
  set buffer_name hold_shift_$added
  set buffer [insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell [get_lib_cells */$cell] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $buffer_name -net_name $buffer_name]
  puts [format "mode_hold_eco: %s gets a %s, hold %.2f ps in shift mode at FF, setup %.1f ps at SS" $name $cell $slack $setup]
  incr added
  foreach iterm [[$block findInst [get_full_name $buffer]] getITerms] { mode_hold_touch [$iterm getNet] }
}
detailed_placement
foreach inst $fixed { $inst setPlacementStatus PLACED }
check_placement -verbose
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_mode_hold_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "mode_hold_eco: the design has unrouted nets"
}
puts "mode_hold_eco: repair, $added delay cells added, [dict size $touched] nets routed again"
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
