# Flat timing case constraints, with every path into the first partition cut
create_clock -name clk -period 100 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_input_delay -clock clk 0 [get_ports d]
set_output_delay -clock clk 0 [get_ports q]
set_false_path -to [get_pins u_lane0/u_register/D]
