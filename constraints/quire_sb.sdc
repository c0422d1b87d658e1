# Quire-SB constraints, in ps and fF

# Sign-off names the mode (func or shift) through MODE. The layout flow names none: it
# gets the functional clocks with scan_en and test_mode left free, so that the shift
# paths between scan flip-flops are timed for hold and repaired with the rest.
if {[info exists ::MODE]} {
  set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "quire_sb.sdc: unknown MODE $mode"
}

# Clock period and port budgets of each speed grade, in ps: the one place where they
# are set. QSB_GRADE (a Tcl variable from sign-off's mode, or the environment in the
# flow) names the grade in MHz. Each budget keeps its share of the core cycle: those of
# 1,150 MHz are 937.5 MHz's scaled by 937.5 / 1150 and rounded to the picosecond.
#   core_period: core_clk; axi_clk is core_clk divided by two
#   west: st_, lk_, fw_, axi_clk_en and the scan ports in functional mode
#   east: dr_ (drain and credit); ack: ack_; axi: s_axi_, against axi_clk
if {[info exists ::QSB_GRADE]} {
  set grade $::QSB_GRADE
} elseif {[info exists ::env(QSB_GRADE)] && $::env(QSB_GRADE) ne ""} {
  set grade $::env(QSB_GRADE)
} else {
  set grade 937.5
}
switch -exact -- $grade {
  937.5 {
    set core_period 1066.667
    set budget [dict create west 430 east 530 ack 480 axi 1070]
  }
  1150 {
    set core_period 869.565
    set budget [dict create west 351 east 432 ack 391 axi 872]
  }
  default {
    error "quire_sb.sdc: unknown QSB_GRADE $grade"
  }
}
set test_period 10000.0

# Port groups
set west_inputs [get_ports -filter "direction == input" {st_* lk_*}]
set west_outputs [get_ports -filter "direction == output" {st_* fw_*}]
set east_inputs [get_ports -filter "direction == input" {dr_* ack_*}]
set east_outputs [get_ports -filter "direction == output" dr_*]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set reset_inputs [get_ports {rst_n axi_rst_n}]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set scan_controls [get_ports {scan_en test_mode}]

