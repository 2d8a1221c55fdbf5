source $::env(FLOW_DIR)/load.tcl
set out $::env(OUT_DIR)
set corner $::env(CORNER)
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $out}]

# the routed slice with its extracted parasitics, or an earlier stage with estimated ones
set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "8_final"}]
read_db $out/$source.odb
flow_settings
read_sdc $::env(VIEW_SDC)
if {$source eq "8_final"} {
  read_spef $out/8_final.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $views/$::env(DESIGN)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
}
