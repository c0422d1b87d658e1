# deliberate test bug: the patch for CTRL.COMBINE_OFF with one spare input on the wrong net.
# The bit's register loads write data bit 0 (the net that CTRL.ENABLE's register takes) for bit 1,
# which equivalence with the synthesized quire_sb_wc_eco1 netlist must refuse.

set eco_gates {
  {bit         SDFHx1_ASAP7_75t_L u_csr.enable$_DFFE_PP_
    {D eco_bit_next CLK pin:u_csr.enable$_DFFE_PP_/CLK
     SE pin:u_csr.enable$_DFFE_PP_/SE SI pin:u_csr.enable$_DFFE_PP_/SI}
    {QN eco_bit_n}}
  {bit_inv     INVx1_ASAP7_75t_R u_csr.enable$_DFFE_PP_
    {A eco_bit_n}
    {Y eco_bit}}
  {bit_load    AO32x1_ASAP7_75t_R u_csr.enable$_DFFE_PP_
    {A1 pin:_59943_/B2 A2 pin:_45556_/A2 A3 pin:_48528_/B B1 pin:_59943_/A1 B2 eco_bit}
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
