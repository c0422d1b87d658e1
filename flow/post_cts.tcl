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

# Input ports left unbuffered
# Timing-driven placement repairs the design between its passes and can take out a
# port buffer that the placer put in, which leaves a port driving logic directly (in
# the grade of run 47, lk_valid and st_mask[75]). Each such input gets its buffer
# back by its pin, as the placer's own port buffers, before repair and legalization,
# and is held, since setup repair took the first one out again on lk_valid. A port
# that drives a buffer or an inverter, which repair may also put there, is kept.
set port_buffer_master [[ord::get_db] findMaster BUFx3_ASAP7_75t_SL]
set block [ord::get_db_block]
set restored {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set loads [$net getITerms]
  if {![llength $loads]} continue
  set direct 0
  foreach iterm $loads {
    if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} { set direct 1 }
  }
  if {!$direct} continue

  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_buffer_master port_buffer_$name]
  set buffered [odb::dbNet_create $block port_buffer_${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  lappend restored [$bterm getName]
}
puts "ports: [llength $restored] input buffers put back ([join $restored {, }])"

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
