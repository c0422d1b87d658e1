# Insertion delay and skew of the core clock tree at one corner

set max_insertion 350.0
set max_skew 80.0
set axi_gate_pattern {*u_axi_clock_gate*u_icg}

set failures 0
proc check {ok text} {
  puts [expr {$ok ? "PASS  " : "FAIL  "}]$text
  if {!$ok} { incr ::failures }
}

proc finish {} {
  puts [expr {$::failures ? "$::failures checks failed" : "all checks passed"}]
  exit [expr {$::failures ? 1 : 0}]
}

# Inputs
# CLOCK_OFFSETS gives the plan's offsets at SS from the registers' mean, as
# group:ps pairs (banks, ports). At FF the offset is scaled by 0.62, about the ratio
# of the two corners' insertion delays.
set offset_tolerance {slow 15.0 fast 9.0}
set fast_scale 0.62
foreach name {CLOCK_DEF CLOCK_CORNER CLOCK_OFFSETS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    check 0 "unreadable: $name not given"
    finish
  }
}
set corner $::env(CLOCK_CORNER)
array set corner_tag {slow SS fast FF}
if {![info exists corner_tag($corner)]} {
  check 0 "unreadable: corner $corner is neither slow nor fast"
  finish
}
if {![file readable $::env(CLOCK_DEF)]} {
  check 0 "unreadable: DEF $::env(CLOCK_DEF)"
  finish
}

# Libraries of the corner, as the layout flow reads them
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
set tag $corner_tag($corner)
foreach family [list AO_%_${tag}_nldm_211120.lib.gz INVBUF_%_${tag}_nldm_220122.lib.gz \
                  OA_%_${tag}_nldm_211120.lib.gz SEQ_%_${tag}_nldm_220123.lib SIMPLE_%_${tag}_nldm_211120.lib.gz] {
  foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $family]
  }
}
# The bank has a typical view only, which both corners take.
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_def $::env(CLOCK_DEF)
set block [ord::get_db_block]

# Clock
# The figures count from an ideal edge at the port, so the parent's driver, which
# the constraints put there, is left out. No derate is set either: they are the
# tree's own.
create_clock -name core_clk -period 1066.667 [get_ports clk]
set_propagated_clock [all_clocks]

# Walk the tree from the port. Each entry is a net, the buffers above it, the
# inversions above it and whether the AXI gate is above it.
set sinks {}
set buffers 0
set inverters 0
set gates 0
set unknown {}
set clock_nets {}
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  check 0 "unreadable: no net on port clk"
  finish
}
set root_loads [llength [[$port getNet] getITerms]]
set todo [list [list [$port getNet] 0 0 0]]
while {[llength $todo]} {
  lassign [lindex $todo 0] net depth inversions axi
  set todo [lrange $todo 1 end]
  lappend clock_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master] && $pin eq "CLK"
        || $master eq "fakeregfile_64x64" && $pin in {wclk rclk}} {
      lappend sinks [list "[$inst getName]/$pin" $depth $inversions $axi $master]
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      incr gates
      set out [[$inst findITerm GCLK] getNet]
      set below [expr {$axi || [string match $axi_gate_pattern [$inst getName]]}]
      if {$out ne "NULL"} { lappend todo [list $out $depth $inversions $below] }
    } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
      incr buffers
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend todo [list $out [expr {$depth + 1}] $inversions $axi] }
    } elseif {[regexp {^(INV|CKINV)} $master] && $pin eq "A"} {
      incr inverters
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend todo [list $out [expr {$depth + 1}] [expr {$inversions + 1}] $axi] }
    } else {
      lappend unknown "[$inst getName]/$pin ($master)"
    }
  }
}

# Parasitics: a SPEF if given, extraction of a routed tree, else placement estimates
set routed 0
foreach net $clock_nets {
  if {[$net getWire] ne "NULL"} { set routed 1 }
}
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "SPEF $::env(CLOCK_SPEF)"
} elseif {$routed} {
  # The timer reads extracted parasitics only from a SPEF, so they make a round trip.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  close [file tempfile spef .spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
  set parasitics "extracted from the routed wires"
} else {
  # The clock is routed on M4 and above, so its wires are estimated as M5 rather
  # than by the platform's figure for clock nets, which is about 2.7 times as resistive.
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "corner $corner ($tag), parasitics $parasitics"

# A clock net that the parasitics leave out, in whole or in part, is timed as if it
# had no wire. A net named like an instance did so in an early run of the schedule.
if {$routed || [info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set missing_wire {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    dict set missing_wire $name 1
  }
  set bare {}
  foreach net $clock_nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $missing_wire $pin] || [dict exists $missing_wire [string map {\\ {}} $pin]]} { lappend bare [$net getName] }
    }
  }
  check [expr {![llength $bare]}] "parasitics on every clock net ([llength $bare] without, such as [lrange $bare 0 2])"
}

