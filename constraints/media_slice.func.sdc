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
# The top spends 55% of the period from its spine register to this pin and the
# slice 35% from the pin to its register. The rest, less the uncertainty, is
# the skew between the two levels, so each side is given 941 * 0.65 - 28 ps.
set core_outside [at_mean_arrival core_clk]
set spine_inputs [get_ports {req_valid req_opcode[*] req_tag[*] req_addr[*] req_data[*] req_last cpl_grant scan_in[0]}]
set spine_outputs [get_ports {req_credit cpl_req cpl_valid cpl_tag[*] cpl_status[*] cpl_data[*] cpl_last scan_out[0]}]
set_input_delay {*}$core_outside -max 584 $spine_inputs
set_input_delay {*}$core_outside -min 0 $spine_inputs
set_output_delay {*}$core_outside -max 584 $spine_outputs
set_output_delay {*}$core_outside -min 0 $spine_outputs

# media edge, on media_clk
# The top gives 500 ps to the outside of its media ports and about 30 ps to
# its port buffer and the 5 um strip between its edge and this pin.
set media_outside [at_mean_arrival media_clk]
set media_inputs [get_ports {media_out_ready media_in_valid media_in_data[*] scan_in[1]}]
set media_outputs [get_ports {media_out_valid media_out_data[*] scan_out[1]}]
set_input_delay {*}$media_outside -max 530 $media_inputs
set_input_delay {*}$media_outside -min 0 $media_inputs
set_output_delay {*}$media_outside -max 530 $media_outputs
set_output_delay {*}$media_outside -min 0 $media_outputs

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
