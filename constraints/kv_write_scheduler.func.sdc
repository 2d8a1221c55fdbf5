create_clock -name clk -period 1176 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan held off in functional mode
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# The kit's cells carry their 320 ps transition limit on their output pins only, and the slices'
# timing views carry none, so without a limit of the design's own the slices' input pins had none:
# on run X's first global route the gather query broadcast, acknowledgment and credit nets reached
# 204 slice pins at up to 1,839 ps, which the views' fixed setup times do not see: flat timing read
# -265.0 ps into slice 7's query registers where the top alone read -6.2 ps at worst on its paths
# to the slices' query pins (runs/run_x.rst). The limit here is the kit's, on every pin.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# ingress, beside each slice
set ingress [get_ports {chunk_valid* chunk_data* chunk_rope* chunk_header* append_valid* append_data* append_rope* append_header*}]
set_input_delay {*}$core -max 470 $ingress
set_input_delay {*}$core -min 0 $ingress
set_output_delay {*}$core -max 530 [get_ports {chunk_ready* append_ready*}]
set_output_delay {*}$core -min 0 [get_ports {chunk_ready* append_ready*}]

# write ports and acknowledgments, east edge
set_output_delay {*}$core -max 530 [get_ports {wr_valid* wr_addr* wr_data* wr_tag*}]
set_output_delay {*}$core -min 0 [get_ports {wr_valid* wr_addr* wr_data* wr_tag*}]
set_input_delay {*}$core -max 470 [get_ports {wr_ready* ack_valid* ack_tag*}]
set_input_delay {*}$core -min 0 [get_ports {wr_ready* ack_valid* ack_tag*}]

# gather, west edge middle
set_input_delay {*}$core -max 640 [get_ports {gather_query_valid gather_query_page*}]
set_input_delay {*}$core -min 0 [get_ports {gather_query_valid gather_query_page*}]
set_output_delay {*}$core -max 530 [get_ports gather_query_ready]
set_output_delay {*}$core -min 0 [get_ports gather_query_ready]
set_output_delay {*}$core -max 590 [get_ports {gather_resp_valid gather_resp_hold}]
set_output_delay {*}$core -min 0 [get_ports {gather_resp_valid gather_resp_hold}]

# scan ports, timed in functional mode like any other port
# chain 36 is the pclk chain at the north end, every other chain is on clk
set clk_scan_in [get_ports -filter "direction == input && full_name != scan_in\[36\]" {scan_in* scan_en}]
set clk_scan_out [get_ports -filter "full_name != scan_out\[36\]" scan_out*]
set_input_delay {*}$core -max 470 $clk_scan_in
set_input_delay {*}$core -min 0 $clk_scan_in
set_output_delay {*}$core -max 530 $clk_scan_out
set_output_delay {*}$core -min 0 $clk_scan_out
set_input_delay {*}$apb -max 470 [get_ports {scan_in[36]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$apb -max 530 [get_ports {scan_out[36]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[36]}]

# apb, north edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# resets
# rst_n and presetn are asserted asynchronously and released through kv_reset_sync,
# so their paths are bounded to one core period and have no hold check
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# register transfer from pclk to clk
# the request crosses through a kv_sync chain, bounded to one core period with no hold check,
# and the scan path into its first stage keeps its own checks
set_max_delay 1176 -ignore_clock_latency -from [get_clocks pclk] -to [get_cells u_config_core.u_request_sync.meta*]
set_false_path -hold -from [get_clocks pclk] -to [get_cells u_config_core.u_request_sync.meta*]
# the transfer register is held stable from before the request rises until the synchronized
# acknowledge falls, and the core captures it two core cycles after the request is synchronized,
# so the bound keeps its wires shorter than the request's path and no hold check is needed
set transfer [get_cells {transfer_period* transfer_budget* transfer_scale_base* transfer_clear* transfer_reload*}]
set_max_delay 1176 -ignore_clock_latency -from $transfer -to [get_clocks clk]
set_false_path -hold -from $transfer -to [get_clocks clk]

# acknowledge, reload request, status and epoch from clk to pclk
# each bit crosses through its own kv_sync chain, the epoch in Gray code and the status as sticky
# levels, so the first stages are bounded to one core period and have no hold check
set apb_sync [get_cells {u_apb_regs.u_ack_sync.meta* u_apb_regs.u_reload_sync.meta* u_apb_regs.g_status_sync*.meta* u_apb_regs.u_epoch_sync.meta*}]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to $apb_sync
set_false_path -hold -from [get_clocks clk] -to $apb_sync
