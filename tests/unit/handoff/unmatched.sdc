# Port delays resolved to numbers, one on a port that the block lacks
set_units -time ps -capacitance fF
create_clock -name clock -period 500.0000 [get_ports {clock}]
set_input_delay 120.0000 -clock [get_clocks {clock}] -max [get_ports {data_in}]
set_input_delay 120.0000 -clock [get_clocks {clock}] -max [get_ports {data_valid}]
set_output_delay 80.0000 -clock [get_clocks {clock}] -max [get_ports {data_out}]
