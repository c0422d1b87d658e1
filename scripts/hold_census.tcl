# Hold-buffer census of a final layout, one mode and one corner a session.
#
# Writes three tables into CENSUS_OUT (named after the mode and corner):
#   buffers: each hold buffer (repair names them hold*), its cell, and the endpoint
#            pins that its chain of hold buffers ends on;
#   endpoints: each such endpoint pin, its hold and setup slack, and the start of its
#            worst hold path;
#   sinks: each register and bank, its clock arrival, the worst setup and hold slack
#          of the paths into it and out of it, and the port groups that reach it or
#          that it reaches.
# scripts/hold_census.py sorts the tables into classes and writes the census.

proc fail {text} {
  puts "FAIL  $text"
  exit 1
}

foreach name {CENSUS_DEF CENSUS_SPEF CENSUS_CORNER CENSUS_MODE CENSUS_OUT CENSUS_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "unreadable: $name not given" }
}
set corner $::env(CENSUS_CORNER)
set mode $::env(CENSUS_MODE)
array set corner_tag {slow SS fast FF}
if {![info exists corner_tag($corner)]} { fail "unreadable: corner $corner is neither slow nor fast" }
if {$mode ni {func shift}} { fail "unreadable: mode $mode is neither func nor shift" }
foreach name {CENSUS_DEF CENSUS_SPEF CENSUS_SDC} {
  if {![file readable $::env($name)]} { fail "unreadable: $name $::env($name)" }
}

# Libraries of the corner, as sign-off reads them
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
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_def $::env(CENSUS_DEF)
set block [ord::get_db_block]

# The committed constraints in the mode, with the tree built
set ::MODE $mode
set ::clock_tree_built 1
read_sdc $::env(CENSUS_SDC)

# In shift mode the constraints hold the scan_en port at 1, and that value reaches
# every clock gate's test enable, through which a standalone timer then passes no
# rising edge of the clock: the gated registers and the banks would get no clock
# arrival and no paths (G3 in the design review). Sign-off times them itself. The
# census moves the value from the port to the flip-flops' scan enables, so that the
# gates pass the clock and every register is timed on its scan input as in shift.
# CENSUS_SHIFT_CASE=port keeps the constraints' setting (the bad case).
set shift_case pins
if {[info exists ::env(CENSUS_SHIFT_CASE)]} { set shift_case $::env(CENSUS_SHIFT_CASE) }
if {$shift_case ni {pins port}} { fail "unreadable: CENSUS_SHIFT_CASE $shift_case is neither pins nor port" }
set scan_enables 0
if {$mode eq "shift" && $shift_case eq "pins"} {
  unset_case_analysis [get_ports scan_en]
  set pins {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm SE]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    # Tied scan enables (the spare registers', on tie cells) keep their constant.
    set tied 0
    foreach other [[$iterm getNet] getITerms] {
      if {[$other getIoType] eq "OUTPUT" && [regexp {^TIE} [[[$other getInst] getMaster] getName]]} { set tied 1 }
    }
    if {$tied || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    lappend pins [get_pins [$inst getName]/SE]
  }
  if {![llength $pins]} { fail "shift mode: no flip-flop scan enable found" }
  set_case_analysis 1 $pins
  set scan_enables [llength $pins]
  # With the scan enable at 1 a flip-flop takes its scan input, but the cells' views
  # keep the data input's setup and hold checks under any scan enable. They are taken
  # off here, so that shift mode is judged on the scan inputs, as in shift.
  set_disable_timing -from CLK -to D [get_lib_cells */SDF*]
}
read_spef $::env(CENSUS_SPEF)
set ps [sta::time_sta_ui 1e-12]
set worst_hold [expr {[worst_slack -min] / $ps}]
set worst_setup [expr {[worst_slack -max] / $ps}]

proc ps_of {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} { return NA }
  return [format %.1f [expr {$value / $::ps}]]
}
proc pin_slack {pin kind} {
  set value [get_property $pin $kind]
  return [ps_of $value]
}

