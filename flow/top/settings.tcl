source $platform/setRC.tcl

# DFFHQx4 and the latches have no scan twin, and the RVT cells serve the port drivers only
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DHL* DLL* SDFL* DFFASRHQN*}

# Repeaters stay LVT. The spine's long nets take thousands of them, which in
# SLVT would pass the limit of a quarter of the cells.
set_dont_use {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL}

set_routing_layers -signal M2-M7 -clock M4-M7

# scan: the top's own chain, its scan_in and scan_out bit
set scan_clock core_clk
set scan_bit 16
set scan_stripe_width 20.0

# clock tree, in ps
# The platform's clock wire value is an average over M1 to M7, while the tree
# is routed on M4 and above.
set clock_wire_layer M5
set_wire_rc -clock -layer $clock_wire_layer
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 50
set hold_margin 10

# Hold repair may use the delay cells, which the bar on weak cells above
# holds back. Every media input needs about 105 ps at SS before the slice's
# hold at its pin, because its budget counts from the clock port while the
# slice's registers sit behind their own insertion delay, and plain buffers
# for all 1,168 of them passed the repair's default share of new cells.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# for scan links, with their delay at FF in ps
set scan_delay_cells {HB1xp67_ASAP7_75t_L 9 HB2xp67_ASAP7_75t_L 14 HB3xp67_ASAP7_75t_L 20 HB4xp67_ASAP7_75t_L 27}
set hold_buffer_percent 60

# routing
set routing_adjustment 0.2

# finishing: fillers without metal above the rails, so that they go in after routing
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set tap_cell TAPCELL_ASAP7_75t_L
