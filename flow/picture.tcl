# Picture of the placed design for the run records

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(PICTURE_DEF)

# The grid would hide the cells: drop its wires from this session's copy.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
}

save_image -resolution 0.25 $::env(PICTURE_PNG)
