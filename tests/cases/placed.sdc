# Case design constraints

create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 100 -clock clk [get_ports d]
set_output_delay 100 -clock clk [get_ports q]

# Hold the unused register file inputs
set_case_analysis 0 [get_pins u_ram*/*_in*]
