// A slice with the ports of media_slice whose completion request register
// is never reset, so it stays unknown after reset. The four-state check must
// fail on it.
module media_slice (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         req_valid,
  input  logic [2:0]   req_opcode,
  input  logic [15:0]  req_tag,
  input  logic [33:0]  req_addr,
  input  logic [255:0] req_data,
  input  logic         req_last,
  output logic         req_credit,
  output logic         cpl_req,
  input  logic         cpl_grant,
  output logic         cpl_valid,
  output logic [15:0]  cpl_tag,
  output logic [1:0]   cpl_status,
  output logic [127:0] cpl_data,
  output logic         cpl_last,
  input  logic         media_clk,
  input  logic         media_rst_n,
  output logic         media_out_valid,
  output logic [143:0] media_out_data,
  input  logic         media_out_ready,
  input  logic         media_in_valid,
  input  logic [143:0] media_in_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  logic credit_given;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      credit_given <= 1'b0;
    end else begin
      credit_given <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    cpl_req <= cpl_req & ~cpl_grant;
  end

  assign req_credit = core_rst_n & ~credit_given;
  assign cpl_valid = 1'b0;
  assign cpl_tag = '0;
  assign cpl_status = '0;
  assign cpl_data = '0;
  assign cpl_last = 1'b0;
  assign media_out_valid = 1'b0;
  assign media_out_data = '0;
  assign scan_out = '0;

endmodule
