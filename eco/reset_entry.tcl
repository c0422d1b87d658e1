# Ready and valid outputs closed at reset entry, on quire_sb_wc_eco1's spare cells
# (quire_sb_wc_eco2)
#
# Each output register is cleared only at the end of the first cycle in which its
# domain's internal reset is high, so the output is now gated by that reset. Existing
# nets are named by a pin on them in quire_sb_wc_eco1's final netlist, taken before
# any change:
#
#   _44014_/Y       the core domain's internal reset (synchronizer and test_mode)
#   _45403_/Y       the AXI4-Lite domain's internal reset
#   _39421_         INVx2 from ready_q's QN that drives st_ready, and the two
#                   acceptance terms with st_valid
#   _39419_         INV from the awready register's QN that drives s_axi_awready,
#                   s_axi_wready and the write handshake terms
#   _39420_         INV from the arready register's QN that drives s_axi_arready
#                   and the read handshake terms
#   output4958      the s_axi_bvalid port buffer, and output4992 the s_axi_rvalid
#                   one; bvalid and rvalid are gated at the port only, as the RTL
#                   keeps the registers' own values for their next states
#
# A register's QN or'ed with the reset, through the existing inverter, gives the
# register ANDed with the reset's inverse. Each gate: name, master, the instance
# that it is placed near, its inputs as {pin source}, and its output.

set eco_gates {
  {store_ready   OR2x2_ASAP7_75t_R _39421_
    {A pin:_39421_/A B pin:_44014_/Y}
    {Y eco2_store_ready_n}}
  {write_ready   OR2x2_ASAP7_75t_R _39419_
    {A pin:_39419_/A B pin:_45403_/Y}
    {Y eco2_write_ready_n}}
  {read_ready    OR2x2_ASAP7_75t_R _39420_
    {A pin:_39420_/A B pin:_45403_/Y}
    {Y eco2_read_ready_n}}
  {write_valid   NOR2x1_ASAP7_75t_R output4958
    {A pin:_39423_/A B pin:_45403_/Y}
    {Y eco2_write_valid}}
  {read_valid    NOR2x1_ASAP7_75t_R output4992
    {A pin:_39422_/A B pin:_45403_/Y}
    {Y eco2_read_valid}}
}

set eco_moves {
  {_39421_ A eco2_store_ready_n}
  {_39419_ A eco2_write_ready_n}
  {_39420_ A eco2_read_ready_n}
  {output4958 A eco2_write_valid}
  {output4992 A eco2_read_valid}
}
