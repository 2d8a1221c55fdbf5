create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan_en is not held in this mode, so its paths to the scan flops' SE pins and the clock
# gates' test enables are timed here with every other input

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

# ports on clk, every chain but the pclk chain 36
set core_inputs [get_ports -filter "direction == input && full_name !~ apb_* && full_name != scan_in\[36\]" *]
set core_inputs [get_ports -filter "full_name != clk && full_name != pclk && full_name != rst_n && full_name != presetn" $core_inputs]
set core_outputs [get_ports -filter "direction == output && full_name !~ apb_* && full_name != scan_out\[36\]" *]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# ports on pclk, apb and chain 36
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[36]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[36]}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# resets
# rst_n and presetn are asserted asynchronously and released through kv_reset_sync,
# so their paths keep a bound of one core period and have no hold check
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# register transfer from pclk to clk
# the chains never mix the clocks, but the functional crossings stay in the netlist and keep
# the bounds of the functional mode
set_max_delay 1176 -ignore_clock_latency -from [get_clocks pclk] -to [get_cells u_config_core.u_request_sync.meta*]
set_false_path -hold -from [get_clocks pclk] -to [get_cells u_config_core.u_request_sync.meta*]
# held stable under the handshake, captured two core cycles after the request is synchronized
set transfer [get_cells {transfer_period* transfer_budget* transfer_scale_base* transfer_clear* transfer_reload*}]
set_max_delay 1176 -ignore_clock_latency -from $transfer -to [get_clocks clk]
set_false_path -hold -from $transfer -to [get_clocks clk]

# acknowledge, reload request, status and epoch from clk to pclk
# one kv_sync chain per bit, the epoch in Gray code and the status as sticky levels
set apb_sync [get_cells {u_apb_regs.u_ack_sync.meta* u_apb_regs.u_reload_sync.meta* u_apb_regs.g_status_sync*.meta* u_apb_regs.u_epoch_sync.meta*}]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to $apb_sync
set_false_path -hold -from [get_clocks clk] -to $apb_sync
