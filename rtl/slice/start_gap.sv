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
  output logic [7:0][27:0]      region_start,
  output logic [7:0][27:0]      region_gap,

  // lookup register, mapped one cycle ahead of the decision
  input  logic [30:0]           lk_key,
  input  logic [1:0]            lk_line,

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
  output logic                  move_counted
);

  typedef enum logic [2:0] {
    MOVE_IDLE,
    MOVE_LOAD,
    MOVE_SETUP,
    MOVE_INJECT,
    MOVE_PASS,
    MOVE_RUN
  } move_state_t;

  logic [7:0][5:0] write_count;
  logic [7:0]      move_wanted;
  move_state_t     move_state;
  logic [2:0]      move_region;
  logic            move_start;
  logic            first_wanted_valid;
  logic [2:0]      first_wanted;
  logic [31:0]     move_src_phys;

  // offset before the gap, from the lookup register
  logic [2:0]  region;
  logic [27:0] offset;
  logic [27:0] size_now;
  logic [27:0] start_now;
  logic [28:0] shifted;
  logic [28:0] wrapped;
  logic [27:0] unshifted;

  assign region = lk_key[30:28];
  assign offset = lk_key[27:0];
  assign size_now = region_size[region];
  assign start_now = region_start[region];
  assign shifted = {1'b0, offset} + {1'b0, start_now};
  assign wrapped = shifted - {1'b0, size_now};
  assign unshifted = wrapped[28] ? shifted[27:0] : wrapped[27:0];

  logic [27:0]           unshifted_q;
  logic [27:0]           gap_q;
  logic [31:0]           base_q;
  logic                  request_valid;
  logic [ENTRY_BITS-1:0] request_entry;
  logic                  request_issue;
  logic                  request_move;
  logic [1:0]            request_line;

  always_ff @(posedge clk) begin
    unshifted_q <= unshifted;
    gap_q <= region_gap[region];
    base_q <= region_base[region];
    request_entry <= map_entry;
    request_issue <= map_issue;
    request_move <= map_move;
    request_line <= lk_line;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= map_valid;
    end
  end

  // physical block: one past the gap and the region base, both sums at once
  logic        past_gap;
  logic [31:0] below_sum;
  logic [31:0] above_sum;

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
  for (genvar r = 0; r < 8; r++) begin : g_count
    logic counted_here;
    logic can_move;

    assign counted_here = write_counted & (region == 3'(r));
    assign can_move = region_size[r] > 28'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_count[r] <= '0;
        move_wanted[r] <= 1'b0;
      end else if (size_write[r]) begin
        write_count[r] <= '0;
        move_wanted[r] <= 1'b0;
      end else begin
        if (counted_here) begin
          write_count[r] <= write_count[r] + 6'd1;
        end
        if (counted_here & (write_count[r] == 6'd63) & can_move) begin
          move_wanted[r] <= 1'b1;
        end else if (move_start & (move_region == 3'(r))) begin
          move_wanted[r] <= 1'b0;
        end
      end
    end
  end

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

  // pointers of the moving region
  logic [27:0] move_size;
  logic [27:0] move_start_pointer;
  logic [27:0] move_gap;
  logic [31:0] move_base;
  logic        gap_zero;
  logic [27:0] source_unshifted;
  logic [28:0] logical_difference;
  logic [27:0] logical;

  assign gap_zero = move_gap == '0;
  assign source_unshifted = gap_zero ? move_size - 28'd1 : move_gap - 28'd1;
  assign logical_difference = {1'b0, source_unshifted} - {1'b0, move_start_pointer};
  assign logical = logical_difference[28] ? logical_difference[27:0] + move_size : logical_difference[27:0];

  always_ff @(posedge clk) begin
    if (move_state == MOVE_LOAD) begin
      move_size <= region_size[move_region];
      move_start_pointer <= region_start[move_region];
      move_gap <= region_gap[move_region];
      move_base <= region_base[move_region];
    end
    if (move_state == MOVE_SETUP) begin
      move_key <= {move_region, logical};
      move_src_phys <= move_base + {4'b0000, gap_zero ? move_size : move_gap - 28'd1};
      move_dst_phys <= move_base + {4'b0000, gap_zero ? 28'd0 : move_gap};
    end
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
          move_state <= MOVE_SETUP;
        end
        MOVE_SETUP: begin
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
  assign move_active = move_state != MOVE_IDLE;
  assign move_counted = (move_state == MOVE_RUN) & move_done;

  // start and gap pointers
  for (genvar r = 0; r < 8; r++) begin : g_pointer
    logic        moved_here;
    logic        pointer_load;
    logic        pointer_clk;
    logic [27:0] start_word;
    logic [27:0] gap_word;
    logic [27:0] start_advanced;

    assign moved_here = move_counted & (move_region == 3'(r));
    assign pointer_load = moved_here | size_write[r] | start_write[r] | gap_write[r] | ~rst_n;
    assign start_advanced = (move_start_pointer + 28'd1 == move_size) ? 28'd0 : move_start_pointer + 28'd1;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (pointer_load),
      .scan_en   (scan_en),
      .gated_clk (pointer_clk)
    );

    always_ff @(posedge pointer_clk) begin
      if (!rst_n) begin
        start_word <= '0;
        gap_word <= '0;
      end else if (size_write[r]) begin
        start_word <= '0;
        gap_word <= cfg_data;
      end else if (moved_here) begin
        if (gap_zero) begin
          start_word <= start_advanced;
          gap_word <= move_size;
        end else begin
          gap_word <= move_gap - 28'd1;
        end
      end else begin
        if (start_write[r]) begin
          start_word <= cfg_data;
        end
        if (gap_write[r]) begin
          gap_word <= cfg_data;
        end
      end
    end

    assign region_start[r] = start_word;
    assign region_gap[r] = gap_word;
  end

endmodule