# Clocks
if {$mode eq "shift"} {
  create_clock -name test_clk -period $test_period [get_ports clk]
} else {
  create_clock -name core_clk -period $core_period [get_ports clk]

  # The AXI4-Lite clock is the core clock through the gate that axi_clk_en opens in
  # every other cycle: it rises with every other rising edge of core_clk.
  set axi_gate [get_cells -filter "ref_name =~ ICG*" *u_axi_clock_gate*u_icg]
  create_generated_clock -name axi_clk -source [get_ports clk] -master_clock core_clk \
    -edges {1 2 5} [get_pins -of_objects $axi_gate -filter "direction == output"]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The bank macro has only a typical view, so it gets twice the derate of the cells,
# on its setup checks as well as its arcs. Its hold checks keep the view's 50 ps at
# every corner, since an early derate would lower them.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]

# Mode settings
if {$mode eq "func"} {
  # Functional mode holds scan shift and the test-mode reset bypass off.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "shift"} {
  # Shift mode holds every flip-flop on its scan input and every clock gate open.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 $west_outputs
set_load 8 $east_outputs
set_load 8 $axi_outputs
set_load 8 $scan_outputs

source /opt/signoff/sdc.tcl

if {$mode ne "shift"} {
  set core [at_mean_arrival core_clk]
  set axi [at_mean_arrival axi_clk]

  # Load-store unit, west
  set_input_delay {*}$core -max [dict get $budget west] $west_inputs
  set_input_delay {*}$core -min 0 $west_inputs
  set_output_delay {*}$core -max [dict get $budget west] $west_outputs
  set_output_delay {*}$core -min 0 $west_outputs

  # AXI clock phase, west corner
  set_input_delay {*}$core -max [dict get $budget west] [get_ports axi_clk_en]
  set_input_delay {*}$core -min 0 [get_ports axi_clk_en]

  # Drain and scope acknowledgments, east
  set_input_delay {*}$core -max [dict get $budget east] [get_ports dr_credit]
  set_input_delay {*}$core -min 0 [get_ports dr_credit]
  set_input_delay {*}$core -max [dict get $budget ack] [get_ports ack_*]
  set_input_delay {*}$core -min 0 [get_ports ack_*]
  set_output_delay {*}$core -max [dict get $budget east] $east_outputs
  set_output_delay {*}$core -min 0 $east_outputs

  # AXI4-Lite, south
  set_input_delay {*}$axi -max [dict get $budget axi] $axi_inputs
  set_input_delay {*}$axi -min 0 $axi_inputs
  set_output_delay {*}$axi -max [dict get $budget axi] $axi_outputs
  set_output_delay {*}$axi -min 0 $axi_outputs

  # Scan ports, south. In functional mode scan_in reaches only the scan inputs and
  # scan_out shows a chain's last flip-flop; both get the load-store unit's budget.
  set_input_delay {*}$core -max [dict get $budget west] $scan_inputs
  set_input_delay {*}$core -min 0 $scan_inputs
  set_output_delay {*}$core -max [dict get $budget west] $scan_outputs
  set_output_delay {*}$core -min 0 $scan_outputs
}

# Without case analysis the scan enable and the test mode are live inputs. They then
# get the same budget, so that the scan enable is buffered for at-speed capture.
if {$mode eq "flow"} {
  set_input_delay {*}$core -max [dict get $budget west] $scan_controls
  set_input_delay {*}$core -min 0 $scan_controls

  # The ready and valid outputs are gated by their domain's internal reset, which
  # test_mode holds off, so test_mode reaches them through the reset logic. It is a
  # constant in both signed-off modes, so that path is never timed there, and the
  # flow must not try to meet the output budgets through it.
  set_false_path -from [get_ports test_mode] -to [get_ports {st_ready s_axi_awready s_axi_wready s_axi_arready s_axi_bvalid s_axi_rvalid}]
}

# Falling-edge scan flip-flops
# The first stage of the readies' reset synchronizer is an SDFL at the head of a
# chain, so scan_in and scan_en reach it half a cycle after the budgets' edge. In
# functional mode scan_en is held at 0, and the cell's next state is then its data
# input alone (QN = !D), so no scan_in transition is ever captured there. The flow
# also times scan_en, which is a constant in both signed-off modes; shift mode runs
# on the test clock and keeps every check.
if {$mode ne "shift"} {
  set falling_scan_in {}
  set falling_scan_enable {}
  foreach cell [get_cells -quiet -filter "ref_name =~ SDFL*" *] {
    lappend falling_scan_in [get_full_name $cell]/SI
    lappend falling_scan_enable [get_full_name $cell]/SE
  }
  if {[llength $falling_scan_in] && $mode eq "func"} {
    set_false_path -from [get_ports scan_in*] -to [get_pins $falling_scan_in]
  }
  if {[llength $falling_scan_in] && $mode eq "flow"} {
    set_false_path -setup -from [get_ports {scan_in* scan_en}] -to [get_pins [concat $falling_scan_in $falling_scan_enable]]
  }
}

# In shift mode the tester drives and samples every port on the test clock, with
# 40% of its period outside the block.
if {$mode eq "shift"} {
  set test [at_mean_arrival test_clk]
  set shift_inputs [concat $west_inputs $east_inputs $axi_inputs $scan_inputs [get_ports axi_clk_en]]
  set shift_outputs [concat $west_outputs $east_outputs $axi_outputs $scan_outputs]
  set_input_delay {*}$test -max 4000 $shift_inputs
  set_input_delay {*}$test -min 0 $shift_inputs
  set_output_delay {*}$test -max 4000 $shift_outputs
  set_output_delay {*}$test -min 0 $shift_outputs
}

# Resets
# rst_n and axi_rst_n come from the parent's reset controller, unrelated to this
# block's clock edges, and enter only the first stage of their two-flop synchronizers.
# Bound them to one core period so that both synchronizers see a release within one
# cycle of each other, and drop the hold check that has no meaning for them.
set_max_delay -ignore_clock_latency $core_period -from $reset_inputs
set_false_path -hold -from $reset_inputs

# The AXI4-Lite readies' synchronizer samples rst_n half a core cycle after the
# core's and must see every fall that the core's sees, so the pin must reach both
# first stages within a quarter of the core period.
set_max_delay -ignore_clock_latency [expr {$core_period / 4}] -from [get_ports rst_n]
