module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_held;
  logic released;

  // The first stage is cleared and the second is set, so that each QN output
  // has the right sense and no inverter sits in the chain. These two are the
  // only asynchronous flops and stay off the scan chains.
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n_in),
    .SETN   (1'b1),
    .QN     (first_held)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (first_held),
    .RESETN (1'b1),
    .SETN   (rst_n_in),
    .QN     (released)
  );

  assign rst_n_out = test_mode ? rst_n_in : released;

endmodule
