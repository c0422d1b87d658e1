# Setup and hold of the paths that a metal-only change touches, in functional mode
# at one corner, on a final layout with its extracted parasitics

foreach name {ECO_PATHS_DEF ECO_PATHS_SPEF ECO_PATHS_CORNER ECO_PATHS_PORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  unreadable: $name not given"
    exit 1
  }
}
set corner $::env(ECO_PATHS_CORNER)
array set corner_tag {slow SS fast FF}
if {![info exists corner_tag($corner)]} {
  puts "FAIL  unreadable: corner $corner is neither slow nor fast"
  exit 1
}
foreach file [list $::env(ECO_PATHS_DEF) $::env(ECO_PATHS_SPEF)] {
  if {![file readable $file]} {
    puts "FAIL  unreadable: $file"
    exit 1
  }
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
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_def $::env(ECO_PATHS_DEF)
read_spef $::env(ECO_PATHS_SPEF)

# Constraints of functional mode, as sign-off reads them, with the built tree
set ::MODE func
set ::clock_tree_built 1
source constraints/quire_sb.sdc

# Worst slack to each port, and through each pin, in ps
set ps [sta::time_sta_ui 1e-12]
proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { return "none" }
  return [format "%+.1f" [expr {[get_property [lindex $paths 0] slack] / $::ps}]]
}

puts "corner $corner ($tag), functional mode, grade $grade MHz"
foreach name $::env(ECO_PATHS_PORTS) {
  set port [get_ports -quiet $name]
  if {![llength $port]} {
    puts "FAIL  no port $name"
    exit 1
  }
  puts [format "port %-16s setup %8s  hold %8s" $name [worst -path_delay max -to $port] [worst -path_delay min -to $port]]
}
if {[info exists ::env(ECO_PATHS_PINS)]} {
  foreach name $::env(ECO_PATHS_PINS) {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      puts "FAIL  no pin $name"
      exit 1
    }
    puts [format "through %-13s setup %8s  hold %8s" $name [worst -path_delay max -through $pin] [worst -path_delay min -through $pin]]
  }
}
