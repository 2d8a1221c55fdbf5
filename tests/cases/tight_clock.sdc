source constraints/kv_write_scheduler.func.sdc

# the core clock at 400 ps, a third of its period, which no register path of the block meets
create_clock -name clk -period 400 [get_ports clk]
