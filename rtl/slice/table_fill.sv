module table_fill (
  input  logic         clk,
  input  logic         rst_n,

  // blocked lookup
  input  logic         lookup_valid,
  input  logic         lookup_miss,
  input  logic [28:0]  lookup_block,
  input  logic [3:0]   lookup_usable,
  input  logic [31:0]  table_base,

  // table read frame
  output logic         table_request,
  output logic [31:0]  table_addr,
  output logic [3:0]   table_word,
  input  logic         table_sent,
  input  logic         table_data_valid,
  input  logic [127:0] table_data,
  input  logic         table_data_bad,

  // cache write and lookup update
  output logic         fill_write,
  output logic [1:0]   fill_way,
  output logic [63:0]  fill_word,
  output logic         fill_done,
  output logic [31:0]  fill_entry,
  output logic         fill_bad,
  output logic         miss_counted
);

  typedef enum logic [1:0] {
    FILL_IDLE,
    FILL_REQUEST,
    FILL_WAIT,
    FILL_WRITE
  } fill_state_t;

  fill_state_t fill_state;
  logic [1:0]  replace_count;

  assign miss_counted = (fill_state == FILL_IDLE) & lookup_valid & lookup_miss;
  assign table_request = fill_state == FILL_REQUEST;
  assign fill_write = (fill_state == FILL_WRITE) & ~fill_bad;
  assign fill_done = fill_state == FILL_WRITE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_state <= FILL_IDLE;
      replace_count <= '0;
    end else begin
      case (fill_state)
        FILL_IDLE: begin
          if (lookup_valid & lookup_miss) begin
            fill_state <= FILL_REQUEST;
          end
        end
        FILL_REQUEST: begin
          if (table_sent) begin
            fill_state <= FILL_WAIT;
          end
        end
        FILL_WAIT: begin
          if (table_data_valid) begin
            fill_state <= FILL_WRITE;
          end
        end
        default: begin
          fill_state <= FILL_IDLE;
          if (&lookup_usable) begin
            replace_count <= replace_count + 2'd1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (miss_counted) begin
      table_addr <= table_base + {9'd0, lookup_block[28:6]};
      table_word <= lookup_block[5:2];
    end
  end

  // The entry is registered as it arrives from the decoder, and the cache
  // word is formed from the register: tag, entry, way valid, zero, and byte
  // parity of bits [55:0].
  logic [55:0] body;
  logic [6:0]  parity;

  always_ff @(posedge clk) begin
    if (table_data_valid) begin
      fill_entry <= table_data[32*lookup_block[1:0] +: 32];
      fill_bad <= table_data_bad;
    end
  end

  assign body = {2'b00, 1'b1, fill_entry, lookup_block[28:8]};

  for (genvar byte_index = 0; byte_index < 7; byte_index++) begin : g_parity
    assign parity[byte_index] = ^body[8*byte_index +: 8];
  end

  assign fill_word = {parity, 1'b0, body};

  // first way without a usable entry, else the rotating choice
  always_comb begin
    fill_way = replace_count;
    for (int way = 3; way >= 0; way--) begin
      if (!lookup_usable[way]) begin
        fill_way = 2'(way);
      end
    end
  end

endmodule
