# Bank placement and the regions around it

# The flow sources hooks inside a procedure. Run this file at global level, so
# that its procedures see its variables.
if {[info level] > 0} {
  uplevel #0 [list source [info script]]
  return
}

source [file join [file dirname [info script]] geometry.tcl]

# Banks by name
# Natural order of the instance names gives data banks 0 to 15, then the two mask banks.
proc natural_key {name} {
  set key ""
  foreach {all text number} [regexp -all -inline {([^0-9]*)([0-9]*)} $name] {
    append key $text [format "%08d" [expr {$number eq "" ? 0 : [scan $number %d]}]]
  }
  return $key
}
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend banks [list [natural_key [$inst getName]] $inst]
  }
}
if {[llength $banks] != $columns * $rows} {
  error "floorplan: found [llength $banks] banks, expected [expr {$columns * $rows}]"
}
set banks [lmap entry [lsort -index 0 $banks] { lindex $entry 1 }]

# Bank b goes to row b / 3 from the top and column b % 3 from the west, unturned, so
# that its pins face west.
set index 0
foreach inst $banks {
  set row [expr {$index / $columns}]
  set column [expr {$index % $columns}]
  set x [lindex $column_left $column]
  set y [lindex $row_bottom $row]
  $inst setOrient R0
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts "floorplan: bank $index [$inst getName] row $row column $column at ($x, $y)"
  incr index
}

# Channels
# The channels are kept for the bank pins' wiring and, after the clock tree, their hold
# buffers: the global placer puts no logic there, while repair and legalisation may.
# A blockage with a density limit would also cover the channel rows' tap cells, which
# the placement check then refuses.
foreach x_right $column_left {
  create_blockage -region [list [expr {$x_right - $channel}] $stack_bottom $x_right $stack_top] -soft
}

puts "floorplan: core ($core_left, $core_bottom) to ($core_right, $core_top)"
puts "floorplan: banks from x [lindex $column_left 0] to $banks_right, y $stack_bottom to $stack_top"
puts "floorplan: control core and east strip [expr {$core_right - $banks_right}] um wide"
