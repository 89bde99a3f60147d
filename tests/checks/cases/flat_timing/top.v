module short_top (clock,
    data_in,
    data_out);
 input clock;
 input data_in;
 output data_out;

 wire launch;
 wire returned;

 DFFHQNx1_ASAP7_75t_L top_flop (.CLK(clock),
    .D(data_in),
    .QN(launch));
 short_block u_block0 (.clock(clock),
    .data_in(launch),
    .data_out(returned));
 DFFHQNx1_ASAP7_75t_L capture_flop (.CLK(clock),
    .D(returned),
    .QN(data_out));
endmodule
