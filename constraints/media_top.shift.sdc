# clocks, all driven by the tester at the shift rate
create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

set media_channels {0 1 2 3 4 5 6 7}
foreach n $media_channels {
    create_clock -name media${n}_clk -period 5000 [get_ports media${n}_clk]
}
set_clock_uncertainty -setup 38 [get_clocks media*_clk]
set_clock_uncertainty -hold 10 [get_clocks media*_clk]

# mode
# scan shift: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# scan shift: the reset synchronizers pass their ports through and the SRAMs are idle
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# boundary
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl

# the tester drives inputs and strobes outputs at mid-cycle
set tester_delay 2500

# host interface
set host_inputs [get_ports {host_req_valid host_req_opcode* host_req_tag* host_req_addr* host_req_data* host_req_last host_cpl_ready host_cpl_credit}]
set host_outputs [get_ports {host_req_ready host_cpl_valid host_cpl_tag* host_cpl_status* host_cpl_data* host_cpl_last}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max $tester_delay $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max $tester_delay $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs

# top scan chain and the slices' core chains
set core_scan_in [get_ports {scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8] scan_in[10] scan_in[12] scan_in[14] scan_in[16]}]
set core_scan_out [get_ports {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8] scan_out[10] scan_out[12] scan_out[14] scan_out[16]}]
set_input_delay {*}$outside -max $tester_delay $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max $tester_delay $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out

# media channels, each with its media chain
foreach n $media_channels {
    set chain [expr {2 * $n + 1}]
    set media_inputs [get_ports [list media${n}_out_ready media${n}_in_valid media${n}_in_data* scan_in\[$chain\]]]
    set media_outputs [get_ports [list media${n}_out_valid media${n}_out_data* scan_out\[$chain\]]]
    set outside [at_mean_arrival media${n}_clk]
    set_input_delay {*}$outside -max $tester_delay $media_inputs
    set_input_delay {*}$outside -min 0 $media_inputs
    set_output_delay {*}$outside -max $tester_delay $media_outputs
    set_output_delay {*}$outside -min 0 $media_outputs
}

# resets
# In shift and capture the tester drives the resets, and the synchronizers pass
# them straight to the synchronous resets of both domains. Each reset path is
# held to the half period that the tester leaves every input of this mode,
# counted from the port, which also covers its paths into the media domains.
set_max_delay $tester_delay -ignore_clock_latency -from [get_ports {core_rst_n media*_rst_n}]
# no hold check on the asynchronous resets
set_false_path -hold -from [get_ports {core_rst_n media*_rst_n}]
