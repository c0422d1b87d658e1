# Pin placement from the data flow

# The flow sources hooks inside a procedure. Run this file at global level, so
# that its procedures see its variables.
if {[info level] > 0} {
  uplevel #0 [list source [info script]]
  return
}

source [file join [file dirname [info script]] geometry.tcl]

set die_left [um [$die xMin]]
set die_right [um [$die xMax]]
set die_bottom [um [$die yMin]]
set die_top [um [$die yMax]]

# Tracks of the two pin layers, and the places already taken on each edge
foreach layer {M4 M6} {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set tracks_y($layer) [lmap y [$grid getGridY] { um $y }]
  set tracks_x($layer) [lmap x [$grid getGridX] { um $x }]
}
array set taken {}

# The west edge needs nearly every other track of both layers, so there a pin only
# takes its own track. On the south edge a pin runs along the edge, so its neighbours
# keep its length and a spacing away.
set pin_depth 0.2
proc free_track {edge layer target} {
  global tracks_y tracks_x taken pin_depth
  set tracks [expr {$edge in {west east} ? $tracks_y($layer) : $tracks_x($layer)}]
  set count [llength $tracks]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set keep [expr {$edge eq "south" ? int(ceil(($pin_depth + 0.1) / $pitch)) : 0}]
  set start [expr {max(0, min($count - 1, int(round(($target - [lindex $tracks 0]) / $pitch))))}]
  for {set step 0} {$step < $count} {incr step} {
    foreach index [list [expr {$start - $step}] [expr {$start + $step}]] {
      if {$index < 1 || $index >= $count - 1} continue
      if {[info exists taken($edge,$layer,$index)]} continue
      for {set near -$keep} {$near <= $keep} {incr near} { set taken($edge,$layer,[expr {$index + $near}]) 1 }
      return [lindex $tracks $index]
    }
  }
  error "pins: no free $layer track on the $edge edge near $target"
}

# Each group of ports is spread evenly over its stretch of an edge, in the order given.
# Once every group has its targets, the pins of an edge are taken in order along it and
# alternate between M4 and M6, each on the free track of its layer nearest its target.
array set targets {west {} east {} south {}}
proc place_group {edge names from to} {
  global targets
  set count [llength $names]
  if {$count == 0} return
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    lappend targets($edge) [list [expr {$from + ($index + 0.5) * $step}] $name]
    incr index
  }
}

