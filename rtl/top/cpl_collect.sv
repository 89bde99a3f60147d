module cpl_collect (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [7:0]        cpl_req,
  output logic [7:0]        cpl_grant,
  input  logic [7:0]        cpl_valid,
  input  logic [7:0][15:0]  cpl_tag,
  input  logic [7:0][1:0]   cpl_status,
  input  logic [7:0][127:0] cpl_data,
  input  logic [7:0]        cpl_last,

  input  logic              credit_available,
  output logic              credit_spend,

  input  logic              cfg_request,
  output logic              cfg_grant,

  output logic [1:0]        lane_ready,
  output logic [1:0][255:0] lane_data,
  output logic [1:0][15:0]  lane_tag,
  output logic [1:0][1:0]   lane_status,
  output logic [1:0]        lane_last,
  input  logic [1:0]        lane_pop
);

  // slice state
  logic [7:0] sending;
  logic [7:0] owner;
  logic [7:0] eligible;

  // A slice holds cpl_req low from the cycle after its grant until its last
  // beat, so sending alone keeps it from a second grant.
  assign eligible = cpl_req & ~sending;

  // lane choice
  logic [1:0] lane_open;
  logic       any_lane;
  logic       chosen_lane;

  assign any_lane = |lane_open;
  assign chosen_lane = !lane_open[0];

  // slice round robin
  logic [2:0] pointer;
  logic       slice_found;
  logic [2:0] slice_chosen;
  logic       slice_grant;

  always_comb begin
    slice_found = 1'b0;
    slice_chosen = pointer;
    for (int offset = 1; offset <= 8; offset++) begin
      if (!slice_found && eligible[3'(pointer + 3'(offset))]) begin
        slice_found = 1'b1;
        slice_chosen = 3'(pointer + 3'(offset));
      end
    end
  end

  // The top's own completion needs no lane and goes first. It cannot hold the
  // slices off for long, as only one is outstanding.
  assign cfg_grant = credit_available & cfg_request;
  assign slice_grant = credit_available & !cfg_request & any_lane & slice_found;
  assign credit_spend = cfg_grant | slice_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_grant <= 8'h00;
      pointer <= 3'd7;
      sending <= 8'h00;
      owner <= 8'h00;
    end else begin
      cpl_grant <= slice_grant ? (8'h01 << slice_chosen) : 8'h00;
      if (slice_grant) begin
        pointer <= slice_chosen;
      end
      for (int slice = 0; slice < 8; slice++) begin
        if (slice_grant && slice_chosen == 3'(slice)) begin
          sending[slice] <= 1'b1;
          owner[slice] <= chosen_lane;
        end else if (cpl_valid[slice] && cpl_last[slice]) begin
          sending[slice] <= 1'b0;
        end
      end
    end
  end

  // collection lanes
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [7:0]   select;
    logic         beat_valid;
    logic [15:0]  beat_tag;
    logic [1:0]   beat_status;
    logic [127:0] beat_data;
    logic         beat_last;

    // at most one slice of a lane sends in any cycle
    always_comb begin
      beat_tag = 16'd0;
      beat_status = 2'd0;
      beat_data = 128'd0;
      beat_last = 1'b0;
      for (int slice = 0; slice < 8; slice++) begin
        select[slice] = cpl_valid[slice] & sending[slice] & (owner[slice] == 1'(lane));
        beat_tag |= select[slice] ? cpl_tag[slice] : 16'd0;
        beat_status |= select[slice] ? cpl_status[slice] : 2'd0;
        beat_data |= select[slice] ? cpl_data[slice] : 128'd0;
        beat_last |= select[slice] & cpl_last[slice];
      end
    end

    assign beat_valid = |select;

    cpl_lane u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .beat_valid  (beat_valid),
      .beat_tag    (beat_tag),
      .beat_status (beat_status),
      .beat_data   (beat_data),
      .beat_last   (beat_last),
      .reserve     (slice_grant && chosen_lane == 1'(lane)),
      .open        (lane_open[lane]),
      .head_ready  (lane_ready[lane]),
      .head_data   (lane_data[lane]),
      .head_tag    (lane_tag[lane]),
      .head_status (lane_status[lane]),
      .head_last   (lane_last[lane]),
      .pop         (lane_pop[lane])
    );
  end

endmodule
