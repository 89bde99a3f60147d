module cfg_slice
  import slice_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // access at match-and-issue
  input  logic [11:0]      index,
  input  logic [31:0]      data,
  input  logic             write_request,
  input  logic             write_en,
  output logic             known,
  output logic [31:0]      rdata,

  // registers
  output logic [31:0]      table_base,
  output logic             table_base_write,
  output logic [15:0]      idle_limit,
  output logic [7:0][31:0] region_base,
  output logic [7:0][27:0] region_size,
  output logic [7:0]       size_write,
  output logic [7:0]       start_write,
  output logic [7:0]       gap_write,

  // region of index[2:0], from the shared region select
  input  logic [31:0]      base_now,
  input  logic [27:0]      size_now,
  input  logic [27:0]      start_now,
  input  logic [27:0]      gap_now,

  // status and counted events
  input  logic [4:0]       valid_count,
  input  logic             move_active,
  input  logic             media_up,
  input  logic             word_corrected,
  input  logic             word_uncorrectable,
  input  logic             miss_counted,
  input  logic             move_counted
);

  // decode
  logic [8:0] group;
  logic [2:0] region;
  logic       single;
  logic       in_regions;
  logic       key_window;

  assign group = index[11:3];
  assign region = index[2:0];
  assign single = index <= REG_GAP_MOVES;
  assign in_regions = (group >= GROUP_REGION_BASE) & (group <= GROUP_REGION_GAP);

  // Indices 0x100 to 0x1FF are held for the key registers of the final
  // revision. They are decoded here alone, answer with status 0, read zero
  // and ignore writes.
  assign key_window = index[11:8] == 4'h1;

  // A region size must be zero or a power of two, which the final
  // revision's randomizer needs. Any other size is refused with status 2 and
  // its write is dropped.
  logic size_seen;
  logic size_twice;
  logic size_refused;

  always_comb begin
    size_seen = 1'b0;
    size_twice = 1'b0;
    for (int bit_index = 0; bit_index < 28; bit_index++) begin
      size_twice = size_twice | (size_seen & data[bit_index]);
      size_seen = size_seen | data[bit_index];
    end
  end

  assign size_refused = write_request & (group == GROUP_REGION_SIZE) & size_twice;

  assign known = (single | in_regions | key_window) & ~size_refused;

  logic write_single;

  assign write_single = write_en & single;
  assign table_base_write = write_single & (index == REG_TABLE_BASE);

  // plain registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_base <= '0;
      idle_limit <= 16'd256;
    end else begin
      if (table_base_write) begin
        table_base <= data[31:0];
      end
      if (write_single & (index == REG_IDLE_LIMIT)) begin
        idle_limit <= data[15:0];
      end
    end
  end

  // counters, cleared by any write
  logic [15:0] err_corrected;
  logic [15:0] err_uncorrected;
  logic [31:0] table_misses;
  logic [31:0] gap_moves;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_corrected <= '0;
      err_uncorrected <= '0;
      table_misses <= '0;
      gap_moves <= '0;
    end else begin
      if (write_single & (index == REG_ERR_CORRECTED)) begin
        err_corrected <= '0;
      end else if (word_corrected & ~&err_corrected) begin
        err_corrected <= err_corrected + 16'd1;
      end

      if (write_single & (index == REG_ERR_UNCORRECTED)) begin
        err_uncorrected <= '0;
      end else if (word_uncorrectable & ~&err_uncorrected) begin
        err_uncorrected <= err_uncorrected + 16'd1;
      end

      if (write_single & (index == REG_TABLE_MISSES)) begin
        table_misses <= '0;
      end else if (miss_counted) begin
        table_misses <= table_misses + 32'd1;
      end

      if (write_single & (index == REG_GAP_MOVES)) begin
        gap_moves <= '0;
      end else if (move_counted) begin
        gap_moves <= gap_moves + 32'd1;
      end
    end
  end

  // region registers, loaded from one shared value
  logic [31:0] load_value;

  assign load_value = rst_n ? data : 32'd0;

  for (genvar r = 0; r < 8; r++) begin : g_region
    logic        base_here;
    logic        size_here;
    logic        base_clk;
    logic        size_clk;
    logic [31:0] base_word;
    logic [27:0] size_word;

    assign base_here = write_en & (group == GROUP_REGION_BASE) & (region == 3'(r));
    assign size_here = write_en & (group == GROUP_REGION_SIZE) & (region == 3'(r)) & ~size_twice;
    assign size_write[r] = size_here;
    assign start_write[r] = write_en & (group == GROUP_REGION_START) & (region == 3'(r));
    assign gap_write[r] = write_en & (group == GROUP_REGION_GAP) & (region == 3'(r));

    clock_gate u_base_gate (
      .clk       (clk),
      .enable    (base_here | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (base_clk)
    );

    clock_gate u_size_gate (
      .clk       (clk),
      .enable    (size_here | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (size_clk)
    );

    always_ff @(posedge base_clk) begin
      base_word <= load_value;
    end

    always_ff @(posedge size_clk) begin
      size_word <= load_value[27:0];
    end

    assign region_base[r] = base_word;
    assign region_size[r] = size_word;
  end

  // read data
  logic [31:0] single_data;
  logic [31:0] region_data;

  always_comb begin
    case (index)
      REG_SLICE_ID:        single_data = SLICE_ID_VALUE;
      REG_TABLE_BASE:      single_data = table_base;
      REG_IDLE_LIMIT:      single_data = {16'd0, idle_limit};
      REG_STATUS:          single_data = {22'd0, media_up, move_active, 3'd0, valid_count};
      REG_ERR_CORRECTED:   single_data = {16'd0, err_corrected};
      REG_ERR_UNCORRECTED: single_data = {16'd0, err_uncorrected};
      REG_TABLE_MISSES:    single_data = table_misses;
      REG_GAP_MOVES:       single_data = gap_moves;
      default:             single_data = '0;
    endcase
  end

  always_comb begin
    case (group[2:0])
      3'd2: region_data = base_now;
      3'd3: region_data = {4'd0, size_now};
      3'd4: region_data = {4'd0, start_now};
      default: region_data = {4'd0, gap_now};
    endcase
  end

  always_comb begin
    rdata = '0;
    if (single) begin
      rdata = single_data;
    end else if (in_regions) begin
      rdata = region_data;
    end
  end

endmodule
