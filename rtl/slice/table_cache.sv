module table_cache
  import slice_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // next request from req_in
  input  logic        next_valid,
  input  op_t         next_op,
  input  logic [15:0] next_tag,
  input  logic [33:0] next_addr,
  input  logic [1:0]  next_slot,
  input  logic [31:0] next_data,
  output logic        next_take,

  // gap move, entering as a request of its own
  input  logic        move_request,
  input  logic [30:0] move_key,
  output logic        move_taken,
  input  logic        park_request,
  input  logic [2:0]  park_region,
  input  logic        hold_writes,

  // fill from table_fill
  input  logic        fill_write,
  input  logic [1:0]  fill_way,
  input  logic [63:0] fill_word,
  input  logic        fill_done,
  input  logic [31:0] fill_entry,
  input  logic        fill_bad,
  input  logic        clear,

  // lookup register
  output logic        lookup_valid,
  output logic        lookup_read,
  output logic        lookup_write,
  output logic        lookup_cfg_read,
  output logic        lookup_cfg_write,
  output logic        lookup_other,
  output logic        lookup_move,
  output logic        lookup_miss,
  output logic        lookup_bad,
  output logic [30:0] lookup_key,
  output logic [1:0]  lookup_line,
  output logic [15:0] lookup_tag,
  output logic [1:0]  lookup_slot,
  output logic [11:0] lookup_index,
  output logic [31:0] lookup_data,
  output logic [28:0] lookup_block,
  output logic [3:0]  lookup_usable,
  input  logic        accept,

  output logic        sweep_done
);

  // Clearing sweep after reset, and again when the table moves: a new
  // TABLE_BASE makes every cached entry stale.
  logic [8:0] sweep_count;
  logic       sweeping;

  assign sweeping = ~sweep_count[8];
  assign sweep_done = sweep_count[8];

  always_ff @(posedge clk) begin
    if (!rst_n | clear) begin
      sweep_count <= '0;
    end else if (sweeping) begin
      sweep_count <= sweep_count + 9'd1;
    end
  end

  // read stage
  logic        rd_valid;
  op_t         rd_op;
  logic [15:0] rd_tag;
  logic [33:0] rd_addr;
  logic [1:0]  rd_slot;
  logic [31:0] rd_data;
  logic        rd_fresh;
  logic        rd_lookup;
  logic        rd_advance;
  logic        rd_load;
  logic        reread;
  logic        lookup_free;
  logic        next_ready;

  // A request in the read stage stays there in the cycle in which a new
  // TABLE_BASE takes effect, so that it reads its set again after the sweep.
  assign rd_lookup = (rd_op == OP_READ) | (rd_op == OP_WRITE);
  assign lookup_free = ~lookup_valid | accept;
  assign rd_advance = rd_valid & (rd_fresh | ~rd_lookup) & lookup_free & ~sweeping & ~clear;
  assign rd_load = (~rd_valid | rd_advance) & ~sweeping;
  assign next_ready = next_valid & ~(hold_writes & (next_op == OP_WRITE));
  assign move_taken = rd_load & move_request;
  assign next_take = rd_load & ~move_request & next_ready;

  // A held request whose data was spent on a speculative read of the next
  // one reads its own set again. A fill write also spoils the held data.
  assign reread = rd_valid & ~rd_fresh & rd_lookup & ~fill_write & ~sweeping;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_fresh <= 1'b0;
    end else begin
      if (rd_load) begin
        rd_valid <= move_request | next_ready;
        rd_fresh <= ~fill_write & ~reread & ~clear;
      end else begin
        rd_fresh <= reread & ~clear;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move_taken) begin
      rd_op <= OP_MOVE;
      rd_addr <= {3'b000, move_key};
    end else if (next_take) begin
      rd_op <= next_op;
      rd_tag <= next_tag;
      rd_addr <= next_addr;
      rd_slot <= next_slot;
      rd_data <= next_data;
    end
  end

  // table SRAMs
  logic [7:0]       table_addr;
  logic             read_enable;
  logic [3:0][63:0] way_word;

  always_comb begin
    if (sweeping) begin
      table_addr = sweep_count[7:0];
    end else if (fill_write) begin
      table_addr = lookup_block[7:0];
    end else if (reread) begin
      table_addr = rd_addr[12:5];
    end else begin
      table_addr = next_addr[12:5];
    end
  end

  assign read_enable = ~sweeping & ~fill_write & (reread | next_valid);

  for (genvar way = 0; way < 4; way++) begin : g_way
    logic way_write;

    assign way_write = sweeping | (fill_write & (fill_way == 2'(way)));

    sram_256x64 u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .enable    (way_write | read_enable),
      .write     (way_write),
      .addr      (table_addr),
      .wdata     (sweeping ? 64'd0 : fill_word),
      .rdata     (way_word[way])
    );
  end

  // tag compare, parity and way select
  logic [3:0]  usable;
  logic [3:0]  way_hit;
  logic        hit;
  logic [31:0] entry;

  for (genvar way = 0; way < 4; way++) begin : g_compare
    logic [6:0] parity_ok;

    for (genvar byte_index = 0; byte_index < 7; byte_index++) begin : g_parity
      assign parity_ok[byte_index] = (^way_word[way][8*byte_index +: 8]) == way_word[way][57+byte_index];
    end

    assign usable[way] = way_word[way][53] & (&parity_ok);
    assign way_hit[way] = usable[way] & (way_word[way][20:0] == rd_addr[33:13]);
  end

  assign hit = |way_hit;

  always_comb begin
    entry = way_word[3][52:21];
    for (int way = 2; way >= 0; way--) begin
      if (way_hit[way]) begin
        entry = way_word[way][52:21];
      end
    end
  end

  // lookup register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_miss <= 1'b0;
    end else begin
      if (rd_advance) begin
        lookup_valid <= 1'b1;
        lookup_miss <= rd_lookup & ~hit;
      end else begin
        if (accept) begin
          lookup_valid <= 1'b0;
        end
        if (fill_done) begin
          lookup_miss <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rd_advance) begin
      lookup_read <= rd_op == OP_READ;
      lookup_write <= rd_op == OP_WRITE;
      lookup_cfg_read <= rd_op == OP_CFG_READ;
      lookup_cfg_write <= rd_op == OP_CFG_WRITE;
      lookup_other <= rd_op == OP_OTHER;
      lookup_move <= rd_op == OP_MOVE;
      // a configuration access selects its region by index[2:0]
      if (rd_op == OP_MOVE) begin
        lookup_key <= rd_addr[30:0];
      end else if ((rd_op == OP_CFG_READ) | (rd_op == OP_CFG_WRITE)) begin
        lookup_key <= {rd_addr[2:0], 28'd0};
      end else begin
        lookup_key <= entry[30:0];
      end
      lookup_bad <= ~entry[31];
      lookup_line <= rd_addr[1:0];
      lookup_tag <= rd_tag;
      lookup_slot <= rd_slot;
      lookup_index <= rd_addr[11:0];
      lookup_data <= rd_data;
      lookup_block <= rd_addr[33:5];
      lookup_usable <= usable;
    end else if (fill_done) begin
      lookup_key <= fill_entry[30:0];
      lookup_bad <= fill_bad | ~fill_entry[31];
    end else if (park_request & lookup_free) begin
      // an empty lookup register lends its region field to the move engine
      lookup_key[30:28] <= park_region;
    end
  end

endmodule
