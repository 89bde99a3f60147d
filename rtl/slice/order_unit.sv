module order_unit
  import slice_pkg::*;
#(
  parameter int DEPTH = 16,
  parameter int ENTRY_BITS = 4,
  parameter int CPL_BITS = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // lookup register
  input  logic                  lookup_valid,
  input  logic                  lookup_read,
  input  logic                  lookup_write,
  input  logic                  lookup_cfg_read,
  input  logic                  lookup_cfg_write,
  input  logic                  lookup_other,
  input  logic                  lookup_move,
  input  logic                  lookup_miss,
  input  logic                  lookup_bad,
  input  logic [30:0]           lookup_key,
  input  logic [1:0]            lookup_line,
  input  logic [11:0]           lookup_index,
  output logic                  accept,

  // configuration
  input  logic [27:0]           size_now,
  input  logic [15:0]           idle_limit,
  input  logic                  cfg_known,
  output logic                  cfg_write_en,
  output logic                  cfg_read_en,

  // completion slots
  input  logic                  cpl_pick_valid,
  input  logic [CPL_BITS-1:0]   cpl_pick,
  input  logic                  cfg_read_busy,
  output logic                  cpl_alloc,
  output logic                  cpl_alloc_read,
  output logic                  cpl_alloc_ready,
  output logic [1:0]            cpl_alloc_status,
  output logic [ENTRY_BITS-1:0] cpl_alloc_entry,
  output logic                  cpl_line_ready,
  output logic [CPL_BITS-1:0]   cpl_line_slot,
  output logic                  cpl_line_error,
  input  logic                  cpl_read_sent,
  input  logic [ENTRY_BITS-1:0] cpl_read_entry,

  // line intake
  output logic                  intake_push,
  output logic [ENTRY_BITS-1:0] intake_entry,
  input  logic [2:0]            intake_job_valid,
  input  logic [2:0][ENTRY_BITS-1:0] intake_job_entry,
  output logic                  drop_free,

  // start-gap
  output logic                  map_valid,
  output logic [ENTRY_BITS-1:0] map_entry,
  output logic                  map_issue,
  output logic                  map_move,
  input  logic                  map_out_valid,
  input  logic [ENTRY_BITS-1:0] map_out_entry,
  input  logic                  map_out_issue,
  input  logic [31:0]           map_out_phys,
  input  logic                  fast_taken,
  output logic                  write_counted,
  output logic                  move_pass,
  input  logic [31:0]           move_dst_phys,
  output logic                  move_done,

  // media commands
  output logic                  sched_valid,
  output logic [ENTRY_BITS-1:0] sched_entry,
  output frame_t                sched_kind,
  output logic [1:0]            sched_line,
  output logic [31:0]           sched_phys,
  input  logic                  sched_taken,
  input  logic                  replay_active,
  input  logic [ENTRY_BITS-1:0] replay_entry,

  // responses
  input  logic                  data_done,
  input  logic [ENTRY_BITS-1:0] data_entry,
  input  frame_t                data_kind,
  input  logic [3:0]            data_error,
  input  logic                  write_status,
  input  logic [ENTRY_BITS-1:0] status_entry,
  input  logic [ENTRY_BITS-1:0] present_entry,
  output logic [3:0]            present_lines,
  input  logic [ENTRY_BITS-1:0] wb_entry,
  input  logic [1:0]            wb_line,
  output logic                  wb_poison,

  output logic [4:0]            valid_count
);

  localparam int FREE = 0;
  localparam int OPEN = 1;
  localparam int READING = 2;
  localparam int FILLING = 3;
  localparam int WRITEBACK = 4;
  localparam int MOVE_READ = 5;
  localparam int MOVE_WRITE = 6;

  // pending table
  logic [DEPTH-1:0][6:0]          state;
  logic [DEPTH-1:0][30:0]         key;
  logic [DEPTH-1:0][31:0]         phys;
  logic [DEPTH-1:0]               phys_valid;
  logic [DEPTH-1:0][3:0]          written;
  logic [DEPTH-1:0][3:0]          present;
  logic [DEPTH-1:0][3:0]          poison;
  logic [DEPTH-1:0][1:0]          line_cmd;
  logic [DEPTH-1:0][CPL_BITS-1:0] wait_cpl;
  logic [DEPTH-1:0][4:0]          read_count;
  logic [DEPTH-1:0]               cmd_map;
  logic [DEPTH-1:0]               cmd_pending;
  logic [DEPTH-1:0]               cmd_out;
  logic [DEPTH-1:0][15:0]         deadline;
  logic [DEPTH-1:0]               expired;
  logic [DEPTH-1:0]               evict;

  logic [DEPTH-1:0] entry_free;
  logic [DEPTH-1:0] busy;

  for (genvar e = 0; e < DEPTH; e++) begin : g_flags
    assign entry_free[e] = state[e][FREE];
    assign busy[e] = cmd_map[e] | cmd_pending[e] | cmd_out[e];
  end

  // entry allocation
  logic                  entry_pick_valid;
  logic [ENTRY_BITS-1:0] entry_pick;
  logic                  allocate;

  free_pick #(
    .COUNT      (DEPTH),
    .INDEX_BITS (ENTRY_BITS)
  ) u_entry_pick (
    .clk        (clk),
    .rst_n      (rst_n),
    .free_mask  (entry_free),
    .allocate   (allocate),
    .pick_valid (entry_pick_valid),
    .pick_index (entry_pick)
  );

  // migrating block
  logic        migrating;
  logic [30:0] migrating_key;

  // match against every entry
  logic [DEPTH-1:0] hit;
  logic [DEPTH-1:0] slot_ok;
  logic [DEPTH-1:0] issue_ok;
  logic [DEPTH-1:0] merge_ok;
  logic [DEPTH-1:0] poison_line;

  for (genvar e = 0; e < DEPTH; e++) begin : g_match
    logic line_present;

    assign hit[e] = ~entry_free[e] & (key[e] == lookup_key);
    assign line_present = present[e][lookup_line];
    assign slot_ok[e] = (state[e][OPEN] | state[e][FILLING] | state[e][READING]) & line_present;
    assign issue_ok[e] = (state[e][OPEN] | state[e][READING]) & ~line_present & ~busy[e];
    assign merge_ok[e] = (state[e][OPEN] | state[e][FILLING]) & (read_count[e] == 5'd0);
    assign poison_line[e] = poison[e][lookup_line];
  end

  logic                  any_hit;
  logic                  migrating_hit;
  logic                  read_slot;
  logic                  read_issue;
  logic                  write_merge;
  logic                  slot_poisoned;
  logic [ENTRY_BITS-1:0] hit_index;

  assign any_hit = |hit;
  assign migrating_hit = migrating & (migrating_key == lookup_key);
  assign read_slot = |(hit & slot_ok);
  assign read_issue = |(hit & issue_ok);
  assign write_merge = |(hit & merge_ok);
  assign slot_poisoned = |(hit & poison_line);

  always_comb begin
    hit_index = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (hit[e]) begin
        hit_index = hit_index | ENTRY_BITS'(e);
      end
    end
  end

  // range of the region offset
  logic out_of_range;

  assign out_of_range = lookup_key[27:0] >= size_now;

  // decision
  logic memory;
  logic unsupported;
  logic cpl_ok;
  logic is_flush;
  logic flush_done;
  logic             plain_memory;
  logic             move_slot;
  logic             move_waiting;
  logic [DEPTH-1:0] move_holder;

  assign memory = lookup_read | lookup_write;
  assign unsupported = lookup_other | (memory & (lookup_bad | out_of_range));
  assign cpl_ok = cpl_pick_valid;
  assign is_flush = lookup_cfg_write & (lookup_index == REG_FLUSH);
  assign plain_memory = lookup_valid & memory & ~lookup_miss & ~unsupported & ~migrating_hit & cpl_ok & ~move_slot;

  logic alloc_read;
  logic alloc_write;
  logic alloc_move;
  logic act_read_slot;
  logic act_read_issue;
  logic act_write_merge;
  logic act_touch;
  logic starved;

  assign alloc_read = plain_memory & lookup_read & ~any_hit & entry_pick_valid;
  assign alloc_write = plain_memory & lookup_write & ~any_hit & entry_pick_valid;
  assign alloc_move = (lookup_valid & lookup_move & ~any_hit & entry_pick_valid) | move_slot;
  assign allocate = alloc_read | alloc_write | alloc_move;
  assign act_read_slot = plain_memory & lookup_read & read_slot;
  assign act_read_issue = plain_memory & lookup_read & read_issue;
  assign act_write_merge = plain_memory & lookup_write & write_merge;
  assign act_touch = act_read_slot | act_read_issue | act_write_merge;
  assign starved = (~any_hit & ~entry_pick_valid & ((lookup_valid & lookup_move) | (plain_memory & ~lookup_move)))
                 | (move_waiting & ~entry_pick_valid & ~|(move_holder & ~entry_free));

  always_comb begin
    accept = 1'b0;
    if (lookup_valid) begin
      if (lookup_move) begin
        accept = 1'b1;
      end else if (memory & lookup_miss) begin
        accept = 1'b0;
      end else if (unsupported) begin
        accept = cpl_ok;
      end else if (memory) begin
        accept = alloc_read | alloc_write | act_touch;
      end else if (lookup_cfg_read) begin
        accept = cpl_ok & ~cfg_read_busy;
      end else if (lookup_cfg_write) begin
        accept = cpl_ok & (~is_flush | flush_done);
      end
    end
  end

  // completion
  assign cpl_alloc = accept & ~lookup_move;
  assign cpl_alloc_read = lookup_read & ~unsupported;
  assign cpl_alloc_ready = ~(alloc_read | act_read_issue | (lookup_write & ~unsupported));
  assign cpl_alloc_entry = any_hit ? hit_index : entry_pick;

  always_comb begin
    cpl_alloc_status = STATUS_OK;
    if (unsupported | ((lookup_cfg_read | lookup_cfg_write) & ~cfg_known)) begin
      cpl_alloc_status = STATUS_UNSUPPORTED;
    end else if (lookup_read & any_hit & slot_poisoned) begin
      cpl_alloc_status = STATUS_UNCORRECTED;
    end
  end

  assign cfg_write_en = accept & lookup_cfg_write;
  assign cfg_read_en = accept & lookup_cfg_read;

  // line intake and dropped writes
  assign intake_push = alloc_write | act_write_merge;
  assign intake_entry = cpl_alloc_entry;
  assign drop_free = accept & lookup_write & unsupported;
  assign write_counted = intake_push;

  // mapping of every allocation, and of line reads into an existing entry
  assign map_valid = allocate | act_read_issue;
  assign map_entry = allocate ? entry_pick : hit_index;
  assign map_issue = alloc_read | alloc_move | act_read_issue;
  assign map_move = alloc_move;

  assign move_pass = lookup_valid & lookup_move;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      migrating <= 1'b0;
    end else if (move_pass) begin
      migrating <= 1'b1;
    end else if (move_done) begin
      migrating <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (move_pass) begin
      migrating_key <= lookup_key;
    end
  end

  // A move that finds its block held, or no free entry, waits here rather
  // than in the pipeline, which requests to the migrating block may block.
  // No new entry can take the block once it is migrating, so the move
  // allocates after the holder has retired, in a cycle in which requests
  // that would allocate or map are held back.

  assign move_slot = move_waiting & ~|(move_holder & ~entry_free) & entry_pick_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      move_waiting <= 1'b0;
      move_holder <= '0;
    end else if (move_pass & ~alloc_move) begin
      move_waiting <= 1'b1;
      move_holder <= hit;
    end else if (move_slot) begin
      move_waiting <= 1'b0;
    end
  end

  // victim for an allocation that finds no free entry
  logic                  evicting;
  logic                  entry_retired;
  logic                  victim_valid;
  logic [ENTRY_BITS-1:0] victim;
  logic [DEPTH-1:0]      victim_candidate;
  logic                  candidate_valid;
  logic [ENTRY_BITS-1:0] candidate;
  logic                  evict_start;

  for (genvar e = 0; e < DEPTH; e++) begin : g_victim
    assign victim_candidate[e] = state[e][OPEN] & ~busy[e] & phys_valid[e];
  end

  always_comb begin
    candidate_valid = 1'b0;
    candidate = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (victim_candidate[e]) begin
        candidate_valid = 1'b1;
        candidate = ENTRY_BITS'(e);
      end
    end
  end

  assign evict_start = starved & victim_valid & ~evicting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_valid <= 1'b0;
      victim <= '0;
      evicting <= 1'b0;
    end else begin
      victim_valid <= candidate_valid;
      victim <= candidate;
      if (evict_start) begin
        evicting <= 1'b1;
      end else if (entry_retired) begin
        evicting <= 1'b0;
      end
    end
  end

  // idle time, as a deadline on a free-running count
  logic [15:0] now;
  logic [15:0] deadline_value;
  logic        limit_zero;

  assign deadline_value = now + idle_limit;
  assign limit_zero = idle_limit == 16'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 16'd1;
    end
  end

  // per-entry state
  logic [DEPTH-1:0] retire;
  logic [DEPTH-1:0] move_finish;
  logic [DEPTH-1:0] dirty;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic       pick_here;
    logic       alloc_here;
    logic       touch;
    logic       data_here;
    logic       status_here;
    logic       map_here;
    logic       taken_here;
    logic       sent_here;
    logic       line_read_done;
    logic       fill_done;
    logic       move_read_done;
    logic       present_all;
    logic       trigger;
    logic       retire_here;
    logic       read_added;
    logic [3:0] lookup_line_bit;
    logic [3:0] cmd_line_bit;
    logic [6:0] state_next;

    assign pick_here = entry_pick_valid & (entry_pick == ENTRY_BITS'(e));
    assign alloc_here = allocate & pick_here;
    assign touch = hit[e] & act_touch;
    assign data_here = data_done & (data_entry == ENTRY_BITS'(e));
    assign status_here = write_status & (status_entry == ENTRY_BITS'(e));
    assign map_here = map_out_valid & (map_out_entry == ENTRY_BITS'(e));
    assign taken_here = sched_taken & (sched_entry == ENTRY_BITS'(e));
    assign sent_here = cpl_read_sent & (cpl_read_entry == ENTRY_BITS'(e));
    assign line_read_done = data_here & (data_kind == FRAME_LINE_READ);
    assign fill_done = data_here & (data_kind == FRAME_FILL);
    assign move_read_done = data_here & (data_kind == FRAME_MOVE_READ);
    assign present_all = &present[e];
    assign read_added = touch & (act_read_slot | act_read_issue);
    assign lookup_line_bit = 4'b0001 << lookup_line;
    assign cmd_line_bit = 4'b0001 << line_cmd[e];

    // A request that acts on the entry in this cycle holds back its
    // write-back and retirement by one cycle, so the two never meet.
    assign trigger = state[e][OPEN] & ~busy[e] & phys_valid[e] & ~touch
                   & (evict[e] | expired[e] | (lookup_valid & is_flush) | present_all);
    assign retire_here = ((state[e][READING] | state[e][WRITEBACK]) & ~busy[e] & (read_count[e] == 5'd0) & ~touch)
                       | (state[e][MOVE_WRITE] & status_here);
    assign retire[e] = retire_here;
    assign move_finish[e] = state[e][MOVE_WRITE] & status_here;
    assign dirty[e] = (written[e] != 4'b0000) | state[e][FILLING] | (state[e][WRITEBACK] & busy[e]);

    always_comb begin
      state_next = state[e];
      if (alloc_here) begin
        state_next = '0;
        if (alloc_read) begin
          state_next[READING] = 1'b1;
        end else if (alloc_write) begin
          state_next[OPEN] = 1'b1;
        end else begin
          state_next[MOVE_READ] = 1'b1;
        end
      end else if (trigger) begin
        state_next = '0;
        if (present_all) begin
          state_next[WRITEBACK] = 1'b1;
        end else begin
          state_next[FILLING] = 1'b1;
        end
      end else if (retire_here) begin
        state_next = 7'b0000001;
      end else if (state[e][FILLING] & fill_done) begin
        state_next = '0;
        state_next[WRITEBACK] = 1'b1;
      end else if (state[e][MOVE_READ] & move_read_done) begin
        state_next = '0;
        state_next[MOVE_WRITE] = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[e] <= 7'b0000001;
        phys_valid[e] <= 1'b0;
        cmd_map[e] <= 1'b0;
        cmd_pending[e] <= 1'b0;
        cmd_out[e] <= 1'b0;
        read_count[e] <= '0;
        evict[e] <= 1'b0;
        written[e] <= '0;
        present[e] <= '0;
        poison[e] <= '0;
        expired[e] <= 1'b0;
      end else begin
        if (alloc_here | touch) begin
          expired[e] <= limit_zero;
        end else if (now == deadline[e]) begin
          expired[e] <= 1'b1;
        end

        state[e] <= state_next;

        if (alloc_here) begin
          phys_valid[e] <= 1'b0;
        end else if (map_here) begin
          phys_valid[e] <= 1'b1;
        end

        if ((alloc_here & (alloc_read | alloc_move)) | (touch & act_read_issue)) begin
          cmd_map[e] <= 1'b1;
        end else if (map_here & map_out_issue) begin
          cmd_map[e] <= 1'b0;
        end

        if ((map_here & map_out_issue & ~fast_taken) | trigger | (state[e][FILLING] & fill_done) | move_read_done) begin
          cmd_pending[e] <= 1'b1;
        end else if (taken_here) begin
          cmd_pending[e] <= 1'b0;
        end

        if ((map_here & map_out_issue & fast_taken) | taken_here) begin
          cmd_out[e] <= 1'b1;
        end else if (data_here | status_here) begin
          cmd_out[e] <= 1'b0;
        end

        if (alloc_here) begin
          read_count[e] <= 5'(alloc_read);
        end else begin
          read_count[e] <= read_count[e] + 5'(read_added) - 5'(sent_here);
        end

        if (alloc_here) begin
          evict[e] <= 1'b0;
        end else if ((evict_start & (victim == ENTRY_BITS'(e))) | (move_pass & hit[e])) begin
          evict[e] <= 1'b1;
        end

        if (alloc_here) begin
          written[e] <= alloc_write ? lookup_line_bit : 4'b0000;
        end else if (touch & act_write_merge) begin
          written[e] <= written[e] | lookup_line_bit;
        end else if (status_here) begin
          written[e] <= 4'b0000;
        end

        if (alloc_here) begin
          present[e] <= alloc_write ? lookup_line_bit : 4'b0000;
        end else begin
          present[e] <= present[e]
                      | ((touch & act_write_merge) ? lookup_line_bit : 4'b0000)
                      | (line_read_done ? cmd_line_bit : 4'b0000)
                      | (fill_done ? 4'b1111 : 4'b0000);
        end

        if (alloc_here) begin
          poison[e] <= 4'b0000;
        end else if (touch & act_write_merge) begin
          // A write may merge in the cycle in which the entry's fill ends:
          // the fill's uncorrectable lines are taken with it, and the
          // merged line is cleared.
          poison[e] <= (poison[e] | (fill_done ? (data_error & ~present[e]) : 4'b0000)) & ~lookup_line_bit;
        end else if (line_read_done) begin
          poison[e] <= (poison[e] & ~cmd_line_bit) | (data_error & cmd_line_bit);
        end else if (fill_done) begin
          poison[e] <= poison[e] | (data_error & ~present[e]);
        end else if (move_read_done) begin
          poison[e] <= data_error;
        end
      end
    end

    // fields written with the request, no reset needed
    always_ff @(posedge clk) begin
      if (alloc_here | (touch & act_read_issue)) begin
        line_cmd[e] <= lookup_line;
        wait_cpl[e] <= cpl_pick;
      end

      if (alloc_here | touch) begin
        deadline[e] <= deadline_value;
      end
    end

    // The key of the candidate entry is loaded with every lookup, since a
    // free entry's key is never compared. Only the state waits for the decision.
    logic        key_clk;
    logic        phys_clk;
    logic [30:0] key_word;
    logic [31:0] phys_word;

    clock_gate u_key_gate (
      .clk       (clk),
      .enable    (pick_here & (lookup_valid | move_slot)),
      .scan_en   (scan_en),
      .gated_clk (key_clk)
    );

    always_ff @(posedge key_clk) begin
      key_word <= move_slot ? migrating_key : lookup_key;
    end

    assign key[e] = key_word;

    clock_gate u_phys_gate (
      .clk       (clk),
      .enable    (map_here | move_read_done),
      .scan_en   (scan_en),
      .gated_clk (phys_clk)
    );

    always_ff @(posedge phys_clk) begin
      phys_word <= map_here ? map_out_phys : move_dst_phys;
    end

    assign phys[e] = phys_word;
  end

  assign entry_retired = |retire;
  assign move_done = |move_finish;
  assign flush_done = ~|dirty;

  // completion of a line read
  assign cpl_line_ready = data_done & (data_kind == FRAME_LINE_READ);
  assign cpl_line_slot = wait_cpl[data_entry];
  assign cpl_line_error = |data_error;

  // command scheduler, reads ahead of write-backs and lowest entry first
  logic [DEPTH-1:0] intake_busy;
  logic [DEPTH-1:0] read_ready;
  logic [DEPTH-1:0] write_ready;

  for (genvar e = 0; e < DEPTH; e++) begin : g_ready
    logic [2:0] job_match;

    for (genvar job = 0; job < 3; job++) begin : g_job
      assign job_match[job] = intake_job_valid[job] & (intake_job_entry[job] == ENTRY_BITS'(e));
    end

    assign intake_busy[e] = |job_match;
    assign read_ready[e] = cmd_pending[e] & (state[e][OPEN] | state[e][READING] | state[e][FILLING] | state[e][MOVE_READ]);
    assign write_ready[e] = cmd_pending[e] & (state[e][WRITEBACK] | state[e][MOVE_WRITE]) & ~intake_busy[e];
  end

  logic                  pick_read_valid;
  logic [ENTRY_BITS-1:0] pick_read;
  logic                  pick_write_valid;
  logic [ENTRY_BITS-1:0] pick_write;
  logic [ENTRY_BITS-1:0] pick_entry;
  frame_t                pick_kind;

  always_comb begin
    pick_read_valid = 1'b0;
    pick_read = '0;
    pick_write_valid = 1'b0;
    pick_write = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (read_ready[e]) begin
        pick_read_valid = 1'b1;
        pick_read = ENTRY_BITS'(e);
      end
      if (write_ready[e]) begin
        pick_write_valid = 1'b1;
        pick_write = ENTRY_BITS'(e);
      end
    end
  end

  assign pick_entry = pick_read_valid ? pick_read : pick_write;

  always_comb begin
    if (state[pick_entry][FILLING]) begin
      pick_kind = FRAME_FILL;
    end else if (state[pick_entry][MOVE_READ]) begin
      pick_kind = FRAME_MOVE_READ;
    end else if (state[pick_entry][WRITEBACK]) begin
      pick_kind = FRAME_WRITE_BACK;
    end else if (state[pick_entry][MOVE_WRITE]) begin
      pick_kind = FRAME_MOVE_WRITE;
    end else begin
      pick_kind = FRAME_LINE_READ;
    end
  end

  // The candidate is dropped for one cycle after it is taken, so that the
  // next pick sees the cleared pending flag. While frames are sent again
  // after a media reset, the address register serves their lookups instead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sched_valid <= 1'b0;
    end else begin
      sched_valid <= (pick_read_valid | pick_write_valid) & ~sched_taken & ~replay_active;
    end
  end

  always_ff @(posedge clk) begin
    sched_entry <= pick_entry;
    sched_kind <= pick_kind;
    sched_line <= line_cmd[pick_entry];
    sched_phys <= phys[replay_active ? replay_entry : pick_entry];
  end

  assign present_lines = present[present_entry];
  assign wb_poison = poison[wb_entry][wb_line];

  // status
  logic [4:0] used_entries;

  always_comb begin
    used_entries = '0;
    for (int e = 0; e < DEPTH; e++) begin
      used_entries = used_entries + {4'd0, !entry_free[e]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_count <= '0;
    end else begin
      valid_count <= used_entries;
    end
  end

  // an allocation never takes an entry that is in use
  allocate_free : assert property (@(posedge clk) disable iff (!rst_n) allocate |-> entry_free[entry_pick]);

  // an entry has one media command at a time, and its response finds it in
  // the state that issued the command
  for (genvar e = 0; e < DEPTH; e++) begin : g_command_check
    one_command : assert property (@(posedge clk) disable iff (!rst_n) $onehot0({cmd_map[e], cmd_pending[e], cmd_out[e]}));
  end

  fill_data_state : assert property (@(posedge clk) disable iff (!rst_n)
    data_done & (data_kind == FRAME_FILL) |-> cmd_out[data_entry] & state[data_entry][FILLING]);
  line_data_state : assert property (@(posedge clk) disable iff (!rst_n)
    data_done & (data_kind == FRAME_LINE_READ) |-> cmd_out[data_entry] & (state[data_entry][OPEN] | state[data_entry][READING]));
  move_data_state : assert property (@(posedge clk) disable iff (!rst_n)
    data_done & (data_kind == FRAME_MOVE_READ) |-> cmd_out[data_entry] & state[data_entry][MOVE_READ]);
  status_state : assert property (@(posedge clk) disable iff (!rst_n)
    write_status |-> cmd_out[status_entry] & (state[status_entry][WRITEBACK] | state[status_entry][MOVE_WRITE]));

  // a block write reads the slot only after every merged line is in it
  write_after_intake : assert property (@(posedge clk) disable iff (!rst_n)
    sched_taken & (sched_kind == FRAME_WRITE_BACK) |-> ~intake_busy[sched_entry]);

  // no two valid entries hold one block, moves included
  for (genvar first = 0; first < DEPTH; first++) begin : g_block_check
    for (genvar second = first + 1; second < DEPTH; second++) begin : g_pair
      one_entry_per_block : assert property (@(posedge clk) disable iff (!rst_n)
        ~entry_free[first] & ~entry_free[second] |-> key[first] != key[second]);
    end
  end

  // a merge or slot read finds exactly one entry
  single_hit : assert property (@(posedge clk) disable iff (!rst_n) lookup_valid & memory & ~lookup_miss |-> $onehot0(hit));

endmodule
