module start_gap #(
  parameter int ENTRY_BITS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // region parameters and their writes
  input  logic [7:0][27:0]      region_size,
  input  logic [7:0][31:0]      region_base,
  input  logic [7:0]            size_write,
  input  logic [7:0]            start_write,
  input  logic [7:0]            gap_write,
  input  logic [27:0]           cfg_data,

  // region of the lookup register, selected once for every reader
  input  logic                  lookup_valid,
  input  logic [30:0]           lookup_key,
  output logic                  park_request,
  output logic [2:0]            park_region,
  input  logic [1:0]            lookup_line,
  output logic [31:0]           base_now,
  output logic [27:0]           size_now,
  output logic [27:0]           start_now,
  output logic [27:0]           gap_now,

  // decision of match-and-issue
  input  logic                  map_valid,
  input  logic [ENTRY_BITS-1:0] map_entry,
  input  logic                  map_issue,
  input  logic                  map_move,
  input  logic                  write_counted,

  // mapping register
  output logic                  map_out_valid,
  output logic [ENTRY_BITS-1:0] map_out_entry,
  output logic                  map_out_issue,
  output logic                  map_out_move,
  output logic [1:0]            map_out_line,
  output logic [31:0]           map_out_phys,

  // gap moves
  output logic                  move_request,
  output logic [30:0]           move_key,
  input  logic                  move_taken,
  input  logic                  move_pass,
  input  logic                  move_done,
  output logic [31:0]           move_dst_phys,
  output logic                  move_active,
  output logic                  move_counted,
  output logic                  hold_writes
);

  typedef enum logic [2:0] {
    MOVE_IDLE,
    MOVE_LOAD,
    MOVE_OFFSETS,
    MOVE_SUMS,
    MOVE_INJECT,
    MOVE_PASS,
    MOVE_RUN
  } move_state_t;

  move_state_t     move_state;
  logic [2:0]      move_region;
  logic            move_start;
  logic            move_load;
  logic [7:0][5:0] write_count;
  logic [7:0]      move_wanted;
  logic [7:0][27:0] region_start;
  logic [7:0][27:0] region_gap;
  logic [31:0]     move_src_phys;
  logic            first_wanted_valid;
  logic [2:0]      first_wanted;

  // The move engine borrows the region select while the lookup register is
  // empty. It parks its region there and reads the selected values.
  logic [2:0] region;

  assign region = lookup_key[30:28];
  assign park_request = move_state == MOVE_LOAD;
  assign park_region = move_region;
  assign move_load = park_request & ~lookup_valid & (region == move_region);
  assign base_now = region_base[region];
  assign size_now = region_size[region];
  assign start_now = region_start[region];
  assign gap_now = region_gap[region];

  // Offset before the gap, from the lookup register. Both sums are kept and
  // the choice between them is made in the mapping cycle.
  logic [27:0] shifted;
  logic [28:0] wrapped;

  assign shifted = lookup_key[27:0] + start_now;
  assign wrapped = {1'b0, lookup_key[27:0]} + {1'b0, start_now} - {1'b0, size_now};

  logic [27:0]           shifted_q;
  logic [28:0]           wrapped_q;
  logic [27:0]           unshifted_q;
  logic [27:0]           gap_q;
  logic [31:0]           base_q;
  logic                  request_valid;
  logic [ENTRY_BITS-1:0] request_entry;
  logic                  request_issue;
  logic                  request_move;
  logic [1:0]            request_line;

  always_ff @(posedge clk) begin
    shifted_q <= shifted;
    wrapped_q <= wrapped;
    gap_q <= gap_now;
    base_q <= base_now;
    request_entry <= map_entry;
    request_issue <= map_issue;
    request_move <= map_move;
    request_line <= lookup_line;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= map_valid;
    end
  end

  // physical block, past the gap and over the region base, both sums at once
  logic        past_gap;
  logic [31:0] below_sum;
  logic [31:0] above_sum;

  assign unshifted_q = wrapped_q[28] ? shifted_q : wrapped_q[27:0];
  assign past_gap = unshifted_q >= gap_q;
  assign below_sum = base_q + {4'b0000, unshifted_q};
  assign above_sum = base_q + {4'b0000, unshifted_q} + 32'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_out_valid <= 1'b0;
    end else begin
      map_out_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    map_out_entry <= request_entry;
    map_out_issue <= request_issue;
    map_out_move <= request_move;
    map_out_line <= request_line;
    if (request_move) begin
      map_out_phys <= move_src_phys;
    end else begin
      map_out_phys <= past_gap ? above_sum : below_sum;
    end
  end

  // write counts, one move request per 64 writes
  logic [5:0] count_now;
  logic [5:0] count_next;
  logic       move_due;

  assign count_now = write_count[lookup_key[30:28]];
  assign count_next = count_now + 6'd1;
  assign move_due = write_counted & (count_now == 6'd63) & (size_now > 28'd1);

  for (genvar r = 0; r < 8; r++) begin : g_count
    logic counted_here;

    assign counted_here = write_counted & (lookup_key[30:28] == 3'(r));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_count[r] <= '0;
        move_wanted[r] <= 1'b0;
      end else if (size_write[r]) begin
        write_count[r] <= '0;
        move_wanted[r] <= 1'b0;
      end else begin
        if (counted_here) begin
          write_count[r] <= count_next;
        end
        if (counted_here & move_due) begin
          move_wanted[r] <= 1'b1;
        end else if (move_start & (first_wanted == 3'(r))) begin
          move_wanted[r] <= 1'b0;
        end
      end
    end
  end

  // A region that still waits for its move may not ask for the next one. Up
  // to two writes are on their way from the request queue to the count (the
  // read stage and the lookup register), so new writes wait from the 61st
  // write after the ask until the engine starts the move.
  logic [7:0] region_behind;

  for (genvar r = 0; r < 8; r++) begin : g_behind
    assign region_behind[r] = move_wanted[r] & (write_count[r] >= 6'd61);
  end

  assign hold_writes = |region_behind;

  // move engine

  always_comb begin
    first_wanted_valid = 1'b0;
    first_wanted = '0;
    for (int r = 7; r >= 0; r--) begin
      if (move_wanted[r]) begin
        first_wanted_valid = 1'b1;
        first_wanted = 3'(r);
      end
    end
  end

  assign move_start = (move_state == MOVE_IDLE) & first_wanted_valid;

  // With G > 0 block G - 1 moves to G, and at G = 0 block N moves to 0.
  logic [27:0] move_size;
  logic [27:0] move_start_pointer;
  logic [27:0] move_gap;
  logic [31:0] move_base;
  logic        gap_zero;
  logic [27:0] source_unshifted;
  logic [27:0] size_less_start;
  logic [27:0] source_offset;
  logic [27:0] target_offset;
  logic [28:0] logical_difference;
  logic [27:0] logical;
  logic [27:0] start_next;
  logic [27:0] gap_next;

  assign gap_zero = move_gap == '0;

  logic load_clk;
  logic offsets_clk;
  logic sums_clk;

  clock_gate u_load_gate (
    .clk       (clk),
    .enable    (move_load),
    .scan_en   (scan_en),
    .gated_clk (load_clk)
  );

  clock_gate u_offsets_gate (
    .clk       (clk),
    .enable    (move_state == MOVE_OFFSETS),
    .scan_en   (scan_en),
    .gated_clk (offsets_clk)
  );

  clock_gate u_sums_gate (
    .clk       (clk),
    .enable    (move_state == MOVE_SUMS),
    .scan_en   (scan_en),
    .gated_clk (sums_clk)
  );

  always_ff @(posedge load_clk) begin
    move_size <= size_now;
    move_start_pointer <= start_now;
    move_gap <= gap_now;
    move_base <= base_now;
  end

  always_ff @(posedge offsets_clk) begin
    source_unshifted <= (gap_zero ? move_size : move_gap) - 28'd1;
    size_less_start <= move_size - move_start_pointer;
    target_offset <= gap_zero ? 28'd0 : move_gap;
    start_next <= (move_start_pointer + 28'd1 == move_size) ? 28'd0 : move_start_pointer + 28'd1;
  end

  assign source_offset = gap_zero ? move_size : source_unshifted;
  assign logical_difference = {1'b0, source_unshifted} - {1'b0, move_start_pointer};
  assign logical = logical_difference[28] ? source_unshifted + size_less_start : logical_difference[27:0];
  assign gap_next = gap_zero ? move_size : source_unshifted;

  always_ff @(posedge sums_clk) begin
    move_key <= {move_region, logical};
    move_src_phys <= move_base + {4'b0000, source_offset};
    move_dst_phys <= move_base + {4'b0000, target_offset};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      move_state <= MOVE_IDLE;
      move_region <= '0;
    end else begin
      case (move_state)
        MOVE_IDLE: begin
          if (first_wanted_valid) begin
            move_region <= first_wanted;
            move_state <= MOVE_LOAD;
          end
        end
        MOVE_LOAD: begin
          if (move_load) begin
            move_state <= MOVE_OFFSETS;
          end
        end
        MOVE_OFFSETS: begin
          move_state <= MOVE_SUMS;
        end
        MOVE_SUMS: begin
          move_state <= MOVE_INJECT;
        end
        MOVE_INJECT: begin
          if (move_taken) begin
            move_state <= MOVE_PASS;
          end
        end
        MOVE_PASS: begin
          if (move_pass) begin
            move_state <= MOVE_RUN;
          end
        end
        MOVE_RUN: begin
          if (move_done) begin
            move_state <= MOVE_IDLE;
          end
        end
        default: begin
          move_state <= MOVE_IDLE;
        end
      endcase
    end
  end

  assign move_request = move_state == MOVE_INJECT;
  // A wanted move counts as active, because the engine stays idle for one
  // cycle between two moves and a status read there would miss the second.
  assign move_active = (move_state != MOVE_IDLE) | (|move_wanted);
  assign move_counted = (move_state == MOVE_RUN) & move_done;

  // start and gap pointers, each loaded from one shared value
  logic        move_ends;
  logic [27:0] start_value;
  logic [27:0] gap_value;

  assign move_ends = move_counted;

  always_comb begin
    if (!rst_n) begin
      start_value = '0;
      gap_value = '0;
    end else if (move_ends) begin
      start_value = start_next;
      gap_value = gap_next;
    end else begin
      start_value = (|size_write) ? 28'd0 : cfg_data;
      gap_value = cfg_data;
    end
  end

  for (genvar r = 0; r < 8; r++) begin : g_pointer
    logic        moved_here;
    logic        start_clk;
    logic        gap_clk;
    logic [27:0] start_word;
    logic [27:0] gap_word;

    assign moved_here = move_ends & (move_region == 3'(r));

    clock_gate u_start_gate (
      .clk       (clk),
      .enable    ((moved_here & gap_zero) | size_write[r] | start_write[r] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (start_clk)
    );

    clock_gate u_gap_gate (
      .clk       (clk),
      .enable    (moved_here | size_write[r] | gap_write[r] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (gap_clk)
    );

    always_ff @(posedge start_clk) begin
      start_word <= start_value;
    end

    always_ff @(posedge gap_clk) begin
      gap_word <= gap_value;
    end

    assign region_start[r] = start_word;
    assign region_gap[r] = gap_word;
  end

endmodule
