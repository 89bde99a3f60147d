module req_bcast (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               b_valid,
  input  logic [2:0]         b_opcode,
  input  logic [15:0]        b_tag,
  input  logic [33:0]        b_addr,
  input  logic [255:0]       b_data,
  input  logic               b_last,
  input  logic               b_first,
  input  logic               b_to_slice,
  input  logic [2:0]         b_slice,
  input  logic               next_beat_ready,
  output logic               b_take,

  input  logic [7:0]         req_credit,
  output logic [7:0]         req_valid,
  output logic [2:0]         req_opcode,
  output logic [15:0]        req_tag,
  output logic [33:0]        req_addr,
  output logic [255:0]       req_data,
  output logic               req_last,

  output logic [7:0][1:0]    credits
);

  // A request spends its credit on the first beat. The first beat of a write
  // leaves only when its second beat is already behind it, so the second
  // follows on the next cycle and never needs a credit of its own.
  logic has_credit;
  logic spend;

  assign has_credit = credits[b_slice] != 2'd0;
  assign b_take = b_valid & b_to_slice & (!b_first | (has_credit & (b_last | next_beat_ready)));
  assign spend = b_take & b_first;

  // credit counters
  for (genvar slice = 0; slice < 8; slice++) begin : g_credit
    logic taken;

    assign taken = spend && (b_slice == 3'(slice));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[slice] <= 2'd0;
      end else begin
        credits[slice] <= credits[slice] + 2'(req_credit[slice]) - 2'(taken);
      end
    end
  end

  // spine register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 8'h00;
    end else begin
      req_valid <= b_take ? (8'h01 << b_slice) : 8'h00;
    end
  end

  logic bus_clk;

  clock_gate u_bus_gate (
    .clk       (clk),
    .enable    (b_take),
    .scan_en   (scan_en),
    .gated_clk (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    req_opcode <= b_opcode;
    req_tag <= b_tag;
    req_addr <= b_addr;
    req_data <= b_data;
    req_last <= b_last;
  end

endmodule
