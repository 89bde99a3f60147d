// Two copies of chain_block on one chain with a flop of the top between them.
// The top ties the second copy's scan enable low, so that copy takes its
// functional input while the rest shift. The chain traces at five flops
// through both copies, and the shift must fail.
module broken_top (clock,
    scan_en,
    data,
    scan_in,
    scan_out);
 input clock;
 input scan_en;
 input data;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire first_out;
 wire top_stage;
 wire enable_low;

 chain_block u_block0 (.clock(clock),
    .scan_en(scan_en),
    .data(data),
    .scan_in({scan_in[0]}),
    .scan_out({first_out}));
 SDFHx1_ASAP7_75t_L top_flop (.CLK(clock),
    .QN(top_stage),
    .D(data),
    .SE(scan_en),
    .SI(first_out));
 TIELOx1_ASAP7_75t_L tie (.L(enable_low));
 chain_block u_block1 (.clock(clock),
    .scan_en(enable_low),
    .data(data),
    .scan_in({top_stage}),
    .scan_out({scan_out[0]}));
endmodule
