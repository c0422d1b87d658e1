# Before global route: the delay cells for hold repair

# The stage reads the don't-use list again after this hook, and the list bars the
# delay cells with the other weak cells (*xp*). It is rewritten with the weak cells
# named one by one and the RVT delay cells left out, so that hold repair here may use
# them as it does after the tree. The stage has one repair command for setup and hold,
# so its setup repair may take them as well.
set weak_cells {}
foreach cell [get_lib_cells *xp*_ASAP7*] {
  set name [get_name $cell]
  if {![string match HB*_ASAP7_75t_R $name]} { lappend weak_cells $name }
}
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  if {$pattern eq "*xp*_ASAP7*"} {
    lappend dont_use {*}[lsort -unique $weak_cells]
  } else {
    lappend dont_use $pattern
  }
}
set ::env(DONT_USE_CELLS) $dont_use

# M6 over the bank columns
# Only M6 crosses a bank column east to west. Its stock adjustment left the speed
# grade one track short at 43 edges over the west column, and the released
# layouts showed the same edges one track over with detailed routing clean. The
# grade takes a smaller M6 adjustment.
if {[info exists ::env(M6_ROUTING_ADJUSTMENT)]} {
  set_global_routing_layer_adjustment M6 $::env(M6_ROUTING_ADJUSTMENT)
}
