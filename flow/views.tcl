# Hand-off views of the final layout, one corner and one kind of view a session

set def $::env(VIEW_DEF)
set work $::env(VIEW_WORK)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $work
set_thread_count 4
suppress_message STA 1212

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef

# Abstract
# Each layer that holds the block's shapes, M1 to M9, becomes one obstruction over
# the block, so the parent routes nothing across it.
if {[info exists ::env(VIEW_LEF)]} {
  read_def $def
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  exit
}

# Libraries of one corner
# Several corners in one session would give the fast view the slow clock-to-output,
# so each corner is written by a session of its own.
array set corner_tag {ss SS tt TT ff FF}
set corner $::env(VIEW_CORNER)
set tag $corner_tag($corner)
foreach family [list AO_%_${tag}_nldm_211120.lib.gz INVBUF_%_${tag}_nldm_220122.lib.gz \
                  OA_%_${tag}_nldm_211120.lib.gz SEQ_%_${tag}_nldm_220123.lib SIMPLE_%_${tag}_nldm_211120.lib.gz] {
  foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $family]
  }
}
# The bank has a typical view only, which every corner takes.
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_def $def

# Parasitics
# The kit's extraction rules hold one process corner, so every corner's SPEF carries
# the same resistances and capacitances.
set spef $::env(VIEW_SPEF)
if {[info exists ::env(VIEW_EXTRACT)]} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# Constraints
set ::clock_tree_built 1
set ::MODE $::env(VIEW_MODE)

# Timing model
# write_timing_model counts the clock port's driving cell into every arc, so the
# model is written from a copy of the constraints without set_driving_cell.
if {[info exists ::env(VIEW_LIB)]} {
  set source [open $::env(VIEW_SDC_SOURCE)]
  set text [regsub -all -line {^\s*set_driving_cell\s.*$} [read $source] ""]
  close $source
  set copy $work/quire_sb_${corner}_model.sdc
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  source $copy

  # Report the latency first: after delete_generated_clock, report_clock_latency
  # stops the session (ORD-2018).
  report_clock_latency > $work/quire_sb_${corner}_latency.txt

  # The model makes arcs only against clocks defined on ports. With axi_clk taken
  # away, core_clk reaches the AXI4-Lite registers through their clock gate, and the
  # s_axi_ ports get their arcs against clk. The parent times them on its own AXI
  # clock.
  delete_generated_clock [get_clocks axi_clk]
  set lib $::env(VIEW_LIB)
  write_timing_model -library_name quire_sb_$corner -cell_name quire_sb $lib

  # The model writes VDD and VSS as signal inputs. They are left to the abstract.
  set file [open $lib]
  set text [read $file]
  close $file
  set removed [regsub -all {\n    pin\("(?:VDD|VSS)"\) \{[^{}]*\}} $text "" text]
  if {$removed != 2} {
    error "views: found $removed supply pins in $lib, not 2"
  }
  set file [open $lib w]
  puts -nonewline $file $text
  close $file
  exit
}

# Constraints as signed off, with the port budgets resolved against this layout
source $::env(VIEW_SDC_SOURCE)
write_sdc -no_timestamp -digits 3 $::env(VIEW_SDC)
