# Small design for the idle power check

create_clock -name core_clk -period 677.9 [get_ports core_clk]
set_input_delay 100 -clock core_clk [get_ports {data_in enable}]
set_output_delay 100 -clock core_clk [get_ports data_out]
set_load 5 [all_outputs]
