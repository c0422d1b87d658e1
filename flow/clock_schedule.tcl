# Clock schedule

# The flow sources hooks inside a procedure. Run this file at global level, so that its
# procedures see its variables.
if {[info level] > 0} {
  uplevel #0 [list source [info script]]
  return
}

# Banks ahead of the tree: after the tree, the banks' clock gates are taken off their
# leaves and given a branch of their own, hung where their clock pins see the edge the
# plan's advance (ps at SS) ahead of where the tree put them. A gate whose bank paths
# in lack the advance and the guard at the tree stays where it is.
set schedule_groups {
  banks {advance 35 guard 20}
}

proc schedule_is_clock_cell {master} {
  return [regexp {^(BUF|INV|ICG)} $master]
}

proc schedule_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

proc schedule_clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} { return [$inst findITerm CLK] }
  if {[string match fakeregfile* $master]} { return [$inst findITerm wclk] }
  if {[regexp {^(SDF|DFF)} $master]} { return [$inst findITerm CLK] }
  return [$inst findITerm A]
}

# Clock network
# Each clock net below the trunk maps to its driver's input net, through buffers only,
# so that nothing is ever moved above a clock gate.
set block [ord::get_db_block]
set trunk_nets {}
set clock_parent {}
set clock_loads {}
set port_net [[$block findBTerm clk] getNet]
set todo [list $port_net]
while {[llength $todo]} {
  set net [lindex $todo 0]
  set todo [lrange $todo 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    dict lappend clock_loads [$net getName] $inst
    if {![schedule_is_clock_cell $master]} continue
    if {[[$iterm getMTerm] getName] ni {A CLK}} continue
    set out [[schedule_output $inst] getNet]
    if {$out eq "NULL"} continue
    if {[string match clock_trunk_* [$inst getName]]} { lappend trunk_nets [$out getName] }
    if {![string match ICG* $master] && $net ne $port_net} { dict set clock_parent [$out getName] $net }
    lappend todo $out
  }
}

# Sinks below an instance of the clock network
set schedule_below {}
proc schedule_sinks {inst} {
  global schedule_below clock_loads
  set name [$inst getName]
  if {[dict exists $schedule_below $name]} { return [dict get $schedule_below $name] }
  set master [[$inst getMaster] getName]
  if {![schedule_is_clock_cell $master]} {
    dict set schedule_below $name [list $inst]
    return [list $inst]
  }
  set sinks {}
  set out [[schedule_output $inst] getNet]
  if {$out ne "NULL" && [dict exists $clock_loads [$out getName]]} {
    foreach load [dict get $clock_loads [$out getName]] { lappend sinks {*}[schedule_sinks $load] }
  }
  dict set schedule_below $name $sinks
  return $sinks
}

# Group members
set members {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} { dict set members [$inst getName] banks }
}

# Entry points: the highest instance on the network whose sinks all belong to one group
proc schedule_group_of {inst} {
  global members
  set group ""
  foreach sink [schedule_sinks $inst] {
    set name [$sink getName]
    set this [expr {[dict exists $members $name] ? [dict get $members $name] : "-"}]
    if {$group eq ""} { set group $this } elseif {$group ne $this} { return "-" }
  }
  return $group
}
set entries {}
dict for {net loads} $clock_loads {
  if {$net in $trunk_nets} continue
  foreach inst $loads {
    set group [schedule_group_of $inst]
    if {$group eq "-" || $group eq ""} continue
    set parent_group "-"
    foreach iterm [[$block findNet $net] getITerms] {
      if {[$iterm isOutputSignal]} { set parent_group [schedule_group_of [$iterm getInst]] }
    }
    if {$parent_group eq $group} continue
    dict lappend entries $group $inst
  }
}

# Timing before the moves, with the tree as built
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set ps [sta::time_sta_ui 1e-12]
proc schedule_setup_room {inst} {
  set worst 1e9
  set cells [schedule_sinks $inst]
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend cells $inst }
  foreach sink $cells {
    foreach iterm [$sink getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getMTerm] getName] in {CLK wclk rclk} || [$iterm isSpecial]} continue
      set slack [get_property [sta::find_pin [$sink getName]/[[$iterm getMTerm] getName]] slack_max]
      if {[string is double -strict $slack] && abs($slack) < 1e6} {
        set worst [expr {min($worst, $slack / $::ps)}]
      }
    }
  }
  return $worst
}

