source $::env(FLOW_DIR)/load.tcl
set out $::env(OUT_DIR)

read_db $out/$::env(ECO_IN).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/$::env(ECO_OUT).spef
