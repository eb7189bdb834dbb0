create_clock -name clk_core -period 0.3 [get_ports clk_core]
