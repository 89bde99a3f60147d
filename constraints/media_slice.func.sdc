# core clock
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# media clock
create_clock -name media_clk -period 1250 [get_ports media_clk]
set_clock_uncertainty -setup 38 [get_clocks media_clk]
set_clock_uncertainty -hold 10 [get_clocks media_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM models have a typical view only, so they are derated by 10% at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# functional mode: scan shift off, reset synchronizers and SRAM enables in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# spine edge, on core_clk
# Each group's delay is the latest arrival that the routed top gives the pin,
# counted from the slice's mean clock arrival, with half of the time that
# neither level uses on it and never less than 20 ps. A minimum is the
# earliest arrival less 10 ps and less the delay of the driving cell above,
# which the timer adds to every input delay.
set core_outside [at_mean_arrival core_clk]
foreach {ports delay} {
    req_valid 525
    {req_opcode[*]} 555
    req_last 600
    {req_tag[*]} 640
    {req_addr[*]} 615
    {req_data[*]} 655
    cpl_grant 470
} {
    set_input_delay {*}$core_outside -max $delay [get_ports $ports]
    set_input_delay {*}$core_outside -min 0 [get_ports $ports]
}

# outputs, likewise from the top's path behind the pin to its capture register
foreach {ports delay} {
    req_credit 615
    cpl_req 695
    cpl_valid 715
    {cpl_data[*]} 675
    {cpl_tag[*]} 665
    {cpl_status[*]} 640
    cpl_last 655
} {
    set_output_delay {*}$core_outside -max $delay [get_ports $ports]
    set_output_delay {*}$core_outside -min 0 [get_ports $ports]
}

# media edge, on media_clk
# The top has no register on a media clock, so the device's 500 ps count from
# the clock at the die pin. These delays count from the clock at this pin in
# the same way, and this slice's own insertion delay is charged to its paths.
# A maximum is the routed top's latest arrival plus 20 ps, or its strip behind
# an output with the device's 500 ps plus 20 ps. A minimum is taken as on the
# spine edge.
foreach {ports max min} {
    {media_in_data[*]} 755 35
    media_in_valid 675 30
    media_out_ready 730 45
} {
    set_input_delay -clock media_clk -max $max [get_ports $ports]
    set_input_delay -clock media_clk -min $min [get_ports $ports]
}
set media_outputs [get_ports {media_out_valid media_out_data[*]}]
set_output_delay -clock media_clk -max 595 $media_outputs
set_output_delay -clock media_clk -min 0 $media_outputs

# scan ports, on the budget of the edge that each chain belongs to
set media_outside [at_mean_arrival media_clk]
set_input_delay {*}$core_outside -max 584 [get_ports {scan_in[0]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$core_outside -max 584 [get_ports {scan_out[0]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$media_outside -max 530 [get_ports {scan_in[1]}]
set_input_delay {*}$media_outside -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$media_outside -max 530 [get_ports {scan_out[1]}]
set_output_delay {*}$media_outside -min 0 [get_ports {scan_out[1]}]

# resets
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$media_outside 0 [get_ports media_rst_n]

# Each reset port is asserted at any time and released through the two-stage
# synchronizer of its domain, so its paths are bounded to one period of that
# domain in place of the clock's check.
set_max_delay 941 -ignore_clock_latency -from [get_ports core_rst_n]
# no hold check on the asynchronous core reset, which the synchronizer samples
set_false_path -hold -from [get_ports core_rst_n]
# bounded as the core reset, on the media period
set_max_delay 1250 -ignore_clock_latency -from [get_ports media_rst_n]
# no hold check on the asynchronous media reset, which the synchronizer samples
set_false_path -hold -from [get_ports media_rst_n]

# crossings between core_clk and media_clk
# Every crossing goes through a synchronizer or a FIFO word that a synchronized
# pointer qualifies. The data path is held to one core period, the shorter of
# the two, so that consecutive Gray codes and FIFO words never overtake.
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks media_clk]
# as above, in the other direction
set_max_delay 941 -ignore_clock_latency -from [get_clocks media_clk] -to [get_clocks core_clk]
# the clocks are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks media_clk]
# as above, in the other direction
set_false_path -hold -from [get_clocks media_clk] -to [get_clocks core_clk]
