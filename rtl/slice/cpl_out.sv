module cpl_out
  import slice_pkg::*;
#(
  parameter int SLOTS = 20,
  parameter int CPL_BITS = 5,
  parameter int ENTRY_BITS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // allocation at match-and-issue
  output logic                  pick_valid,
  output logic [CPL_BITS-1:0]   pick,
  input  logic                  candidate_load,
  input  logic                  alloc,
  input  logic                  alloc_read,
  input  logic                  alloc_ready,
  input  logic [1:0]            alloc_status,
  input  logic [ENTRY_BITS-1:0] alloc_entry,
  input  logic [1:0]            alloc_line,
  input  logic [15:0]           alloc_tag,
  input  logic                  alloc_cfg_read,
  input  logic [31:0]           cfg_rdata,
  output logic                  cfg_read_busy,

  // completions that become ready later
  input  logic                  intake_done,
  input  logic [CPL_BITS-1:0]   intake_cpl,
  input  logic                  line_ready,
  input  logic [CPL_BITS-1:0]   line_slot,
  input  logic                  line_error,
  output logic                  read_sent,
  output logic [ENTRY_BITS-1:0] read_entry,

  // slot reads
  output logic                  fetch_request,
  output logic [ENTRY_BITS-1:0] fetch_entry,
  output logic [3:0]            fetch_word,
  input  logic                  fetch_grant,
  input  logic                  fetch_data_valid,
  input  logic [127:0]          fetch_data,

  // spine
  output logic                  cpl_req,
  input  logic                  cpl_grant,
  output logic                  cpl_valid,
  output logic [15:0]           cpl_tag,
  output logic [1:0]            cpl_status,
  output logic [127:0]          cpl_data,
  output logic                  cpl_last
);

  // completion slots
  logic [SLOTS-1:0]                 busy;
  logic [SLOTS-1:0]                 ready;
  logic [SLOTS-1:0][1:0]            status;
  logic [SLOTS-1:0][15:0]           slot_tag;
  logic [SLOTS-1:0]                 slot_read;
  logic [SLOTS-1:0][ENTRY_BITS-1:0] slot_entry;
  logic [SLOTS-1:0][1:0]            slot_line;

  free_pick #(
    .COUNT      (SLOTS),
    .INDEX_BITS (CPL_BITS)
  ) u_pick (
    .clk        (clk),
    .rst_n      (rst_n),
    .free_mask  (~busy),
    .allocate   (alloc),
    .pick_valid (pick_valid),
    .pick_index (pick)
  );

  // next job, fetched while the current one is sent
  logic                  next_valid;
  logic [CPL_BITS-1:0]   next_slot;
  logic                  next_read;
  logic [ENTRY_BITS-1:0] next_entry;
  logic [1:0]            next_line;
  logic [15:0]           next_tag;
  logic [1:0]            next_status;
  logic [2:0]            next_asked;
  logic                  next_complete;
  logic                  next_select;
  logic [CPL_BITS-1:0]   chosen;
  logic                  chosen_valid;
  logic [CPL_BITS-1:0]   rotate;

  // current job, requested and sent
  logic                  send_valid;
  logic                  send_granted;
  logic [1:0]            send_beat;
  logic [CPL_BITS-1:0]   send_slot;
  logic                  send_read;
  logic [ENTRY_BITS-1:0] send_entry;
  logic [15:0]           send_tag;
  logic [1:0]            send_status;
  logic                  beat_load;
  logic                  last_load;
  logic                  send_take;

  logic [3:0]            staged;
  logic [3:0][127:0]     staging;
  logic [1:0]            landing_word;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic alloc_here;
    logic intake_here;
    logic line_here;
    logic sent_here;
    logic chosen_here;
    logic field_clk;

    assign alloc_here = alloc & (pick == CPL_BITS'(s));
    assign intake_here = intake_done & (intake_cpl == CPL_BITS'(s));
    assign line_here = line_ready & (line_slot == CPL_BITS'(s));
    assign sent_here = last_load & (send_slot == CPL_BITS'(s));
    assign chosen_here = next_select & (chosen == CPL_BITS'(s));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[s] <= 1'b0;
        ready[s] <= 1'b0;
        status[s] <= STATUS_OK;
      end else begin
        if (alloc_here) begin
          busy[s] <= 1'b1;
        end else if (sent_here) begin
          busy[s] <= 1'b0;
        end

        if ((alloc_here & alloc_ready) | intake_here | line_here) begin
          ready[s] <= 1'b1;
        end else if (chosen_here) begin
          ready[s] <= 1'b0;
        end

        if (alloc_here) begin
          status[s] <= alloc_status;
        end else if (line_here & line_error) begin
          status[s] <= STATUS_UNCORRECTED;
        end
      end
    end

    // loaded with every candidate, kept once allocated
    clock_gate u_gate (
      .clk       (clk),
      .enable    (candidate_load & pick_valid & (pick == CPL_BITS'(s))),
      .scan_en   (scan_en),
      .gated_clk (field_clk)
    );

    logic [15:0]           tag_word;
    logic                  read_word;
    logic [ENTRY_BITS-1:0] entry_word;
    logic [1:0]            line_word;

    always_ff @(posedge field_clk) begin
      tag_word <= alloc_tag;
      read_word <= alloc_read;
      entry_word <= alloc_entry;
      line_word <= alloc_line;
    end

    assign slot_tag[s] = tag_word;
    assign slot_read[s] = read_word;
    assign slot_entry[s] = entry_word;
    assign slot_line[s] = line_word;
  end

  // configuration read data, one at a time
  logic [31:0] cfg_word;
  logic [SLOTS-1:0] cfg_slot;

  always_ff @(posedge clk) begin
    if (alloc & alloc_cfg_read) begin
      cfg_word <= cfg_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_slot <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (alloc & alloc_cfg_read & (pick == CPL_BITS'(s))) begin
          cfg_slot[s] <= 1'b1;
        end else if (last_load & (send_slot == CPL_BITS'(s))) begin
          cfg_slot[s] <= 1'b0;
        end
      end
    end
  end

  assign cfg_read_busy = |cfg_slot;

  // ready slots taken in turn from a rotating start
  always_comb begin
    chosen_valid = 1'b0;
    chosen = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (ready[s]) begin
        chosen_valid = 1'b1;
        chosen = CPL_BITS'(s);
      end
    end
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (ready[s] && (CPL_BITS'(s) >= rotate)) begin
        chosen = CPL_BITS'(s);
      end
    end
  end

  assign next_select = ~next_valid & chosen_valid;
  assign next_complete = next_valid & (~next_read | (&staged & next_asked[2]));

  // slot reads into staging words already sent
  assign fetch_request = next_valid & next_read & ~next_asked[2] & ~staged[next_asked[1:0]];
  assign fetch_entry = next_entry;
  assign fetch_word = {next_line, next_asked[1:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_asked <= '0;
      rotate <= '0;
    end else begin
      if (next_select) begin
        next_valid <= 1'b1;
        next_asked <= '0;
        rotate <= (chosen == CPL_BITS'(SLOTS - 1)) ? '0 : chosen + CPL_BITS'(1);
      end else if (send_take) begin
        next_valid <= 1'b0;
      end else if (fetch_grant) begin
        next_asked <= next_asked + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (next_select) begin
      next_slot <= chosen;
      next_read <= slot_read[chosen];
      next_entry <= slot_entry[chosen];
      next_line <= slot_line[chosen];
      next_tag <= slot_tag[chosen];
      next_status <= status[chosen];
    end
    if (fetch_grant) begin
      landing_word <= next_asked[1:0];
    end
  end

  for (genvar word = 0; word < 4; word++) begin : g_staging
    logic land_here;
    logic word_clk;
    logic [127:0] word_data;

    assign land_here = fetch_data_valid & (landing_word == 2'(word));

    clock_gate u_gate (
      .clk       (clk),
      .enable    (land_here),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_data <= fetch_data;
    end

    assign staging[word] = word_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        staged[word] <= 1'b0;
      end else if (land_here) begin
        staged[word] <= 1'b1;
      end else if (beat_load & send_read & (send_beat == 2'(word))) begin
        staged[word] <= 1'b0;
      end
    end
  end

  // first beat two cycles after the grant
  assign send_take = next_complete & (~send_valid | last_load);
  assign beat_load = send_valid & send_granted;
  assign last_load = beat_load & (~send_read | (send_beat == 2'd3));
  assign read_sent = last_load & send_read;
  assign read_entry = send_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid <= 1'b0;
      send_granted <= 1'b0;
      send_beat <= '0;
      cpl_req <= 1'b0;
      cpl_valid <= 1'b0;
      cpl_last <= 1'b0;
      cpl_status <= '0;
      cpl_tag <= '0;
    end else begin
      if (send_take) begin
        send_valid <= 1'b1;
        send_granted <= 1'b0;
        send_beat <= '0;
      end else if (last_load) begin
        send_valid <= 1'b0;
        send_granted <= 1'b0;
      end else begin
        if (cpl_req & cpl_grant) begin
          send_granted <= 1'b1;
        end
        if (beat_load) begin
          send_beat <= send_beat + 2'd1;
        end
      end

      // low from the cycle after the grant until the last beat has gone
      cpl_req <= (send_take | (send_valid & ~send_granted)) & ~(cpl_req & cpl_grant) & ~last_load;

      cpl_valid <= beat_load;
      if (beat_load) begin
        cpl_last <= last_load;
        cpl_status <= send_status;
        cpl_tag <= send_tag;
      end else begin
        cpl_last <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_take) begin
      send_slot <= next_slot;
      send_read <= next_read;
      send_entry <= next_entry;
      send_tag <= next_tag;
      send_status <= next_status;
    end
  end

  logic data_clk;

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (beat_load),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (send_read) begin
      cpl_data <= staging[send_beat];
    end else begin
      cpl_data <= {96'd0, cfg_slot[send_slot] ? cfg_word : 32'd0};
    end
  end

endmodule
