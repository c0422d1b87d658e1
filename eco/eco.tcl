# Metal-only change: a patch mapped onto spare cells of a routed revision

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set out $::env(ECO_OUT)
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name" }
  return $net
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sources read before any pin moves
set sources {}
foreach gate $eco_gates {
  lassign $gate name master near inputs output
  dict for {pin source} $inputs {
    if {[string match pin:* $source]} {
      set reference [string range $source 4 end]
      set split [string last / $reference]
      set iterm [[eco_inst [string range $reference 0 [expr {$split - 1}]]] findITerm [string range $reference [expr {$split + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: $reference has no net" }
      dict set sources $source [$iterm getNet]
    }
  }
}

# Spare choice
# Each gate takes the free spare of its master nearest to the instance that it is
# placed near. A spare is free while its output is open.
set free {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  if {[string match *_tie* [$inst getName]]} continue
  set open 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set open 0 }
  }
  if {$open} { dict lappend free [[$inst getMaster] getName] $inst }
}

set chosen {}
set report [open $out/spares_used.txt w]
foreach gate $eco_gates {
  lassign $gate name master near inputs output
  lassign [eco_centre [eco_inst $near]] x y
  set best NULL
  set best_distance 0
  foreach inst [dict get $free $master] {
    lassign [eco_centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} { error "eco: no free $master for $name" }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
  dict set chosen $name $best
  puts $report [format "%-9s %-20s %-26s %6.1f um from %s" $name $master [$best getName] [um $best_distance] $near]
}
close $report

# Edits
# The changed nets are routed again by the incremental global route, which marks
# every net whose pins change from here on.
global_route -start_incremental
set touched {}

proc eco_release {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} { $net setDoNotTouch 0 }
  }
}

proc eco_connect {iterm net} {
  upvar touched touched
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched $net
}

dict for {name inst} $chosen {
  eco_release $inst
}

foreach gate $eco_gates {
  lassign $gate name master near inputs output
  set inst [dict get $chosen $name]
  lassign $output pin net_name
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
  eco_connect [$inst findITerm $pin] $net
}

foreach gate $eco_gates {
  lassign $gate name master near inputs output
  set inst [dict get $chosen $name]
  regexp {^(spare_c\d+_r\d+)_} [$inst getName] -> island
  dict for {pin source} $inputs {
    if {[string match pin:* $source]} {
      set net [dict get $sources $source]
    } elseif {$source eq "one"} {
      set net [eco_net ${island}_one]
    } else {
      set net [eco_net $source]
    }
    eco_connect [$inst findITerm $pin] $net
  }
}

foreach move $eco_moves {
  lassign $move inst_name pin net_name
  eco_connect [[eco_inst $inst_name] findITerm $pin] [eco_net $net_name]
}

# The used spares are held again, and the ties keep their hold.
dict for {name inst} $chosen {
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[regexp {^spare_c\d+_r\d+_(one|zero)$} [$net getName]]} { $net setDoNotTouch 1 }
}

# Wiring of every touched net is destroyed and routed again.
proc eco_wire_length {nets} {
  set length 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { incr length [$wire getLength] }
  }
  return $length
}

set touched [lsort -unique $touched]
set length_before [eco_wire_length $touched]
set names {}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  lappend names [$net getName]
}
set file [open $out/nets_rerouted.txt w]
puts $file [join [lsort $names] \n]
close $file
puts "eco: [dict size $chosen] spares used, [llength $names] nets to route again"

global_route -end_incremental -congestion_report_file $out/congestion.rpt

set arguments [list -output_drc $out/route_drc.rpt -output_maze $out/maze.log -verbose 1]
if {[info exists ::env(OR_SEED)]} { lappend arguments -or_seed $::env(OR_SEED) }
detailed_route {*}$arguments

if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
set length_after [eco_wire_length $touched]
puts [format "eco: wire of the nets routed again %.1f um before, %.1f um after, %+.1f um" \
  [um $length_before] [um $length_after] [um [expr {$length_after - $length_before}]]]

# Scan chain report
# The chain that the new register joined is traced from it to its scan_out port,
# and that chain's length in the start revision's report grows by one.
proc eco_chain_of {inst} {
  set frontier [list [[$inst findITerm QN] getNet]]
  set seen {}
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} { return $chain }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$load getMaster] getName]
      if {$pin eq "SI" && [string match SDF* $master]} {
        lappend frontier [[$load findITerm QN] getNet]
      } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} {
        set next [[$load findITerm Y] getNet]
        if {$next ne "NULL"} { lappend frontier $next }
      }
    }
  }
  error "eco: no scan_out port after [$inst getName]"
}

if {[info exists eco_scan_register]} {
  set register [dict get $chosen $eco_scan_register]
  set chain [eco_chain_of $register]
  set input [open $::env(ECO_STITCH_START) r]
  set output [open $::env(REPORTS_DIR)/scan_chains.txt w]
  while {[gets $input line] >= 0} {
    if {[regexp {^(\d+) (\d+)( .*)$} $line -> index length rest] && $index == $chain} {
      set line "$index [expr {$length + 1}]$rest"
    }
    puts $output $line
  }
  close $input
  close $output
  puts "eco: [$register getName] joins scan chain $chain"
} else {
  file copy -force $::env(ECO_STITCH_START) $::env(REPORTS_DIR)/scan_chains.txt
}
check_antennas -report_file $out/antennas.txt

# Filler cells are left as they were; the kit's flow has no metal fill.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
