source $::env(FLOW_DIR)/load.tcl
set out $::env(OUT_DIR)
set corner $::env(CORNER)

read_db $out/8_final.odb
flow_settings
read_sdc $::env(VIEW_SDC)
read_spef $out/8_final.spef

write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $out/$::env(DESIGN)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN).lef
}
