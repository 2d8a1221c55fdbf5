create_clock -name clk -period 1176 [get_ports clk]
set_propagated_clock [get_clocks clk]

# scan_en is left free, so that the views carry the checks of the scan_en and scan_in pins