# Hold buffers and the endpoints that their chains end on
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold(_routed_)?[0-9]+$} [$inst getName]]} { lappend hold_buffers $inst }
}
set out_dir $::env(CENSUS_OUT)
file mkdir $out_dir
set stem "$mode.$corner"
set endpoints {}
set buffer_file [open $out_dir/$stem.buffers.tsv w]
puts $buffer_file "buffer\tcell\tendpoints"
foreach inst $hold_buffers {
  set reached {}
  set todo [list $inst]
  set seen {}
  while {[llength $todo]} {
    set current [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    set net ""
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
    }
    if {$net eq ""} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set load [$iterm getInst]
      # Other buffers and inverters that repair put behind a hold buffer are walked
      # through too, the clock-style ones (CKINVDC) that repair also uses on data nets
      # among them.
      if {[regexp {^hold(_routed_)?[0-9]+$} [$load getName]] || [regexp {^(BUF|HB|INV|CKINV)} [[$load getMaster] getName]]} {
        lappend todo $load
      } else {
        lappend reached "[$load getName]/[[$iterm getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] { lappend reached "port:[$bterm getName]" }
  }
  set reached [lsort -unique $reached]
  foreach pin $reached { dict set endpoints $pin 1 }
  puts $buffer_file "[$inst getName]\t[[$inst getMaster] getName]\t[join $reached ,]"
}
close $buffer_file

# Endpoints: slacks, and the ends of the worst hold path through each. Repair puts
# some hold buffers ahead of logic, so a pin may be no timing endpoint itself. The
# paths are traced in the functional session at FF alone, where every buffer of
# release 1.2 was needed; the others give slacks.
set trace [expr {$mode eq "func" && $corner eq "fast"}]
set endpoint_file [open $out_dir/$stem.endpoints.tsv w]
puts $endpoint_file "pin\thold_ps\tsetup_ps\thold_start\thold_end\tbuffer_ps"
foreach name [dict keys $endpoints] {
  if {[string match port:* $name]} {
    puts $endpoint_file "$name\tNA\tNA\tNA\t[string range $name 5 end]\tNA"
    continue
  }
  set pin [get_pins $name]
  set start NA
  set end NA
  set paths [expr {$trace ? [find_timing_paths -through $pin -path_delay min -group_path_count 1 -endpoint_path_count 1] : {}}]
  set in_buffers NA
  if {[llength $paths]} {
    set in_buffers 0.0
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    # The delay that the hold buffers add on this path: from each buffer's input
    # to the next point, its output or the wire after it
    set previous ""
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne ""} { set in_buffers [expr {$in_buffers + $arrival - $previous}] }
      set previous ""
      if {[regexp {^hold(_routed_)?[0-9]+/} [get_full_name $point_pin]]} { set previous $arrival }
    }
  }
  if {$in_buffers ne "NA"} { set in_buffers [format %.1f [expr {$in_buffers / $::ps}]] }
  puts $endpoint_file "$name\t[pin_slack $pin slack_min]\t[pin_slack $pin slack_max]\t$start\t$end\t$in_buffers"
}
close $endpoint_file

