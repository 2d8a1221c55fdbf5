source constraints/kv_write_scheduler.shift.sdc

# scan_en held at 1, which leaves its tree untimed in the shift mode
set_case_analysis 1 [get_ports scan_en]