# Arrivals
# Registers and banks take the rising edge, so a pin with an odd count of inverters
# above it would be clocked on the wrong edge.
set ps [sta::time_sta_ui 1e-12]
# A pin's arrival is read from the timing graph, which only a timing update builds.
worst_slack -max
set arrivals {}
set axi_arrivals {}
set banks 0
set missing {}
set wrong_edge {}
set unbuffered 0
foreach sink $sinks {
  lassign $sink name depth inversions axi master
  set pin [sta::find_pin $name]
  set arrival [expr {$pin eq "NULL" ? "" : [get_property $pin arrival_max_rise]}]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend missing $name
    continue
  }
  set arrival [expr {$arrival / $ps}]
  lappend arrivals [list $arrival $name]
  if {$axi} { lappend axi_arrivals $arrival }
  if {$master eq "fakeregfile_64x64"} { incr banks }
  if {$inversions % 2} { lappend wrong_edge $name }
  if {$depth == 0} { incr unbuffered }
}

# Tree
set registers [expr {[llength $arrivals] - $banks}]
puts "sinks: $registers register and $banks bank clock pins, $gates clock gates, $buffers buffers, $inverters inverters"
check [expr {$buffers + $inverters > 0 && $unbuffered == 0}] \
  "clock tree built: $buffers buffers and inverters, $root_loads loads on the port's net, $unbuffered sinks with no buffer above them"
check [expr {![llength $unknown]}] "clock nets reach only buffers, gates, registers and banks ([llength $unknown] other loads, such as [lrange $unknown 0 2])"
check [expr {![llength $missing] && [llength $arrivals]}] \
  "every sink has an arrival ([llength $missing] without, such as [lrange $missing 0 2])"
check [expr {![llength $wrong_edge]}] "every sink sees the rising edge ([llength $wrong_edge] under an odd count of inverters)"
if {![llength $arrivals]} { finish }

# Sink groups
# The port registers are those that the st_, lk_, ack_ and dr_ inputs reach through
# logic alone.
set port_registers {}
set nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  if {[regexp {^(st|lk|ack|dr)_} [$bterm getName]]} { lappend nets [$bterm getNet] }
}
set seen {}
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      dict set port_registers "[$inst getName]/CLK" 1
      continue
    }
    if {[regexp {^(ICG|fakeregfile)} $master]} continue
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend nets [$other getNet] }
    }
  }
}
set groups {registers {} banks {} ports {}}
foreach item $arrivals {
  lassign $item arrival name
  if {[string match */wclk $name] || [string match */rclk $name]} {
    dict lappend groups banks $arrival
  } else {
    dict lappend groups registers $arrival
    if {[dict exists $port_registers $name]} { dict lappend groups ports $arrival }
  }
}
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }
set register_mean [mean [dict get $groups registers]]
set planned {banks 0.0 ports 0.0}
foreach pair [split $::env(CLOCK_OFFSETS) " ,"] {
  if {$pair eq ""} continue
  if {![regexp {^(banks|ports):(-?[0-9.]+)$} $pair -> group value]} {
    check 0 "unreadable: offset '$pair' in CLOCK_OFFSETS"
    finish
  }
  dict set planned $group $value
}
set scale [expr {$corner eq "fast" ? $fast_scale : 1.0}]
set tolerance [dict get $offset_tolerance $corner]
puts [format "registers: %d pins, mean %.1f ps" [llength [dict get $groups registers]] $register_mean]
foreach group {banks ports} {
  set values [dict get $groups $group]
  if {![llength $values]} {
    check 0 "$group: no clock pins found"
    continue
  }
  set offset [expr {[mean $values] - $register_mean}]
  set target [expr {[dict get $planned $group] * $scale}]
  set sorted_group [lsort -real $values]
  puts [format "%s: %d pins, %.1f to %.1f ps" $group [llength $values] [lindex $sorted_group 0] [lindex $sorted_group end]]
  check [expr {abs($offset - $target) <= $tolerance}] \
    [format "%s offset %+.1f ps from the registers' mean (plan %+.1f, within %.0f)" $group $offset $target $tolerance]
}

# Figures
set sorted [lsort -real -index 0 $arrivals]
lassign [lindex $sorted 0] earliest earliest_pin
lassign [lindex $sorted end] latest latest_pin
set skew [expr {$latest - $earliest}]
puts [format "earliest %.1f ps at %s" $earliest $earliest_pin]
puts [format "latest   %.1f ps at %s" $latest $latest_pin]
check [expr {[llength $axi_arrivals] > 0}] "AXI branch: [llength $axi_arrivals] registers behind the AXI clock gate, included"
if {[llength $axi_arrivals]} {
  set axi_sorted [lsort -real $axi_arrivals]
  puts [format "AXI branch arrivals %.1f to %.1f ps" [lindex $axi_sorted 0] [lindex $axi_sorted end]]
}
check [expr {$latest <= $max_insertion}] [format "insertion delay %.1f ps (at most %.0f)" $latest $max_insertion]
check [expr {$skew <= $max_skew}] [format "skew %.1f ps over all sinks, banks and offsets counted (at most %.0f)" $skew $max_skew]
finish
