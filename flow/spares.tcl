# Spare-cell islands of the final drop, inserted after global placement

# The flow sources hooks inside a procedure. Run this file at global level, so
# that its procedures see its variables.
if {[info level] > 0} {
  uplevel #0 [list source [info script]]
  return
}

source [file join [file dirname [info script]] geometry.tcl]

set db [ord::get_db]
set site_height 0.27

# Island columns: the middle of the west strip, of the two channels between the
# bank columns, and of each half of the core east of the banks
set west_right [expr {[lindex $column_left 0] - 0.5}]
set columns_x [list [expr {($core_left + $west_right) / 2.0}]]
for {set column 1} {$column < $columns} {incr column} {
  set channel_left [expr {[lindex $column_left [expr {$column - 1}]] + $bank_width}]
  lappend columns_x [expr {($channel_left + [lindex $column_left $column]) / 2.0}]
}
set east_left [expr {$banks_right + 0.5}]
set east_width [expr {$core_right - $east_left}]
lappend columns_x [expr {$east_left + $east_width / 4.0}] [expr {$east_left + 3.0 * $east_width / 4.0}]

set island_rows $::env(SPARE_ROWS)
set rows_y {}
for {set row 0} {$row < $island_rows} {incr row} {
  lappend rows_y [expr {$core_bottom + ($core_top - $core_bottom) * ($row + 0.5) / $island_rows}]
}

# Cells of one island, by master, with the short name that spares are called by
set mix {}
foreach item $::env(SPARE_MIX) {
  lassign [split $item :] name count
  set master [$db findMaster $name]
  if {$master eq "NULL"} { error "spares: no master $name" }
  regexp {^([A-Z0-9]+?)x[0-9]} $name -> short
  lappend mix [list $master [string tolower $short] $count]
}
set tie_high [$db findMaster TIEHIx1_ASAP7_75t_L]
set tie_low [$db findMaster TIELOx1_ASAP7_75t_L]

# Island box
# An island's cells fill rows of about 3 um around its grid point, four rows of
# 1.08 um in all, which must clear the core's edges and the banks' halos.
set box_width 3.0
set box_height 1.08
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[um [$box xMin]] - 0.5}] [expr {[um [$box yMin]] - 1.5}] \
    [expr {[um [$box xMax]] + 0.5}] [expr {[um [$box yMax]] + 1.5}]]
}

proc spare_check_site {x y} {
  global keepouts box_width box_height core_left core_right core_bottom core_top
  set x0 [expr {$x - $box_width / 2.0}]
  set y0 [expr {$y - $box_height / 2.0}]
  set x1 [expr {$x0 + $box_width}]
  set y1 [expr {$y0 + $box_height}]
  if {$x0 < $core_left || $x1 > $core_right || $y0 < $core_bottom || $y1 > $core_top} {
    error "spares: the island at ($x, $y) leaves the core"
  }
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
      error "spares: the island at ($x, $y) meets a bank's halo"
    }
  }
}

proc spare_place {inst x y} {
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
}

set clock [[$block findBTerm clk] getNet]
set spares 0
set area 0.0
for {set column 0} {$column < [llength $columns_x]} {incr column} {
  for {set row 0} {$row < $island_rows} {incr row} {
    set prefix "spare_c${column}_r${row}"
    set centre_x [lindex $columns_x $column]
    set centre_y [lindex $rows_y $row]
    spare_check_site $centre_x $centre_y

    # Ties and their nets
    set one [odb::dbNet_create $block "${prefix}_one"]
    set zero [odb::dbNet_create $block "${prefix}_zero"]
    set high [odb::dbInst_create $block $tie_high "${prefix}_tiehi"]
    set low [odb::dbInst_create $block $tie_low "${prefix}_tielo"]
    [$high findITerm H] connect $one
    [$low findITerm L] connect $zero

    # Cells in rows of about 3 um around the centre, on the site grid
    set row_width 3.0
    set x0 [expr {$centre_x - $row_width / 2.0}]
    set x $x0
    set y [expr {$core_bottom + floor(($centre_y - $box_height / 2.0 - $core_bottom) / $site_height) * $site_height}]
    set placed [list $high $low]
    foreach item $mix {
      lassign $item master short count
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $master "${prefix}_${short}_${index}"]
        # Every input goes low, so a spare never switches. The registers' clock pins
        # go to the core clock, since a register with a tied clock is left untimed,
        # and the tree takes them in. The high tie is there for a patch that needs a 1.
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} continue
          if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [$master getName]]} {
            $iterm connect $clock
          } else {
            $iterm connect $zero
          }
        }
        lappend placed $inst
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        incr spares
      }
    }
    foreach inst $placed {
      set width [um [[$inst getMaster] getWidth]]
      if {$x + $width > $x0 + $row_width} {
        set x $x0
        set y [expr {$y + $site_height}]
      }
      set site_x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
      spare_place $inst $site_x $y
      set x [expr {$x + $width}]
    }

    # Repair must not buffer the ties' nets or size the gates. The registers and
    # clock gates are held once the tree is built, since the tree builder refuses
    # a register marked dont_touch.
    $one setDoNotTouch 1
    $zero setDoNotTouch 1
    foreach inst $placed {
      if {![regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
    }
  }
}
puts [format "spares: %d cells in %d islands, %.1f um2 without ties" $spares \
  [expr {[llength $columns_x] * $island_rows}] $area]
