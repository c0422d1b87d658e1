# Floorplan geometry shared by the pin and bank placement

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {um} { return [ord::microns_to_dbu $um] }

set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]

# Region sizes
# West of the banks: the port registers of store-in, lookup and forward return (12 um),
# then a channel of 5 um west of each bank column for pin access and hold buffers.
# Everything east of the third column is the control core and the east strip.
set west_strip 12.0
set channel 5.0
set bank_width 8.36
set bank_height 28.0
set columns 3
set rows 6

# Rows of banks stand a whole number of M4 pitches apart (0.048 um), so that every
# bank pin lies on an M4 track. The gap between them is about 3 um (31.008 um apart)
# where the core's height allows, and shrinks to what it allows otherwise, with half a
# micron kept between the stack and the core's edges.
set m4_pitch 0.048
set site_width 0.054
set row_pitch [expr {min(31.008, floor((($core_top - $core_bottom - 1.0 - $rows * $bank_height) / ($rows - 1) + $bank_height) / $m4_pitch) * $m4_pitch)}]
set bank_gap [expr {$row_pitch - $bank_height}]
if {$bank_gap < 2.0} {
  error "geometry: the core is too short for six rows of banks ($bank_gap um between them)"
}
set stack_height [expr {($rows - 1) * $row_pitch + $bank_height}]

# The stack sits in the middle of the core's height.
set stack_bottom [expr {$core_bottom + ($core_top - $core_bottom - $stack_height) / 2.0}]
set stack_bottom [expr {round($stack_bottom / $m4_pitch) * $m4_pitch}]
set stack_top [expr {$stack_bottom + $stack_height}]

# Bank row r (0 at the top) spans row_bottom(r) .. row_bottom(r) + bank_height.
set row_bottom {}
for {set row 0} {$row < $rows} {incr row} {
  lappend row_bottom [expr {$stack_top - $bank_height - $row * $row_pitch}]
}
set column_left {}
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {$core_left + $west_strip + $channel + $column * ($channel + $bank_width)}]
  lappend column_left [expr {round(($x - $core_left) / $site_width) * $site_width + $core_left}]
}
set banks_right [expr {[lindex $column_left end] + $bank_width}]
