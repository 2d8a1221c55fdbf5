source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/top_checks.tcl
set out $::env(OUT_DIR)

read_verilog $out/1_synth.v
link_design $::env(DESIGN)
flow_settings
read_constraints $::env(SDC)
check_constrained {rst_n presetn}

report_stage $out/1_link
write_db $out/1_link.odb
