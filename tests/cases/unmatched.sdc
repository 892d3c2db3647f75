create_clock -name clk -period 8.333 [get_ports clk]
set_input_delay 1.0 -clock clk [get_ports smp_valid_typo]
