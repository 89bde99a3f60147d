# a 20 ps clock, which no register path meets
create_clock -name clock -period 20 [get_ports clock]
set_input_delay 0 -clock clock [get_ports data_in]
set_output_delay 0 -clock clock [get_ports data_out]