proc place_edge {edge} {
  global targets die_left die_right die_bottom pin_depth tracks_y
  set index 0
  foreach entry [lsort -real -index 0 $targets($edge)] {
    lassign $entry target name
    set layer [expr {$index % 2 ? "M6" : "M4"}]
    set width [expr {$layer eq "M4" ? 0.024 : 0.032}]
    set position [free_track $edge $layer $target]
    set size [list $pin_depth $width]
    switch $edge {
      west { set location [list [expr {$die_left + $pin_depth / 2}] $position] }
      east { set location [list [expr {$die_right - $pin_depth / 2}] $position] }
      south {
        # A horizontal layer on the south edge runs along the edge and is reached from
        # M5 or M7 above. A via on the first track sticks out of the die, so the pin is
        # centred on the second track and reaches down to the edge, three tracks tall.
        set centre [lindex $tracks_y($layer) 1]
        set location [list $position $centre]
        set size [list $pin_depth [expr {2 * ($centre - $die_bottom)}]]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

proc bits {name high {low 0}} {
  set names {}
  for {set bit $high} {$bit >= $low} {incr bit -1} { lappend names "$name\[$bit\]" }
  return $names
}

# Levels of the bank rows on the west and east edges
# A row's stretch runs from half a gap below its banks to half a gap above them.
set half_gap [expr {($row_pitch - $bank_height) / 2.0}]
proc row_span {row} {
  global row_bottom bank_height half_gap
  set bottom [lindex $row_bottom $row]
  return [list [expr {$bottom - $half_gap}] [expr {$bottom + $bank_height + $half_gap}]]
}

# West edge
# Each bank row gets the write and forward data of its banks (bank b holds bytes 8b to
# 8b+7), so a bank's data enter level with it; the mask banks in the last row take the
# forward mask. The clock, the resets and the clock phase sit by the southwest corner.
# The lookup ports share the stretch of the upper three rows, and the store and forward
# control that of the lower three, on the tracks that the data leave free: their wires
# to the control core then cross the bank columns all along the stack, not only by its
# southern end, where the first placement's global route overflowed.
set corner_pins {clk rst_n axi_rst_n axi_clk_en}
place_group west $corner_pins $die_bottom [expr {$core_bottom + 1.0}]

for {set row 0} {$row < $rows} {incr row} {
  set names {}
  for {set column 0} {$column < $columns} {incr column} {
    set bank [expr {$row * $columns + $column}]
    if {$bank < 16} {
      lappend names {*}[bits st_data [expr {64 * $bank + 63}] [expr {64 * $bank}]]
      lappend names {*}[bits fw_data [expr {64 * $bank + 63}] [expr {64 * $bank}]]
      lappend names {*}[bits st_mask [expr {8 * $bank + 7}] [expr {8 * $bank}]]
    } else {
      set half [expr {$bank - 16}]
      lappend names {*}[bits fw_mask [expr {64 * $half + 63}] [expr {64 * $half}]]
    }
  }
  place_group west [lsort -dictionary $names] {*}[row_span $row]
}

set lookup [concat lk_valid [bits lk_addr 47] [bits lk_wave 4] [bits lk_tag 7] [bits lk_mask 127]]
place_group west $lookup [lindex [row_span 2] 0] $core_top

set control [concat st_valid st_ready st_release [bits st_scope 1] [bits st_wave 4] [bits st_addr 40] \
  fw_valid fw_hit fw_partial [bits fw_tag 7]]
place_group west $control [expr {$core_bottom + 1.0}] [lindex [row_span 3] 1]

# East edge
# Drain data leave level with the bank that holds them. The drain's control, the
# credit and the acknowledgments share the stretch of the two upper rows.
for {set row 0} {$row < $rows} {incr row} {
  set names {}
  for {set column 0} {$column < $columns} {incr column} {
    set bank [expr {$row * $columns + $column}]
    if {$bank < 16} {
      lappend names {*}[bits dr_data [expr {64 * $bank + 63}] [expr {64 * $bank}]]
    } else {
      set half [expr {$bank - 16}]
      lappend names {*}[bits dr_mask [expr {64 * $half + 63}] [expr {64 * $half}]]
    }
  }
  place_group east [lsort -dictionary $names] {*}[row_span $row]
}
set drain [concat dr_valid [bits dr_id 5] [bits dr_addr 40] [bits dr_wave 4] [bits dr_scope 1] dr_release \
  dr_credit ack_valid [bits ack_id 5] [bits ack_scope 1]]
place_group east $drain [lindex [row_span 1] 0] $core_top

# South edge
# Chain i starts and ends in the i-th sixteenth of the width; the chains, cut by x into
# equal counts, lie roughly above their pins. The AXI4-Lite slave takes the part east
# of the banks, below the control core.
set width [expr {$core_right - $core_left}]
for {set chain 0} {$chain < 16} {incr chain} {
  set from [expr {$core_left + $chain * $width / 16}]
  place_group south [list "scan_in\[$chain\]" "scan_out\[$chain\]"] $from [expr {$from + $width / 16}]
}
place_group south {scan_en test_mode} [expr {$core_left + 2.0}] [expr {$core_left + 6.0}]
set axi {}
foreach channel {aw w b ar r} {
  foreach port [get_ports s_axi_${channel}*] { lappend axi [get_name $port] }
}
place_group south [lsort -dictionary $axi] [expr {$banks_right + 2.0}] [expr {$core_right - 2.0}]

foreach edge {west east south} { place_edge $edge }

# Every port must now have its place.
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend missing [$bterm getName] }
}
if {[llength $missing]} {
  error "pins: [llength $missing] ports have no place, such as [lrange $missing 0 9]"
}
