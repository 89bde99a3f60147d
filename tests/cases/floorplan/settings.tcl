set core_utilization 0.51
set utilization_limit 0.56
set keepout_share 0.08
set spine_strip 12.0
set macro_halo 2.0
set pin_layer M5
set media_pin_margin 5.0
set spine_ports {req_data* core_clk scan_in* scan_out*}
set media_ports {media_out_data* media_clk}
set supply_pin_layer M6
set signal_layers M2-M7
set scan_chains {core_clk 0}
