module host_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic [2:0]   host_req_opcode,
  input  logic [15:0]  host_req_tag,
  input  logic [33:0]  host_req_addr,
  input  logic [255:0] host_req_data,
  input  logic         host_req_last,

  output logic         rx_valid,
  output logic [2:0]   rx_opcode,
  output logic [15:0]  rx_tag,
  output logic [33:0]  rx_addr,
  output logic [255:0] rx_data,
  output logic         rx_last,
  input  logic         rx_take
);

  localparam int BEAT = 3 + 16 + 34 + 256 + 1;

  logic [BEAT-1:0] incoming;
  logic [BEAT-1:0] head;
  logic [BEAT-1:0] skid;
  logic            skid_valid;
  logic            accept;
  logic            head_free;
  logic            head_load;
  logic            skid_load;
  logic            skid_valid_next;

  assign incoming = {host_req_opcode, host_req_tag, host_req_addr, host_req_data, host_req_last};
  assign {rx_opcode, rx_tag, rx_addr, rx_data, rx_last} = head;

  // ready is low while the skid register is full, so a beat taken while the
  // head stalls always finds the skid register empty
  assign accept = host_req_valid & host_req_ready;
  assign head_free = !rx_valid | rx_take;
  assign head_load = head_free & (skid_valid | accept);
  assign skid_load = accept & !head_free;
  assign skid_valid_next = skid_valid ? !head_free : skid_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
      skid_valid <= 1'b0;
      host_req_ready <= 1'b0;
    end else begin
      if (head_free) begin
        rx_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      host_req_ready <= !skid_valid_next;
    end
  end

  // head and skid banks
  logic head_clk;
  logic skid_clk;

  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= skid_valid ? skid : incoming;
  end

  always_ff @(posedge skid_clk) begin
    skid <= incoming;
  end

endmodule
