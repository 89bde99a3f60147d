module short_block (clock,
    data_in,
    data_out);
 input clock;
 input data_in;
 output data_out;

 wire stage;
 wire inverted;

 DFFHQNx1_ASAP7_75t_L in_flop (.CLK(clock),
    .D(data_in),
    .QN(stage));
 INVx1_ASAP7_75t_L inverter (.A(stage),
    .Y(inverted));
 DFFHQNx1_ASAP7_75t_L out_flop (.CLK(clock),
    .D(inverted),
    .QN(data_out));
endmodule
