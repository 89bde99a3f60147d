// A chain of four scan flops in which the third has its scan enable tied low,
// so it takes its functional input while the others shift. The chain traces
// at four flops, and the shift must fail.
module broken_enable (clock,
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
 wire stage3;
 wire stage4;
 wire enable_low;

 BUFx2_ASAP7_75t_L input1 (.A(scan_in[0]),
    .Y(net1));
 SDFHx1_ASAP7_75t_L flop1 (.CLK(clock),
    .QN(stage1),
    .D(data),
    .SE(scan_en),
    .SI(net1));
 SDFHx1_ASAP7_75t_L flop2 (.CLK(clock),
    .QN(stage2),
    .D(data),
    .SE(scan_en),
    .SI(stage1));
 TIELOx1_ASAP7_75t_L tie (.L(enable_low));
 SDFHx1_ASAP7_75t_L flop3 (.CLK(clock),
    .QN(stage3),
    .D(data),
    .SE(enable_low),
    .SI(stage2));
 SDFHx1_ASAP7_75t_L flop4 (.CLK(clock),
    .QN(stage4),
    .D(data),
    .SE(scan_en),
    .SI(stage3));
 BUFx2_ASAP7_75t_L output1 (.A(stage4),
    .Y(scan_out[0]));
endmodule