# Branches
# Each group gets a branch of its own: a buffer for each 30 um tile that holds its
# entries, and one root buffer at their centroid, hung on the tree or trunk net that
# brings the group's sinks within 10 ps of the planned offset from the registers' mean
# arrival without making that net's other loads more than 5 ps later (10 ps on the
# trunk). A group with an entry that lacks the setup slack stays whole on the tree.
# Moved up the tree one by one instead, 140 clock gates made the nets that took them
# up to 50 ps slower, and 28 bank gates ended later than they started.
proc schedule_pins_arrival {pins} {
  set values [lmap pin $pins { expr {[get_property $pin arrival_max_rise] / $::ps} }]
  return [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
proc schedule_sink_pins {list} {
  set pins {}
  foreach inst $list {
    set input [schedule_clock_input $inst]
    lappend pins [sta::find_pin [$inst getName]/[[$input getMTerm] getName]]
  }
  return $pins
}
proc schedule_new_buffer {cell name x y} {
  global block
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  # A net that shares its buffer's name leaves the parasitics file ambiguous.
  if {[$block findNet clknet_$name] ne "NULL" || [$block findInst clknet_$name] ne "NULL"} {
    error "clock_schedule: clknet_$name is taken"
  }
  set out [odb::dbNet_create $block clknet_$name]
  $out setSigType CLOCK
  [$buffer findITerm Y] connect $out
  return $buffer
}
proc schedule_centroid {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}
proc schedule_ancestors {net_name} {
  global clock_parent
  set chain [list $net_name]
  while {[dict exists $clock_parent $net_name]} {
    set net_name [[dict get $clock_parent $net_name] getName]
    lappend chain $net_name
  }
  return $chain
}

# Arrival of every load of the network as built, against which each tap is held
set first_arrival {}
dict for {net_name loads} $clock_loads {
  foreach inst $loads {
    set pin [lindex [schedule_sink_pins [list $inst]] 0]
    dict set first_arrival [$inst getName] [expr {[get_property $pin arrival_max_rise] / $::ps}]
  }
}

# Register clock pins, against whose mean arrival the offsets are judged
set register_pins {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} { lappend register_pins [sta::find_pin [$inst getName]/CLK] }
}

set schedule_tile 30.0
set kept {}
set results {}
set added 0
set removed 0
dict for {group settings} $schedule_groups {
  set advance [dict get $settings advance]
  set guard [dict get $settings guard]
  set list {}
  foreach inst [expr {[dict exists $entries $group] ? [dict get $entries $group] : {}}] {
    set room [schedule_setup_room $inst]
    if {$room < $advance + $guard} {
      dict lappend kept $group [$inst getName]
      puts [format "clock_schedule: %s %s kept, %.1f ps of setup slack" $group [$inst getName] $room]
    } else {
      lappend list $inst
    }
  }
  if {[dict exists $kept $group]} {
    dict set results $group [format "%d of %d entries lack the setup slack, the group stays on the tree as built" \
      [llength [dict get $kept $group]] [expr {[llength [dict get $kept $group]] + [llength $list]}]]
    continue
  }

  # Buffers among the entries give way to their loads, so that every sink of the group
  # sits the same number of stages below its tile buffer.
  set flat {}
  while {[llength $list]} {
    set inst [lindex $list 0]
    set list [lrange $list 1 end]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend list {*}[dict get $clock_loads [[[schedule_output $inst] getNet] getName]]
    } else {
      lappend flat $inst
    }
  }
  set list $flat
  set sinks {}
  foreach inst $list { lappend sinks {*}[schedule_sinks $inst] }
  set pins [schedule_sink_pins $sinks]
  set before [schedule_pins_arrival $pins]
  set before_offset [expr {[lindex $before 0] - [lindex [schedule_pins_arrival $register_pins] 0]}]
  set homes [lmap inst $list { [[schedule_clock_input $inst] getNet] getName }]

  # Tile buffers and the root
  set tiles {}
  foreach inst $list {
    lassign [$inst getLocation] x y
    dict lappend tiles [list [expr {int([ord::dbu_to_microns $x] / $schedule_tile)}] [expr {int([ord::dbu_to_microns $y] / $schedule_tile)}]] $inst
  }
  lassign [schedule_centroid $list] root_x root_y
  set root [schedule_new_buffer BUFx16f_ASAP7_75t_L clock_schedule_${group} $root_x $root_y]
  set root_net [[$root findITerm Y] getNet]
  set made [list $root]
  set index 0
  dict for {tile members_here} $tiles {
    set count [llength $members_here]
    set cell [expr {$count > 16 ? "BUFx12f_ASAP7_75t_L" : $count > 6 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
    lassign [schedule_centroid $members_here] x y
    set buffer [schedule_new_buffer $cell clock_schedule_${group}_$index $x $y]
    [$buffer findITerm A] connect $root_net
    foreach inst $members_here {
      set input [schedule_clock_input $inst]
      $input disconnect
      $input connect [[$buffer findITerm Y] getNet]
    }
    lappend made $buffer
    incr index
  }

  # Tap: each net above the entry nearest the root is tried and timed.
  set nearest [lindex $homes 0]
  set nearest_distance 1e12
  foreach inst $list home $homes {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
    if {$distance < $nearest_distance} {
      set nearest $home
      set nearest_distance $distance
    }
  }
  set best ""
  set best_error 1e9
  foreach candidate [schedule_ancestors $nearest] {
    [$root findITerm A] connect [$block findNet $candidate]
    estimate_parasitics -placement
    set offset [expr {[lindex [schedule_pins_arrival $pins] 0] - [lindex [schedule_pins_arrival $register_pins] 0]}]
    set slower 0.0
    foreach inst [dict get $clock_loads $candidate] {
      if {[lsearch -exact $list $inst] >= 0} continue
      set pin [lindex [schedule_sink_pins [list $inst]] 0]
      set slower [expr {max($slower, [get_property $pin arrival_max_rise] / $::ps - [dict get $first_arrival [$inst getName]])}]
    }
    [$root findITerm A] disconnect
    puts [format "clock_schedule: %s tap %s gives %+.1f ps from the registers' mean (plan %+.1f), its other loads %.1f ps later" \
      $group $candidate $offset [expr {-$advance}] $slower]
    # On the trunk, a later next stage makes the rest of the tree later, which the
    # offset from the registers' mean counts.
    set allowed [expr {$candidate in $trunk_nets ? 10.0 : 5.0}]
    if {$slower <= $allowed && abs($offset + $advance) < $best_error} {
      set best $candidate
      set best_error [expr {abs($offset + $advance)}]
    }
  }

  # A group with no tap goes back where it was.
  if {$best eq "" || $best_error > 10.0} {
    foreach inst $list home $homes {
      set input [schedule_clock_input $inst]
      $input disconnect
      $input connect [$block findNet $home]
    }
    foreach buffer $made {
      set out [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out
    }
    estimate_parasitics -placement
    dict set results $group "no tap within half the advance, left on the tree as built"
    continue
  }
  [$root findITerm A] connect [$block findNet $best]
  incr added [llength $made]

  # Tree buffers left with no load are taken out, and so on up the tree.
  set emptied [lsort -unique $homes]
  while {[llength $emptied]} {
    set net [$block findNet [lindex $emptied 0]]
    set emptied [lrange $emptied 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || $driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
    set above [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$above ne "NULL"} { lappend emptied [$above getName] }
  }
  estimate_parasitics -placement
  lassign [schedule_pins_arrival $pins] mean earliest latest
  set offset [expr {$mean - [lindex [schedule_pins_arrival $register_pins] 0]}]
  dict set results $group [format "%d entries in %d tiles on %s, sinks %+.1f ps from the registers' mean (%.1f to %.1f ps), were %+.1f ps" \
    [llength $list] [dict size $tiles] $best $offset $earliest $latest $before_offset]
}

# Report
dict for {group text} $results {
  set held [expr {[dict exists $kept $group] ? [llength [dict get $kept $group]] : 0}]
  puts "clock_schedule: $group, $text, $held entries kept for setup"
}
puts "clock_schedule: $added buffers added, $removed left with no load taken out"
