module async_fifo #(
  parameter int WIDTH = 144,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic                  scan_en,
  input  logic                  wr_clk,
  input  logic                  wr_rst_n,
  input  logic                  wr_en,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_full,
  output logic [DEPTH_LOG2:0]   wr_level,
  input  logic                  rd_clk,
  input  logic                  rd_rst_n,
  input  logic                  rd_en,
  output logic [WIDTH-1:0]      rd_data,
  output logic                  rd_empty,
  output logic [DEPTH_LOG2:0]   rd_level
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int POINTER = DEPTH_LOG2 + 1;

  function automatic logic [POINTER-1:0] to_gray(input logic [POINTER-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER-1:0] to_binary(input logic [POINTER-1:0] gray);
    logic [POINTER-1:0] binary;
    binary[POINTER-1] = gray[POINTER-1];
    for (int bit_index = POINTER - 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // write pointer
  logic [POINTER-1:0] wr_binary;
  logic [POINTER-1:0] wr_gray;
  logic [POINTER-1:0] wr_binary_next;
  logic [POINTER-1:0] rd_gray_synced;
  logic [POINTER-1:0] rd_binary_synced;
  logic               wr_push;

  assign wr_push = wr_en & ~wr_full;
  assign wr_binary_next = wr_binary + POINTER'(wr_push);
  assign rd_binary_synced = to_binary(rd_gray_synced);

  // full is held high through reset so that no write is taken then
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray <= '0;
      wr_level <= '0;
      wr_full <= 1'b1;
    end else begin
      wr_binary <= wr_binary_next;
      wr_gray <= to_gray(wr_binary_next);
      wr_level <= wr_binary_next - rd_binary_synced;
      wr_full <= (wr_binary_next - rd_binary_synced) == POINTER'(DEPTH);
    end
  end

  // read pointer
  logic [POINTER-1:0] rd_binary;
  logic [POINTER-1:0] rd_gray;
  logic [POINTER-1:0] rd_binary_next;
  logic [POINTER-1:0] wr_gray_synced;
  logic [POINTER-1:0] wr_binary_synced;
  logic               rd_pop;

  assign rd_pop = rd_en & ~rd_empty;
  assign rd_binary_next = rd_binary + POINTER'(rd_pop);
  assign wr_binary_synced = to_binary(wr_gray_synced);

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
      rd_level <= '0;
      rd_empty <= 1'b1;
    end else begin
      rd_binary <= rd_binary_next;
      rd_gray <= to_gray(rd_binary_next);
      rd_level <= wr_binary_synced - rd_binary_next;
      rd_empty <= wr_binary_synced == rd_binary_next;
    end
  end

  // pointer crossings
  for (genvar bit_index = 0; bit_index < POINTER; bit_index++) begin : g_sync
    sync_bit u_wr_to_rd (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[bit_index]),
      .q     (wr_gray_synced[bit_index])
    );

    sync_bit u_rd_to_wr (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[bit_index]),
      .q     (rd_gray_synced[bit_index])
    );
  end

  // storage
  logic [WIDTH-1:0] words [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : g_word
    logic             load;
    logic [WIDTH-1:0] word;

    assign load = wr_push && (wr_binary[DEPTH_LOG2-1:0] == DEPTH_LOG2'(index));
    assign words[index] = word;

    if (WIDTH >= 16) begin : g_gated
      logic word_clk;

      clock_gate u_gate (
        .clk       (wr_clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= wr_data;
      end
    end else begin : g_plain
      always_ff @(posedge wr_clk) begin
        if (load) begin
          word <= wr_data;
        end
      end
    end
  end

  assign rd_data = words[rd_binary[DEPTH_LOG2-1:0]];

endmodule
