# Hold repair at FF in both signed-off modes, on the routed layout
#
# The flow times one set of constraints, with the functional clocks and scan_en and
# test_mode left free (constraints/quire_sb.sdc), and its repairs work on that alone.
# Sign-off times functional mode and shift mode at FF one corner a session, in
# OpenROAD, on its own extraction, with the port budgets counted from the register
# whose clock arrival lies nearest the mean of the extracted tree, and in shift mode
# on the test clock, where every port's earliest arrival is the test clock's edge at
# the pin and the data inputs' hold checks of the scan flip-flops stay. Input ports
# whose registers a clock gate feeds then come out several picoseconds under what
# the flow's repair reads, and test_mode, a constant in both signed-off modes, may
# still carry a hold buffer that the flow put there.
#
# MODE_HOLD_STEP names the step, each a session of its own, since one session holds
# one set of constraints:
#   export  the place-and-route tool: MODE_HOLD_ODB written as mode_hold.def
#   find    OpenROAD, MODE_HOLD_MODE (func or shift) at FF on mode_hold.def: each
#           endpoint under the target and margin goes to mode_hold_endpoints.MODE.tsv
#   repair  the place-and-route tool, the flow's constraints on 5_2_route_flow.odb:
#           hold buffers on the test_mode input are taken out, and each endpoint
#           found in either mode gets one delay cell in front of it, sized to its
#           shortfall, where setup at SS keeps its 40 ps; the touched nets are
#           routed again
#   check   as find, on the result: fails below the target and the gap

set step $::env(MODE_HOLD_STEP)
if {$step ni {export find repair check}} { error "mode_hold_eco: unknown step $step" }

# The target for hold at FF in every mode. Repair aims at 2 ps past it, and the check
# asks for the gap past it that covers the rounding of sign-off's report.
set target 11.4
set gap 0.2
set margin 2.0
proc mode_hold_endpoint_file {mode} {
  return $::env(RESULTS_DIR)/mode_hold_endpoints.$mode.tsv
}

# Extraction, then the constraints read again and the parasitics after them, since
# a load that the constraints set after the parasitics is timed wrongly until they
# are read again.
proc mode_hold_extract {name sdc corners} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner $corners { read_spef -corner $corner $spef }
  read_sdc $sdc
  foreach corner $corners { read_spef -corner $corner $spef }
}

# Export
# extract_parasitics drops the router's patches from the database, so the layout
# goes to OpenROAD as DEF, before any extraction.
if {$step eq "export"} {
  read_db $::env(RESULTS_DIR)/$::env(MODE_HOLD_ODB)
  write_def $::env(RESULTS_DIR)/mode_hold.def
  puts "mode_hold_eco: export, $::env(MODE_HOLD_ODB) written as mode_hold.def"
  exit
}

