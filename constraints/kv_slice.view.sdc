create_clock -name clk -period 1176 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_case_analysis 0 [get_ports scan_en]

# no driving cell or derate here, because the top applies its own to the arcs of the view
