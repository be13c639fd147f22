# Discard rule cones

# Ask the loop's outputs for less than the cones can reach, so that synthesis maps them for delay.
# The register block's outputs have most of a cycle.
create_clock -name cones -period 120
set_input_delay 0 -clock cones [all_inputs]
set_output_delay 0 -clock cones [get_ports {discard_n hold_n}]
set_output_delay -600 -clock cones [get_ports {discard_enable_next discard_enable read_data_8}]
set_load 3 [all_outputs]
