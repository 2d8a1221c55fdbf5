source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
set out $::env(OUT_DIR)

read_db $out/$::env(FINISH_IN).odb
flow_settings
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Fillers carry only the rails, in each threshold voltage so that every gap takes its neighbours'
# implant. Decap cells are left out, because their metal can break spacing to routed wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $out/8_final.odb
write_def $out/8_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out/8_final.v

# final timing at both corners from one extraction, read into each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/8_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/8_final.spef
}

report_stage $out/8_final
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 10 -digits 1 > $out/8_final_$corner.setup.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 > $out/8_final_$corner.hold.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/8_final.electrical.rpt
report_clock_skew -setup
report_clock_skew -hold
