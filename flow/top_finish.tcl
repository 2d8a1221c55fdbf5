source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/top_checks.tcl
set out $::env(OUT_DIR)

read_db $out/$::env(FINISH_IN).odb
flow_settings
set ::clock_tree_built 1
read_constraints $::env(SDC)

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $out/7_final.odb
write_def $out/7_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out/7_final.v

# the top's own nets; each slice's parasitics come from its own SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/7_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/7_final.spef
}

report_stage $out/7_final
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 10 -digits 1 > $out/7_final_$corner.setup.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 > $out/7_final_$corner.hold.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/7_final.electrical.rpt
report_clock_latency -clock clk -include_internal_latency -digits 1 > $out/7_final.latency.rpt
