# kit
set platform_dir $::env(PLATFORM_DIR)
set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L

# floorplan
set core_utilization 0.51
# frozen with the RTL: the outline that 51% gave at the freeze, which the
# final revision keeps with every pin in place
set outline {127.872 127.980}
set utilization_limit 0.56
set keepout_share 0.08
set spine_strip 12.0
set macro_halo 2.0
set lookup_channel_density 0.45
set lookup_channel_least 6.0

# pins, west to east
set pin_layer M5
set media_pin_margin 5.0
set spine_ports {cpl_data* req_data* cpl_tag* cpl_status* cpl_last cpl_valid cpl_req cpl_grant req_credit
  core_clk core_rst_n scan_en test_mode req_tag* req_opcode* req_addr* req_valid req_last}
set media_ports {media_in_data* media_in_valid media_clk media_rst_n scan_in* scan_out* media_out_ready media_out_valid
  media_out_data*}

# scan: the clock of each chain and its scan_in and scan_out bit
set scan_chains {core_clk 0 media_clk 1}
set scan_stripes 8

# power grid
set tap_distance 25
set rail_layers {M1 M2}
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set supply_pin_layer M6

# placement
set place_density 0.62
set setup_margin 0.0

# clock tree, in ps
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 50
set hold_margin 10
# delay cells, barred but in hold repair; for scan links with their delay at FF in ps
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set scan_delay_cells {HB1xp67_ASAP7_75t_L 9 HB2xp67_ASAP7_75t_L 14 HB3xp67_ASAP7_75t_L 20 HB4xp67_ASAP7_75t_L 27}

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set routing_adjustment 0.25

# finishing: fillers without metal above the rails, so that they go in after routing
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# reports: the registers at the end of the match-and-issue decision
set match_issue_registers {u_order_unit.* u_order_unit.state*}
