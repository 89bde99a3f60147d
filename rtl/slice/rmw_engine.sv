module rmw_engine
  import slice_pkg::*;
#(
  parameter int ENTRY_BITS = 4,
  parameter int CPL_BITS = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,

  // line intake jobs from match-and-issue
  input  logic                  intake_push,
  input  logic [1:0]            intake_slot,
  input  logic [ENTRY_BITS-1:0] intake_entry,
  input  logic [1:0]            intake_line,
  input  logic [CPL_BITS-1:0]   intake_cpl,
  output logic [2:0]            intake_job_valid,
  output logic [2:0][ENTRY_BITS-1:0] intake_job_entry,
  output logic [1:0]            line_slot,
  output logic [1:0]            line_word,
  input  logic [127:0]          line_data,
  output logic                  intake_done,
  output logic [1:0]            intake_done_slot,
  output logic [CPL_BITS-1:0]   intake_done_cpl,

  // inbound media beats, routed by media_if
  input  logic                  in_valid,
  input  logic [143:0]          in_data,
  input  frame_t                in_kind,
  input  logic [ENTRY_BITS-1:0] in_entry,
  input  logic [3:0]            in_word,
  input  logic                  in_first,
  input  logic                  in_last,
  input  logic                  in_half,
  output logic                  in_pop,
  output logic [ENTRY_BITS-1:0] present_entry,
  input  logic [3:0]            present_lines,

  // response events
  output logic                  data_done,
  output logic [ENTRY_BITS-1:0] data_entry,
  output frame_t                data_kind,
  output logic [3:0]            data_error,
  output logic                  write_status,
  output logic [ENTRY_BITS-1:0] status_entry,
  output logic                  table_data_valid,
  output logic [127:0]          table_data,
  output logic                  table_data_bad,
  output logic                  word_corrected,
  output logic                  word_uncorrectable,

  // block write data for media_if
  input  logic                  wb_request,
  input  logic [ENTRY_BITS-1:0] wb_entry,
  input  logic [3:0]            wb_word,
  input  logic                  wb_poison,
  output logic                  wb_grant,
  output logic                  wb_data_valid,
  output logic [143:0]          wb_codeword,

  // slot reads for cpl_out
  input  logic                  fetch_request,
  input  logic [ENTRY_BITS-1:0] fetch_entry,
  input  logic [3:0]            fetch_word,
  output logic                  fetch_grant,
  output logic                  fetch_data_valid,
  output logic [127:0]          fetch_data
);

  // intake job queue
  logic [2:0][1:0]            job_slot;
  logic [2:0][1:0]            job_line;
  logic [2:0][CPL_BITS-1:0]   job_cpl;
  logic [1:0]                 job_head;
  logic [1:0]                 job_tail;
  logic [1:0]                 intake_count;
  logic                       intake_grant;
  logic                       intake_last;

  assign line_slot = job_slot[job_head];
  assign line_word = intake_count;
  assign intake_last = intake_grant & (intake_count == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_job_valid <= '0;
      job_head <= '0;
      job_tail <= '0;
      intake_count <= '0;
    end else begin
      if (intake_push) begin
        job_tail <= (job_tail == 2'd2) ? 2'd0 : job_tail + 2'd1;
      end
      if (intake_last) begin
        job_head <= (job_head == 2'd2) ? 2'd0 : job_head + 2'd1;
      end
      for (int job = 0; job < 3; job++) begin
        if (intake_push & (job_tail == 2'(job))) begin
          intake_job_valid[job] <= 1'b1;
        end else if (intake_last & (job_head == 2'(job))) begin
          intake_job_valid[job] <= 1'b0;
        end
      end
      if (intake_grant) begin
        intake_count <= intake_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int job = 0; job < 3; job++) begin
      if (intake_push & (job_tail == 2'(job))) begin
        job_slot[job] <= intake_slot;
        intake_job_entry[job] <= intake_entry;
        job_line[job] <= intake_line;
        job_cpl[job] <= intake_cpl;
      end
    end
  end

  assign intake_done = intake_last;
  assign intake_done_slot = job_slot[job_head];
  assign intake_done_cpl = job_cpl[job_head];

  // inbound decode, with a register between syndrome and correction
  logic                  s1_valid;
  logic [143:0]          s1_codeword;
  frame_t                s1_kind;
  logic [ENTRY_BITS-1:0] s1_entry;
  logic [3:0]            s1_word;
  logic                  s1_first;
  logic                  s1_last;
  logic [15:0]           syndrome;

  ecc_syndrome u_syndrome (
    .codeword (s1_codeword),
    .syndrome (syndrome)
  );

  logic                  s2_valid;
  logic [127:0]          s2_codeword;
  logic [15:0]           s2_syndrome;
  frame_t                s2_kind;
  logic [ENTRY_BITS-1:0] s2_entry;
  logic [3:0]            s2_word;
  logic                  s2_first;
  logic                  s2_last;
  logic [127:0]          s2_data;
  logic                  s2_corrected;
  logic                  s2_uncorrectable;
  logic                  corrected;
  logic                  uncorrectable;

  ecc_correct u_correct (
    .codeword      ({16'd0, s2_codeword}),
    .syndrome      (s2_syndrome),
    .data          (s2_data),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  logic s2_decoded;
  logic s2_slot_write;
  logic s2_skip;
  logic s2_done;
  logic s2_free;
  logic s1_advance;
  logic inbound_grant;

  // status beats are not codewords
  assign s2_decoded = (s2_kind == FRAME_LINE_READ) | (s2_kind == FRAME_FILL) | (s2_kind == FRAME_MOVE_READ)
                    | (s2_kind == FRAME_TABLE);
  assign s2_corrected = s2_decoded & corrected;
  assign s2_uncorrectable = s2_decoded & uncorrectable;
  assign present_entry = s2_entry;

  // fill data goes only into lines that are not present when it arrives
  assign s2_skip = (s2_kind == FRAME_FILL) & present_lines[s2_word[3:2]];
  assign s2_slot_write = s2_valid & ((s2_kind == FRAME_LINE_READ) | (s2_kind == FRAME_FILL) | (s2_kind == FRAME_MOVE_READ))
                       & ~s2_skip;
  assign s2_done = s2_valid & (~s2_slot_write | inbound_grant);
  assign s2_free = ~s2_valid | s2_done;
  assign s1_advance = s1_valid & s2_free;
  assign in_pop = in_valid & (~s1_valid | s1_advance);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      if (in_pop) begin
        s1_valid <= 1'b1;
      end else if (s1_advance) begin
        s1_valid <= 1'b0;
      end
      if (s1_advance) begin
        s2_valid <= 1'b1;
      end else if (s2_done) begin
        s2_valid <= 1'b0;
      end
    end
  end

  logic s1_clk;
  logic s2_clk;

  clock_gate u_s1_gate (
    .clk       (clk),
    .enable    (in_pop),
    .scan_en   (scan_en),
    .gated_clk (s1_clk)
  );

  clock_gate u_s2_gate (
    .clk       (clk),
    .enable    (s1_advance),
    .scan_en   (scan_en),
    .gated_clk (s2_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_codeword <= in_data;
    s1_kind <= in_kind;
    s1_entry <= in_entry;
    s1_word <= in_word;
    s1_first <= in_first;
    s1_last <= in_last;
  end

  always_ff @(posedge s2_clk) begin
    s2_codeword <= s1_codeword[127:0];
    s2_syndrome <= syndrome;
    s2_kind <= s1_kind;
    s2_entry <= s1_entry;
    s2_word <= s1_word;
    s2_first <= s1_first;
    s2_last <= s1_last;
  end

  // Errors of the frame, by line. They start again at each frame's first
  // beat, because a frame cut by a media reset is received again from its
  // first beat and the beats it already had say nothing of the new copy.
  logic [3:0] frame_error;
  logic [3:0] earlier_error;
  logic [3:0] beat_error;

  assign beat_error = s2_uncorrectable ? (4'b0001 << s2_word[3:2]) : 4'b0000;
  assign earlier_error = s2_first ? 4'b0000 : frame_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_error <= '0;
    end else if (s2_done) begin
      frame_error <= earlier_error | beat_error;
    end
  end

  assign data_done = s2_done & s2_last
                   & ((s2_kind == FRAME_LINE_READ) | (s2_kind == FRAME_FILL) | (s2_kind == FRAME_MOVE_READ));
  assign data_entry = s2_entry;
  assign data_kind = s2_kind;
  assign data_error = earlier_error | beat_error;
  assign write_status = s2_done & ((s2_kind == FRAME_WRITE_BACK) | (s2_kind == FRAME_MOVE_WRITE));
  assign status_entry = s2_entry;
  assign table_data_valid = s2_done & (s2_kind == FRAME_TABLE);
  assign table_data = s2_data;
  assign table_data_bad = s2_uncorrectable;
  assign word_corrected = s2_done & s2_decoded & s2_corrected;
  assign word_uncorrectable = s2_done & s2_decoded & s2_uncorrectable;

  // buffer port, intake first while the inbound FIFO is below half full
  logic intake_want;

  assign intake_want = intake_job_valid[job_head];

  always_comb begin
    intake_grant = 1'b0;
    inbound_grant = 1'b0;
    fetch_grant = 1'b0;
    wb_grant = 1'b0;
    if (intake_want & ~(s2_slot_write & in_half)) begin
      intake_grant = 1'b1;
    end else if (s2_slot_write) begin
      inbound_grant = 1'b1;
    end else if (fetch_request) begin
      fetch_grant = 1'b1;
    end else if (wb_request) begin
      wb_grant = 1'b1;
    end
  end

  logic [7:0]   buffer_addr;
  logic [127:0] buffer_wdata;
  logic [127:0] buffer_rdata;

  always_comb begin
    if (intake_grant) begin
      buffer_addr = 8'({intake_job_entry[job_head], job_line[job_head], intake_count});
    end else if (inbound_grant) begin
      buffer_addr = 8'({s2_entry, s2_word});
    end else if (fetch_grant) begin
      buffer_addr = 8'({fetch_entry, fetch_word});
    end else begin
      buffer_addr = 8'({wb_entry, wb_word});
    end
  end

  assign buffer_wdata = intake_grant ? line_data : s2_data;

  sram_256x128 u_buffer (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (intake_grant | inbound_grant | fetch_grant | wb_grant),
    .write     (intake_grant | inbound_grant),
    .addr      (buffer_addr),
    .wdata     (buffer_wdata),
    .rdata     (buffer_rdata)
  );

  // read data, the cycle after the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_data_valid <= 1'b0;
      fetch_data_valid <= 1'b0;
    end else begin
      wb_data_valid <= wb_grant;
      fetch_data_valid <= fetch_grant;
    end
  end

  assign fetch_data = buffer_rdata;

  // A word of a line that came in uncorrectable leaves with its check
  // symbols changed by 0x01 (p0) and 0xFF (p1), so that media keeps it
  // uncorrectable and apart from the abort beat.
  logic         wb_poisoned;
  logic [143:0] clean_codeword;

  always_ff @(posedge clk) begin
    if (wb_grant) begin
      wb_poisoned <= wb_poison;
    end
  end

  ecc_encode u_encode (
    .data     (buffer_rdata),
    .codeword (clean_codeword)
  );

  assign wb_codeword = clean_codeword ^ {wb_poisoned ? 16'hFF01 : 16'h0000, 128'd0};

endmodule
