`verilator_config

tracing_off -file "*/tb/kv_write_scheduler_tb.sv"
tracing_off -file "*/tb/kv_ref_pkg.sv"
tracing_off -file "*/tests/power/*"
tracing_off -file "*/tests/scan/*"
tracing_off -file "*/cells.v"
no_inline -module "kv_slice"
