module chain_block (clock,
    scan_en,
    data,
    scan_in,
    scan_out);
 input clock;
 input scan_en;
 input data;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire stage1;
 wire stage2;

 SDFHx1_ASAP7_75t_L flop1 (.CLK(clock),
    .QN(stage1),
    .D(data),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L flop2 (.CLK(clock),
    .QN(stage2),
    .D(data),
    .SE(scan_en),
    .SI(stage1));
 BUFx2_ASAP7_75t_L output1 (.A(stage2),
    .Y(scan_out[0]));
endmodule