# Port groups: the registers and banks that each input group reaches through logic,
# and those that reach each output group. Clocks, resets and scan controls are left
# out. The cones are walked in the database, stopping at registers and banks.
proc is_sink {inst} {
  set master [[$inst getMaster] getName]
  return [expr {$master eq "fakeregfile_64x64" || [regexp {^(SDF|DFF|ICG)} $master]}]
}
proc walk {nets direction} {
  set seen {}
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set io [$iterm getIoType]
      if {$direction eq "forward" && $io ne "INPUT" || $direction eq "backward" && $io ne "OUTPUT"} continue
      set inst [$iterm getInst]
      if {[is_sink $inst]} {
        dict set found [$inst getName] 1
        continue
      }
      foreach other [$inst getITerms] {
        set other_io [$other getIoType]
        if {[$other getNet] eq "NULL" || [$other isSpecial]} continue
        if {$direction eq "forward" && $other_io eq "OUTPUT" || $direction eq "backward" && $other_io eq "INPUT"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return [dict keys $found]
}
set groups {st {st_*} lk {lk_*} dr {dr_*} ack {ack_*} axi {s_axi_* axi_clk_en} scan {scan_in* scan_out*}}
set reaches {}
dict for {group patterns} $groups {
  foreach direction {forward backward} tag {in out} {
    set nets {}
    foreach bterm [$block getBTerms] {
      set io [$bterm getIoType]
      if {$direction eq "forward" && $io ne "INPUT" || $direction eq "backward" && $io ne "OUTPUT"} continue
      foreach pattern $patterns {
        if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} { lappend nets [$bterm getNet] }
      }
    }
    foreach name [walk $nets $direction] { dict lappend reaches $name "$tag:$group" }
  }
}

# Sinks: clock arrival, and the slacks into and out of each register and bank
set sink_file [open $out_dir/$stem.sinks.tsv w]
puts $sink_file "sink\tkind\tarrival_ps\tto_setup_ps\tto_hold_ps\tfrom_setup_ps\tfrom_hold_ps\tports"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_64x64"} {
    set kind bank
    set clock_pins {wclk}
    set in_pins {}
    set out_pins {}
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {[$iterm getNet] eq "NULL" || [$iterm isSpecial]} continue
      if {[$iterm getIoType] eq "INPUT" && $pin_name ni {wclk rclk}} { lappend in_pins $pin_name }
      if {[$iterm getIoType] eq "OUTPUT"} { lappend out_pins $pin_name }
    }
  } elseif {[regexp {^(SDF|DFF)} $master]} {
    set kind register
    set clock_pins {CLK}
    set in_pins {}
    set out_pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} continue
      set pin_name [[$iterm getMTerm] getName]
      if {$pin_name in {D SI}} { lappend in_pins $pin_name }
      if {$pin_name in {Q QN}} { lappend out_pins $pin_name }
    }
  } else {
    continue
  }
  set name [$inst getName]
  set arrival NA
  foreach clock_pin $clock_pins {
    set pin [get_pins -quiet $name/$clock_pin]
    if {[llength $pin]} { set arrival [ps_of [get_property $pin arrival_max_rise]] }
  }
  set values {}
  foreach {pins kind_max kind_min} [list $in_pins slack_max slack_min $out_pins slack_max slack_min] {
    set worst_max NA
    set worst_min NA
    foreach pin_name $pins {
      set pin [get_pins $name/$pin_name]
      foreach {kind_name variable} [list $kind_max worst_max $kind_min worst_min] {
        set value [pin_slack $pin $kind_name]
        if {$value ne "NA" && ([set $variable] eq "NA" || $value < [set $variable])} { set $variable $value }
      }
    }
    lappend values $worst_max $worst_min
  }
  set ports [expr {[dict exists $reaches $name] ? [join [lsort -unique [dict get $reaches $name]] ,] : "-"}]
  puts $sink_file "$name\t$kind\t$arrival\t[join $values \t]\t$ports"
}
close $sink_file

set summary [open $out_dir/$stem.summary.txt w]
puts $summary "mode $mode corner $corner ($tag)"
puts $summary "layout $::env(CENSUS_DEF)"
puts $summary "parasitics $::env(CENSUS_SPEF)"
puts $summary [format "worst setup %.1f ps, worst hold %.1f ps" $worst_setup $worst_hold]
puts $summary "hold buffers [llength $hold_buffers], endpoints [dict size $endpoints]"
if {$mode eq "shift"} {
  puts $summary "shift case value: [expr {$shift_case eq {pins} ? "on $scan_enables flip-flops' scan enables, their data-input checks off" : "on the scan_en port"}]"
}
# Hold repair also resizes cells to delay cells, which then keep their own names.
set resized {}
foreach inst [$block getInsts] {
  if {[string match HB* [[$inst getMaster] getName]] && ![regexp {^hold(_routed_)?[0-9]+$} [$inst getName]]} {
    regsub {[0-9]+$} [$inst getName] "" stem
    dict incr resized $stem
  }
}
puts $summary "delay cells under other names: [tcl::mathop::+ 0 {*}[dict values $resized]] ([lsort -stride 2 -index 0 $resized])"
close $summary
puts "census $stem: [llength $hold_buffers] hold buffers, [dict size $endpoints] endpoints"
