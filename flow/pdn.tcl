# Power grid: rails, straps, M8/M9 mesh and the banks' supply pins

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The grid is built in two passes. The first lays the core grid while M5, M6 and M7
# obstructions over the banks keep its straps off them, which leaves M6 free for the
# signals that cross the bank columns east to west and M7 free for the banks' via
# stacks. The second, which the flow builds after this file, adds the banks' own grid.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set held {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  set box [$inst getBBox]
  foreach layer {M5 M6 M7} {
    lappend held [odb::dbObstruction_create $block [$tech findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Core grid
# Rails on M1 and M2, M5 and M6 straps as in the platform, M7 straps up to the mesh,
# and an M8/M9 mesh whose M9 straps are the block's supply pins. The mesh carries no
# signals, so the straps of each net repeat every 10.8 um. That puts two or three M8
# straps of each net over every bank, and an M9 strap of each net within 5.4 um of
# any point.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cut pitches that keep the vias apart as the deck asks (V6 and V8 spacing).
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

foreach obstruction $held { odb::dbObstruction_destroy $obstruction }

# Banks
# Their VDD and VSS run on M4 across the whole bank, 18 stripes each. Four pairs of M5
# straps, 2 um apart, land on every stripe and climb to each M8 strap of their net
# that crosses the bank, through stacks of four cuts a layer. The stacks keep to one
# row of cuts, so the M6 pad of each takes one M6 track, and all the stacks under one
# M8 strap share it.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -existing
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid banks -layer M5 -width 0.312 -spacing 0.688 -pitch 2.0 -offset 0.4
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 1
