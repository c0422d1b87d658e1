# Before the clock tree: clock wire values and the trunk from the clock pin

# The flow sources hooks inside a procedure. Run this file at global level, so
# that its procedures see its variables.
if {[info level] > 0} {
  uplevel #0 [list source [info script]]
  return
}

source [file join [file dirname [info script]] geometry.tcl]

# The platform estimates clock wires at 51 ohm/um; the tree is routed on M4 to M7,
# and M5 (19 ohm/um) stands for them.
set_wire_rc -clock -layer M5

# Trunk path
# From the clock pin by the southwest corner east along the rows below the bank
# stack, then north just east of the bank columns to the middle of the core's height,
# where the tree branches. The registers of the west strip are as far from that point
# as those of the east edge, so the branch stands at the west side of the control
# core, not in its middle.
if {[$block findBTerm clk] eq "NULL"} { error "clock_trunk: no port clk" }
set trunk_y [expr {$core_bottom + 1.0}]
set trunk_x [expr {$banks_right + 4.0}]
set branch_y [expr {($core_bottom + $core_top) / 2.0}]
set start_x [expr {$core_left + 1.0}]
set east_leg [expr {$trunk_x - $start_x}]
set north_leg [expr {$branch_y - $trunk_y}]

# Buffers stand evenly along the path, at most 60 um apart. On M6 and M7 at twice the
# width a stage of that length costs little more than its buffer, and each buffer
# costs about 17 ps at the slow corner: buffers 30 um apart made the tree 35 ps later.
set trunk_spacing 60.0
set segments [expr {int(ceil(($east_leg + $north_leg) / $trunk_spacing))}]
set step [expr {($east_leg + $north_leg) / $segments}]
set points {}
for {set index 0} {$index <= $segments} {incr index} {
  set along [expr {$index * $step}]
  if {$along <= $east_leg} {
    lappend points [list [expr {$start_x + $along}] $trunk_y]
  } else {
    lappend points [list $trunk_x [expr {$trunk_y + $along - $east_leg}]]
  }
}

# Each buffer goes in right behind the clock pin, so the chain is built from its far
# end back to the pin.
set trunk_cell BUFx16f_ASAP7_75t_L
set trunk_buffers {}
for {set index $segments} {$index >= 0} {incr index -1} {
  set buffer [insert_buffer -net [get_nets -of_objects [get_ports clk]] -buffer_cell $trunk_cell \
    -location [lindex $points $index] -buffer_name clock_trunk_$index -net_name clock_trunk_$index]
  set trunk_buffers [linsert $trunk_buffers 0 $buffer]
}

# Trunk nets: the pin's net and each buffer's output but the last, which the tree
# builder takes over. They keep to M6 and M7 at twice the width and spacing.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_nets [list [get_nets -of_objects [get_ports clk]]]
foreach buffer [lrange $trunk_buffers 0 end-1] {
  lappend trunk_nets [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [get_full_name $net]
}
set_net_routing -layers M6-M7 $trunk_nets

# The tree builder would take the trunk apart and buffer the pin's net anew.
foreach buffer $trunk_buffers { set_dont_touch $buffer }

set index 0
foreach buffer $trunk_buffers {
  lassign [lindex $points $index] x y
  puts [format "clock_trunk: %s %s at (%.2f, %.2f)" [get_full_name $buffer] $trunk_cell $x $y]
  incr index
}
puts [format "clock_trunk: %d buffers, %.1f um east and %.1f um north to the branch at (%.2f, %.2f)" \
  [llength $trunk_buffers] $east_leg $north_leg $trunk_x $branch_y]