# Find and check
# A signed-off mode as sign-off reads it, in OpenROAD: the layout from DEF, the fast
# corner alone, the platform's via resistances, the committed constraints with MODE,
# the grade from the environment, and the tree built. The place-and-route tool's
# extraction gave the final drop's st_mask[126] input net 6.9 fF where OpenROAD's and
# sign-off's give 5.3 fF, which read that endpoint 6.6 ps above sign-off. With both
# corners loaded, the port budgets' reference register is the one nearest the mean
# at both. The clock gate's clock arcs hold the condition that the enable or the test
# enable is high, and in shift mode, with the test enable held at 1, the timer would
# otherwise leave every register behind a gate unclocked and out of the mean that
# the port budgets count from. The gate's views are read from a copy without it.
if {$step eq "find" || $step eq "check"} {
  set mode $::env(MODE_HOLD_MODE)
  if {$mode ni {func shift}} { error "mode_hold_eco: unknown mode $mode" }
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
  define_corners fast
  set copies $::env(RESULTS_DIR)/mode_hold_libs
  file mkdir $copies
  foreach lib $::env(FAST_LIB_FILES) {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set file [open $lib]
      set text [read $file]
      close $file
      set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
      if {$count == 0} { error "mode_hold_eco: no clock gate condition in $lib" }
      set lib $copies/[file tail $lib]
      set file [open $lib w]
      puts -nonewline $file $text
      close $file
    }
    read_liberty -corner fast $lib
  }
  read_def $::env(RESULTS_DIR)/mode_hold.def
  source $::env(PLATFORM_DIR)/setRC.tcl

  set wrapper $::env(RESULTS_DIR)/mode_hold_$mode.sdc
  set file [open $wrapper w]
  puts $file "set ::MODE $mode"
  puts $file "set ::clock_tree_built 1"
  puts $file "source [file normalize $::env(TIMING_SDC)]"
  close $file
  mode_hold_extract mode_hold_${step}_$mode $wrapper fast

  set ps [sta::time_sta_ui 1e-12]
  # The worst path of each path group; a later search frees the path ends, so their
  # properties are read first.
  set groups [find_timing_paths -path_delay min -corner fast -group_path_count 1 -endpoint_path_count 1]
  if {![llength $groups]} { error "mode_hold_eco: no hold path in $mode mode at FF" }
  set worst_slack ""
  foreach path $groups {
    set slack [expr {[get_property $path slack] / $ps}]
    if {$worst_slack eq "" || $slack < $worst_slack} {
      set worst_slack $slack
      set worst_start [get_full_name [get_property $path startpoint]]
      set worst_end [get_full_name [get_property $path endpoint]]
    }
  }
  report_checks -path_delay min -corner fast -fields {slew cap} -digits 4 -to $worst_end
  puts [format "mode_hold_eco: %s, worst hold in %s mode at FF %.2f ps, %s to %s" $step $mode $worst_slack \
    $worst_start $worst_end]
  if {$step eq "find"} {
    set paths [find_timing_paths -path_delay min -corner fast -group_path_count 10000 -endpoint_path_count 1 \
      -slack_max [expr {$target + $margin}]]
    set file [open [mode_hold_endpoint_file $mode] w]
    puts $file "endpoint\thold_ps\tstart"
    foreach path $paths {
      puts $file [format "%s\t%.2f\t%s" [get_full_name [get_property $path endpoint]] \
        [expr {[get_property $path slack] / $ps}] [get_full_name [get_property $path startpoint]]]
    }
    close $file
    puts [format "mode_hold_eco: find, %d endpoints under %.1f ps in %s mode" [llength $paths] [expr {$target + $margin}] $mode]
  } elseif {$worst_slack < $target + $gap} {
    error [format "mode_hold_eco: check, hold in %s mode at FF %.2f ps is under the target of %.1f ps and %.1f ps" \
      $mode $worst_slack $target $gap]
  } else {
    puts [format "mode_hold_eco: check, hold in %s mode at FF meets the target of %.1f ps and %.1f ps" $mode $target $gap]
  }
  exit
}

# Repair, against the flow's constraints as the routed hold repair reads them
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_flow.odb 5_1_grt.sdc
set block [ord::get_db_block]
set ::clock_tree_built 1
mode_hold_extract mode_hold_repair $::env(TIMING_SDC) $::env(CORNERS)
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

# Delay cells at the endpoints found, each sized to its lower slack of the two modes
set endpoints {}
foreach mode {func shift} {
  set file [open [mode_hold_endpoint_file $mode]]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line \t] name slack start
    if {![dict exists $endpoints $name] || $slack < [dict get $endpoints $name]} { dict set endpoints $name $slack }
  }
  close $file
}

set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
set added 0
dict for {name slack} $endpoints {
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
  # A bank's input pin is a heavy load that a delay cell would drive slowly. Its cell
  # goes in front of the pin's driver instead, on the driver's input that the worst
  # hold path takes, whose setup slack is that of its own paths.
  set load $pin
  if {[[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
    set worst_path [lindex [find_timing_paths -path_delay min -corner fast -to $pin] 0]
    set load [lindex [[$worst_path path] pins] 2]
    if {$load eq "" || [get_property $load is_port] || [get_property $load direction] ne "input"} {
      puts "mode_hold_eco: $name left, no gate drives it"
      continue
    }
    set driver [[$block findInst [get_full_name [get_cells -of_objects $load]]] getMaster]
    if {[regexp {^(SDF|DFF|ICG)} [$driver getName]] || [$driver isBlock]} {
      puts "mode_hold_eco: $name left, no gate drives it"
      continue
    }
  }

  set setup [expr {[get_property $load slack_max] / $ps}]
  if {$setup < 40.0 + $cost} {
    puts [format "mode_hold_eco: %s left, %.1f ps of setup slack for a %s" $name $setup $cell]
    continue
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $load]]]
  lassign [$inst getLocation] x y
  set buffer_name hold_mode_$added
  set buffer [insert_buffer -net [get_nets -of_objects $load] -load_pins $load -buffer_cell [get_lib_cells */$cell] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $buffer_name -net_name $buffer_name]
  set at [expr {$load eq $pin ? "" : " before [get_full_name $load]"}]
  puts [format "mode_hold_eco: %s gets a %s%s, hold %.2f ps at FF, setup %.1f ps at SS" $name $cell $at $slack $setup]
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
