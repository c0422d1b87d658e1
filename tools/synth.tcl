# Synthesis of the flat block, run as: gatesyn tools/synth.tcl (settings from tools/flow.mk)
set top $::env(DESIGN_NAME)
set out $::env(SYNTH_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir $::env(PLATFORM_DIR)/lef
file mkdir $out

set_thread_count $::env(NUM_CORES)

# Slow corner, LVT first for the time unit, bank macro last
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_64x64.lib

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_64x64.lef

# Cells kept out of the netlist
# Flip-flops must have a scan twin (SDFH) and be LVT, latches and asynchronous
# flip-flops have none, and scan cells come in only when the layout swaps them.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4* DFFLQx4* DFFLQNx2* DFFLQNx3* DFFASRHQN* DHL* DLL* SDF*
  DFFLQN*_ASAP7_75t_R DFFLQN*_ASAP7_75t_SL
  DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_SL
}
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# Design
set defines {}
foreach define $::env(SYNTH_DEFINES) {
  lappend defines -define $define
}
read_rtl -top $top {*}$defines {*}$::env(SYNTH_FILES)
set_reset_inputs {rst_n axi_rst_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_L

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Synthesis aims 5% beyond the layout's late derate, for what placement loses: at the
# layout's own derate a 32-bit counter came out as a ripple chain 80 ps late once placed.
set_timing_derate -late 1.10 -cell_delay

# The event counters' increments still came out as carry chains that placement spread
# 20 to 50 ps past the clock; 100 ps more margin on them buys a faster adder.
set_path_margin -to [get_cells u_csr.counters*] 100

synthesize -stages $out/stages
write_hints $out/hints

write_netlist $out/$top.v
write_register_record -flat $out/$top.registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
