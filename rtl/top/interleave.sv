module interleave (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rx_valid,
  input  logic [2:0]   rx_opcode,
  input  logic [15:0]  rx_tag,
  input  logic [33:0]  rx_addr,
  input  logic [255:0] rx_data,
  input  logic         rx_last,
  output logic         rx_take,

  output logic         b_valid,
  output logic [2:0]   b_opcode,
  output logic [15:0]  b_tag,
  output logic [33:0]  b_addr,
  output logic [255:0] b_data,
  output logic         b_last,
  output logic         b_first,
  output logic         b_to_slice,
  output logic [2:0]   b_slice,
  input  logic         b_take
);

  // slice select
  logic [3:0]  target;
  logic        memory_op;
  logic        config_op;
  logic        to_slice;
  logic [2:0]  slice;

  assign target = rx_addr[15:12];
  assign memory_op = (rx_opcode == 3'd0) || (rx_opcode == 3'd1);
  assign config_op = (rx_opcode == 3'd2) || (rx_opcode == 3'd3);
  assign to_slice = memory_op || (config_op && !target[3]);
  // block bits 2:0, 10:8 and 18:16 of the line address
  assign slice = memory_op ? (rx_addr[4:2] ^ rx_addr[12:10] ^ rx_addr[20:18]) : target[2:0];

  // A beat that follows one without last belongs to the same request and
  // keeps its route, whatever its own fields decode to.
  logic follow;
  logic load;

  assign rx_take = rx_valid & (!b_valid | b_take);
  assign load = rx_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      follow <= 1'b0;
      b_first <= 1'b1;
      b_to_slice <= 1'b0;
      b_slice <= 3'd0;
    end else begin
      if (!b_valid | b_take) begin
        b_valid <= rx_valid;
      end
      if (load) begin
        follow <= !rx_last;
        b_first <= !follow;
        if (!follow) begin
          b_to_slice <= to_slice;
          b_slice <= slice;
        end
      end
    end
  end

  // beat bank
  logic beat_clk;

  clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    b_opcode <= rx_opcode;
    b_tag <= rx_tag;
    b_addr <= rx_addr;
    b_data <= rx_data;
    b_last <= rx_last;
  end

endmodule
