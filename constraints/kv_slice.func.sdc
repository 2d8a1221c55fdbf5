create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs come with a typical view only, so their own derate is doubled
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# scan held off in functional mode
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ingress and scan, from the top ports
set ingress [get_ports -filter "direction == input" {chunk_* append_* scan_in* scan_en}]
set_input_delay {*}$outside -max 750 $ingress
set_input_delay {*}$outside -min 0 $ingress

set port_outputs [get_ports {chunk_ready append_ready scan_out*}]
set_output_delay {*}$outside -max 840 $port_outputs
set_output_delay {*}$outside -min 0 $port_outputs

# center-facing edge, registers of the top
set center_inputs [get_ports {rst_n credit ack_valid* ack_entry* gather_query_* step_* scale_base*}]
set_input_delay {*}$outside -max 400 $center_inputs
set_input_delay {*}$outside -min 0 $center_inputs

set center_outputs [get_ports {egress_* gather_hit idle ack_dropped token_dropped}]
set_output_delay {*}$outside -max 650 $center_outputs
set_output_delay {*}$outside -min 0 $center_outputs
