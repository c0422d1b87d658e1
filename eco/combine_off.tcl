# CTRL.COMBINE_OFF on the final drop's spare cells (quire_sb_wc_eco1)
#
# Written from the points that the new register reaches in the synthesized
# quire_sb_wc_eco1 netlist (make eco-cones REVISION=quire_sb_wc_eco1): the
# register itself, the store-in register that records a lookup in flight at
# acceptance, and read data bit 1. Existing nets are named by a pin on them in
# quire_sb_wc's final netlist, "pin:INSTANCE/PIN", taken before any change:
#
#   _59943_ drives CTRL.ENABLE's register: B2 is its load term (a write of CTRL
#           byte 0, or the AXI domain's reset) and A1 that term's inverse
#   _45556_ drives read data bit 1: A2 is the inverse of the AXI domain's reset
#           and A3 the read value of bit 1
#   _48531_ takes s_axi_wdata[1] behind its input buffer on A, for core_data[1]
#   _45539_ takes CTRL's read select for bit 0 on B1 and B2
#
# stage_lookup_q is clocked through a clock gate that the store's acceptance
# opens, so its data input is ORed with the bit as it stands.
#
# Each gate: name, master, the instance that it is placed near, its inputs as
# {pin source}, and its output. Each move takes an existing pin off its net and
# onto a new one.

set eco_gates {
  {bit         SDFHx1_ASAP7_75t_L u_csr.enable$_DFFE_PP_
    {D eco_bit_next CLK pin:u_csr.enable$_DFFE_PP_/CLK
     SE pin:u_csr.enable$_DFFE_PP_/SE SI pin:u_csr.enable$_DFFE_PP_/SI}
    {QN eco_bit_n}}
  {bit_inv     INVx1_ASAP7_75t_R u_csr.enable$_DFFE_PP_
    {A eco_bit_n}
    {Y eco_bit}}
  {bit_load    AO32x1_ASAP7_75t_R u_csr.enable$_DFFE_PP_
    {A1 pin:_59943_/B2 A2 pin:_45556_/A2 A3 pin:_48531_/A B1 pin:_59943_/A1 B2 eco_bit}
    {Y eco_bit_next}}
  {hold        OR2x2_ASAP7_75t_R u_store_in.g_combine.stage_lookup_q$_DFFE_PP_
    {A pin:u_store_in.g_combine.stage_lookup_q$_DFFE_PP_/D B eco_bit}
    {Y eco_hold_next}}
  {read_select AND2x2_ASAP7_75t_R u_csr.s_axi_rdata[1]$_DFFE_PP_
    {A pin:_45539_/B1 B pin:_45539_/B2}
    {Y eco_read_select}}
  {read        AO21x1_ASAP7_75t_R u_csr.s_axi_rdata[1]$_DFFE_PP_
    {A1 eco_read_select A2 eco_bit B pin:_45556_/A3}
    {Y eco_read_value}}
}

# The new register goes into the scan chain just ahead of CTRL.ENABLE's.
set eco_moves {
  {u_store_in.g_combine.stage_lookup_q$_DFFE_PP_ D eco_hold_next}
  {_45556_ A3 eco_read_value}
  {u_csr.enable$_DFFE_PP_ SI eco_bit_n}
}
set eco_scan_register bit
