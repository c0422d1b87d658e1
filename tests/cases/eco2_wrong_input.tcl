# deliberate test bug: the reset-entry change with one spare input on the wrong net.
# The gate of the write readies takes the core domain's reset instead of the AXI4-Lite
# domain's, which equivalence with the synthesized quire_sb_wc_eco2 netlist must refuse.

set eco_gates {
  {store_ready   OR2x2_ASAP7_75t_R _39421_
    {A pin:_39421_/A B pin:_44014_/Y}
    {Y eco2_store_ready_n}}
  {write_ready   OR2x2_ASAP7_75t_R _39419_
    {A pin:_39419_/A B pin:_44014_/Y}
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
