# Port budgets still taken from the sign-off command's helper
create_clock -name clock -period 500.0000 [get_ports {clock}]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clock]
set_input_delay 120.0000 -clock [get_clocks {clock}] -max -reference_pin [get_pins {u_register/CLK}] [get_ports {data_in}]
set_output_delay {*}$outside -max 80 [get_ports {data_out}]
