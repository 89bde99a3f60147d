# core clock, driven by the tester
create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# media clock, driven by the tester
create_clock -name media_clk -period 5000 [get_ports media_clk]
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

# shift mode: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# reset synchronizers pass the reset ports through and the SRAMs are held idle
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ports on core_clk
# The tester drives inputs and strobes outputs half a period from the edge.
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {req_valid req_opcode[*] req_tag[*] req_addr[*] req_data[*] req_last cpl_grant scan_in[0]}]
set core_outputs [get_ports {req_credit cpl_req cpl_valid cpl_tag[*] cpl_status[*] cpl_data[*] cpl_last scan_out[0]}]
set_input_delay {*}$core_outside -max 2500 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2500 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# ports on media_clk
set media_outside [at_mean_arrival media_clk]
set media_inputs [get_ports {media_out_ready media_in_valid media_in_data[*] scan_in[1]}]
set media_outputs [get_ports {media_out_valid media_out_data[*] scan_out[1]}]
set_input_delay {*}$media_outside -max 2500 $media_inputs
set_input_delay {*}$media_outside -min 0 $media_inputs
set_output_delay {*}$media_outside -max 2500 $media_outputs
set_output_delay {*}$media_outside -min 0 $media_outputs

# resets
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$media_outside 0 [get_ports media_rst_n]

# In shift and capture the tester drives the resets, and the synchronizers pass
# them straight to the synchronous resets of both domains. Each reset path is
# held to the half period that the tester leaves every input of this mode,
# counted from the port, which also covers its paths into the other domain.
set_max_delay 2500 -ignore_clock_latency -from [get_ports {core_rst_n media_rst_n}]
# no hold check on the asynchronous resets
set_false_path -hold -from [get_ports {core_rst_n media_rst_n}]

# crossings between core_clk and media_clk
# The chains stay within one domain, and the functional crossings keep the
# bound of the functional mode, one core period.
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks media_clk]
# as above, in the other direction
set_max_delay 941 -ignore_clock_latency -from [get_clocks media_clk] -to [get_clocks core_clk]
# the tester clocks are not related in phase, so no hold relation exists between them
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks media_clk]
# as above, in the other direction
set_false_path -hold -from [get_clocks media_clk] -to [get_clocks core_clk]
