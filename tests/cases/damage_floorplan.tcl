read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_db $::env(ODB)
set block [ord::get_db_block]

# one combining-buffer macro turned, so that its pins face away from its channel
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}

# one ingress pin moved to the south edge
set bpin [lindex [[$block findBTerm {chunk_data[0]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer 2000 0 2024 96

write_db $::env(DAMAGED)
