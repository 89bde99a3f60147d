module media_slice
  import slice_pkg::*;
#(
  parameter int PENDING_DEPTH = 10
) (
  // spine edge
  input  logic         core_clk,
  // each reset port also crosses to the other domain through a synchronizer
  /* verilator lint_off SYNCASYNCNET */
  input  logic         core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         req_valid,
  input  logic [2:0]   req_opcode,
  input  logic [15:0]  req_tag,
  input  logic [33:0]  req_addr,
  input  logic [255:0] req_data,
  input  logic         req_last,
  output logic         req_credit,
  output logic         cpl_req,
  input  logic         cpl_grant,
  output logic         cpl_valid,
  output logic [15:0]  cpl_tag,
  output logic [1:0]   cpl_status,
  output logic [127:0] cpl_data,
  output logic         cpl_last,

  // media edge
  input  logic         media_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic         media_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  output logic         media_out_valid,
  output logic [143:0] media_out_data,
  input  logic         media_out_ready,
  input  logic         media_in_valid,
  input  logic [143:0] media_in_data,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // the chains are stitched after placement
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out
);

  localparam int ENTRY_BITS = 4;
  localparam int CPL_SLOTS = PENDING_DEPTH + 4;
  localparam int CPL_BITS = (CPL_SLOTS > 16) ? 5 : 4;

  assign scan_out = 2'b00;

  // resets
  logic core_reset_n;
  logic media_reset_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_media_reset (
    .clk       (media_clk),
    .rst_n_in  (media_rst_n),
    .test_mode (test_mode),
    .rst_n_out (media_reset_n)
  );

  // request path
  logic        next_valid;
  op_t         next_op;
  logic [15:0] next_tag;
  logic [33:0] next_addr;
  logic [1:0]  next_slot;
  logic [31:0] next_data;
  logic        next_take;
  logic [1:0]  line_slot;
  logic [1:0]  line_word;
  logic [127:0] line_data;
  logic        intake_done;
  logic [1:0]  intake_done_slot;
  logic [CPL_BITS-1:0] intake_done_cpl;
  logic        drop_free;
  logic        sweep_done;

  logic        lookup_valid;
  logic        lookup_read;
  logic        lookup_write;
  logic        lookup_cfg_read;
  logic        lookup_cfg_write;
  logic        lookup_other;
  logic        lookup_move;
  logic        lookup_miss;
  logic        lookup_bad;
  logic [30:0] lookup_key;
  logic [1:0]  lookup_line;
  logic [15:0] lookup_tag;
  logic [1:0]  lookup_slot;
  logic [11:0] lookup_index;
  logic [31:0] lookup_data;
  logic [28:0] lookup_block;
  logic [3:0]  lookup_usable;
  logic        accept;

  req_in u_req_in (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .req_valid        (req_valid),
    .req_opcode       (req_opcode),
    .req_tag          (req_tag),
    .req_addr         (req_addr),
    .req_data         (req_data),
    .req_last         (req_last),
    .req_credit       (req_credit),
    .sweep_done       (sweep_done),
    .next_valid       (next_valid),
    .next_op          (next_op),
    .next_tag         (next_tag),
    .next_addr        (next_addr),
    .next_slot        (next_slot),
    .next_data        (next_data),
    .next_take        (next_take),
    .line_slot        (line_slot),
    .line_word        (line_word),
    .line_data        (line_data),
    .intake_done      (intake_done),
    .intake_done_slot (intake_done_slot),
    .drop_free        (drop_free),
    .drop_slot        (lookup_slot)
  );

  // table lookup
  logic        move_request;
  logic [30:0] move_key;
  logic        move_taken;
  logic        park_request;
  logic [2:0]  park_region;
  logic        hold_writes;
  logic        fill_write;
  logic [1:0]  fill_way;
  logic [63:0] fill_word;
  logic        fill_done;
  logic [31:0] fill_entry;
  logic        fill_bad;
  logic        table_base_write;

  table_cache u_table_cache (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .test_mode        (test_mode),
    .next_valid       (next_valid),
    .next_op          (next_op),
    .next_tag         (next_tag),
    .next_addr        (next_addr),
    .next_slot        (next_slot),
    .next_data        (next_data),
    .next_take        (next_take),
    .move_request     (move_request),
    .move_key         (move_key),
    .move_taken       (move_taken),
    .park_request     (park_request),
    .park_region      (park_region),
    .hold_writes      (hold_writes),
    .fill_write       (fill_write),
    .fill_way         (fill_way),
    .fill_word        (fill_word),
    .fill_done        (fill_done),
    .fill_entry       (fill_entry),
    .fill_bad         (fill_bad),
    .clear            (table_base_write),
    .lookup_valid     (lookup_valid),
    .lookup_read      (lookup_read),
    .lookup_write     (lookup_write),
    .lookup_cfg_read  (lookup_cfg_read),
    .lookup_cfg_write (lookup_cfg_write),
    .lookup_other     (lookup_other),
    .lookup_move      (lookup_move),
    .lookup_miss      (lookup_miss),
    .lookup_bad       (lookup_bad),
    .lookup_key       (lookup_key),
    .lookup_line      (lookup_line),
    .lookup_tag       (lookup_tag),
    .lookup_slot      (lookup_slot),
    .lookup_index     (lookup_index),
    .lookup_data      (lookup_data),
    .lookup_block     (lookup_block),
    .lookup_usable    (lookup_usable),
    .accept           (accept),
    .sweep_done       (sweep_done)
  );

  logic        table_request;
  logic [31:0] table_addr;
  logic [3:0]  table_word;
  logic        table_sent;
  logic        table_data_valid;
  logic [127:0] table_data;
  logic        table_data_bad;
  logic        miss_counted;
  logic [31:0] table_base;

  table_fill u_table_fill (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .lookup_valid     (lookup_valid),
    .lookup_miss      (lookup_miss),
    .lookup_block     (lookup_block),
    .lookup_usable    (lookup_usable),
    .table_base       (table_base),
    .table_request    (table_request),
    .table_addr       (table_addr),
    .table_word       (table_word),
    .table_sent       (table_sent),
    .table_data_valid (table_data_valid),
    .table_data       (table_data),
    .table_data_bad   (table_data_bad),
    .fill_write       (fill_write),
    .fill_way         (fill_way),
    .fill_word        (fill_word),
    .fill_done        (fill_done),
    .fill_entry       (fill_entry),
    .fill_bad         (fill_bad),
    .miss_counted     (miss_counted)
  );

  // configuration
  logic             cfg_known;
  logic [31:0]      cfg_rdata;
  logic             cfg_write_en;
  logic             cfg_read_en;
  logic [15:0]      idle_limit;
  logic [7:0][31:0] region_base;
  logic [7:0][27:0] region_size;
  logic [31:0]      base_now;
  logic [27:0]      size_now;
  logic [27:0]      start_now;
  logic [27:0]      gap_now;
  logic [7:0]       size_write;
  logic [7:0]       start_write;
  logic [7:0]       gap_write;
  logic [4:0]       valid_count;
  logic             move_active;
  logic             media_up;
  logic             word_corrected;
  logic             word_uncorrectable;
  logic             move_counted;

  cfg_slice u_cfg_slice (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .index              (lookup_index),
    .data               (lookup_data),
    .write_request      (lookup_cfg_write),
    .write_en           (cfg_write_en),
    .known              (cfg_known),
    .rdata              (cfg_rdata),
    .table_base         (table_base),
    .table_base_write   (table_base_write),
    .idle_limit         (idle_limit),
    .region_base        (region_base),
    .region_size        (region_size),
    .size_write         (size_write),
    .start_write        (start_write),
    .gap_write          (gap_write),
    .base_now           (base_now),
    .size_now           (size_now),
    .start_now          (start_now),
    .gap_now            (gap_now),
    .valid_count        (valid_count),
    .move_active        (move_active),
    .media_up           (media_up),
    .word_corrected     (word_corrected),
    .word_uncorrectable (word_uncorrectable),
    .miss_counted       (miss_counted),
    .move_counted       (move_counted)
  );

  // match-and-issue
  logic                  cpl_pick_valid;
  logic [CPL_BITS-1:0]   cpl_pick;
  logic                  cfg_read_busy;
  logic                  cpl_alloc;
  logic                  cpl_alloc_read;
  logic                  cpl_alloc_ready;
  logic [1:0]            cpl_alloc_status;
  logic [ENTRY_BITS-1:0] cpl_alloc_entry;
  logic                  cpl_line_ready;
  logic [CPL_BITS-1:0]   cpl_line_slot;
  logic                  cpl_line_error;
  logic                  cpl_read_sent;
  logic [ENTRY_BITS-1:0] cpl_read_entry;
  logic                  intake_push;
  logic [ENTRY_BITS-1:0] intake_entry;
  logic [2:0]            intake_job_valid;
  logic [2:0][ENTRY_BITS-1:0] intake_job_entry;
  logic                  map_valid;
  logic [ENTRY_BITS-1:0] map_entry;
  logic                  map_issue;
  logic                  map_move;
  logic                  map_out_valid;
  logic [ENTRY_BITS-1:0] map_out_entry;
  logic                  map_out_issue;
  logic                  map_out_move;
  logic [1:0]            map_out_line;
  logic [31:0]           map_out_phys;
  logic                  fast_taken;
  logic                  write_counted;
  logic                  move_pass;
  logic [31:0]           move_dst_phys;
  logic                  move_done;
  logic                  sched_valid;
  logic [ENTRY_BITS-1:0] sched_entry;
  frame_t                sched_kind;
  logic [1:0]            sched_line;
  logic [31:0]           sched_phys;
  logic                  sched_taken;
  logic                  replay_active;
  logic [ENTRY_BITS-1:0] replay_entry;
  logic                  data_done;
  logic [ENTRY_BITS-1:0] data_entry;
  frame_t                data_kind;
  logic [3:0]            data_error;
  logic                  write_status;
  logic [ENTRY_BITS-1:0] status_entry;
  logic [ENTRY_BITS-1:0] present_entry;
  logic [3:0]            present_lines;
  logic [ENTRY_BITS-1:0] wb_entry;
  logic [3:0]            wb_word;
  logic                  wb_poison;

  order_unit #(
    .DEPTH      (PENDING_DEPTH),
    .ENTRY_BITS (ENTRY_BITS),
    .CPL_BITS   (CPL_BITS)
  ) u_order_unit (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .lookup_valid     (lookup_valid),
    .lookup_read      (lookup_read),
    .lookup_write     (lookup_write),
    .lookup_cfg_read  (lookup_cfg_read),
    .lookup_cfg_write (lookup_cfg_write),
    .lookup_other     (lookup_other),
    .lookup_move      (lookup_move),
    .lookup_miss      (lookup_miss),
    .lookup_bad       (lookup_bad),
    .lookup_key       (lookup_key),
    .lookup_line      (lookup_line),
    .lookup_index     (lookup_index),
    .accept           (accept),
    .size_now         (size_now),
    .idle_limit       (idle_limit),
    .cfg_known        (cfg_known),
    .cfg_write_en     (cfg_write_en),
    .cfg_read_en      (cfg_read_en),
    .cpl_pick_valid   (cpl_pick_valid),
    .cpl_pick         (cpl_pick),
    .cfg_read_busy    (cfg_read_busy),
    .cpl_alloc        (cpl_alloc),
    .cpl_alloc_read   (cpl_alloc_read),
    .cpl_alloc_ready  (cpl_alloc_ready),
    .cpl_alloc_status (cpl_alloc_status),
    .cpl_alloc_entry  (cpl_alloc_entry),
    .cpl_line_ready   (cpl_line_ready),
    .cpl_line_slot    (cpl_line_slot),
    .cpl_line_error   (cpl_line_error),
    .cpl_read_sent    (cpl_read_sent),
    .cpl_read_entry   (cpl_read_entry),
    .intake_push      (intake_push),
    .intake_entry     (intake_entry),
    .intake_job_valid (intake_job_valid),
    .intake_job_entry (intake_job_entry),
    .drop_free        (drop_free),
    .map_valid        (map_valid),
    .map_entry        (map_entry),
    .map_issue        (map_issue),
    .map_move         (map_move),
    .map_out_valid    (map_out_valid),
    .map_out_entry    (map_out_entry),
    .map_out_issue    (map_out_issue),
    .map_out_phys     (map_out_phys),
    .fast_taken       (fast_taken),
    .write_counted    (write_counted),
    .move_pass        (move_pass),
    .move_dst_phys    (move_dst_phys),
    .move_done        (move_done),
    .sched_valid      (sched_valid),
    .sched_entry      (sched_entry),
    .sched_kind       (sched_kind),
    .sched_line       (sched_line),
    .sched_phys       (sched_phys),
    .sched_taken      (sched_taken),
    .replay_active    (replay_active),
    .replay_entry     (replay_entry),
    .data_done        (data_done),
    .data_entry       (data_entry),
    .data_kind        (data_kind),
    .data_error       (data_error),
    .write_status     (write_status),
    .status_entry     (status_entry),
    .present_entry    (present_entry),
    .present_lines    (present_lines),
    .wb_entry         (wb_entry),
    .wb_line          (wb_word[3:2]),
    .wb_poison        (wb_poison),
    .valid_count      (valid_count)
  );

  start_gap #(
    .ENTRY_BITS (ENTRY_BITS)
  ) u_start_gap (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .region_size   (region_size),
    .region_base   (region_base),
    .size_write    (size_write),
    .start_write   (start_write),
    .gap_write     (gap_write),
    .cfg_data      (lookup_data[27:0]),
    .lookup_valid  (lookup_valid),
    .lookup_key    (lookup_key),
    .park_request  (park_request),
    .park_region   (park_region),
    .base_now      (base_now),
    .size_now      (size_now),
    .start_now     (start_now),
    .gap_now       (gap_now),
    .lookup_line   (lookup_line),
    .map_valid     (map_valid),
    .map_entry     (map_entry),
    .map_issue     (map_issue),
    .map_move      (map_move),
    .write_counted (write_counted),
    .map_out_valid (map_out_valid),
    .map_out_entry (map_out_entry),
    .map_out_issue (map_out_issue),
    .map_out_move  (map_out_move),
    .map_out_line  (map_out_line),
    .map_out_phys  (map_out_phys),
    .move_request  (move_request),
    .move_key      (move_key),
    .move_taken    (move_taken),
    .move_pass     (move_pass),
    .move_done     (move_done),
    .move_dst_phys (move_dst_phys),
    .move_active   (move_active),
    .move_counted  (move_counted),
    .hold_writes   (hold_writes)
  );

  // buffer, code and media
  logic                  in_valid;
  logic [143:0]          in_data;
  frame_t                in_kind;
  logic [ENTRY_BITS-1:0] in_entry;
  logic [3:0]            in_word;
  logic                  in_first;
  logic                  in_last;
  logic                  in_half;
  logic                  in_pop;
  logic                  wb_request;
  logic                  wb_grant;
  logic                  wb_data_valid;
  logic [143:0]          wb_codeword;
  logic                  fetch_request;
  logic [ENTRY_BITS-1:0] fetch_entry;
  logic [3:0]            fetch_word;
  logic                  fetch_grant;
  logic                  fetch_data_valid;
  logic [127:0]          fetch_data;

  rmw_engine #(
    .ENTRY_BITS (ENTRY_BITS),
    .CPL_BITS   (CPL_BITS)
  ) u_rmw_engine (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .intake_push        (intake_push),
    .intake_slot        (lookup_slot),
    .intake_entry       (intake_entry),
    .intake_line        (lookup_line),
    .intake_cpl         (cpl_pick),
    .intake_job_valid   (intake_job_valid),
    .intake_job_entry   (intake_job_entry),
    .line_slot          (line_slot),
    .line_word          (line_word),
    .line_data          (line_data),
    .intake_done        (intake_done),
    .intake_done_slot   (intake_done_slot),
    .intake_done_cpl    (intake_done_cpl),
    .in_valid           (in_valid),
    .in_data            (in_data),
    .in_kind            (in_kind),
    .in_entry           (in_entry),
    .in_word            (in_word),
    .in_first           (in_first),
    .in_last            (in_last),
    .in_half            (in_half),
    .in_pop             (in_pop),
    .present_entry      (present_entry),
    .present_lines      (present_lines),
    .data_done          (data_done),
    .data_entry         (data_entry),
    .data_kind          (data_kind),
    .data_error         (data_error),
    .write_status       (write_status),
    .status_entry       (status_entry),
    .table_data_valid   (table_data_valid),
    .table_data         (table_data),
    .table_data_bad     (table_data_bad),
    .word_corrected     (word_corrected),
    .word_uncorrectable (word_uncorrectable),
    .wb_request         (wb_request),
    .wb_entry           (wb_entry),
    .wb_word            (wb_word),
    .wb_poison          (wb_poison),
    .wb_grant           (wb_grant),
    .wb_data_valid      (wb_data_valid),
    .wb_codeword        (wb_codeword),
    .fetch_request      (fetch_request),
    .fetch_entry        (fetch_entry),
    .fetch_word         (fetch_word),
    .fetch_grant        (fetch_grant),
    .fetch_data_valid   (fetch_data_valid),
    .fetch_data         (fetch_data)
  );

  media_if #(
    .DEPTH      (PENDING_DEPTH),
    .ENTRY_BITS (ENTRY_BITS)
  ) u_media_if (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_reset_n    (core_reset_n),
    .media_clk       (media_clk),
    .media_rst_n     (media_rst_n),
    .media_reset_n   (media_reset_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .media_up        (media_up),
    .media_out_valid (media_out_valid),
    .media_out_data  (media_out_data),
    .media_out_ready (media_out_ready),
    .media_in_valid  (media_in_valid),
    .media_in_data   (media_in_data),
    .table_request   (table_request),
    .table_addr      (table_addr),
    .table_word      (table_word),
    .table_sent      (table_sent),
    .map_out_valid   (map_out_valid),
    .map_out_issue   (map_out_issue),
    .map_out_move    (map_out_move),
    .map_out_entry   (map_out_entry),
    .map_out_line    (map_out_line),
    .map_out_phys    (map_out_phys),
    .fast_taken      (fast_taken),
    .sched_valid     (sched_valid),
    .sched_entry     (sched_entry),
    .sched_kind      (sched_kind),
    .sched_line      (sched_line),
    .sched_phys      (sched_phys),
    .sched_taken     (sched_taken),
    .replay_active   (replay_active),
    .replay_entry    (replay_entry),
    .wb_request      (wb_request),
    .wb_entry        (wb_entry),
    .wb_word         (wb_word),
    .wb_grant        (wb_grant),
    .wb_data_valid   (wb_data_valid),
    .wb_codeword     (wb_codeword),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_kind         (in_kind),
    .in_entry        (in_entry),
    .in_word         (in_word),
    .in_first        (in_first),
    .in_last         (in_last),
    .in_half         (in_half),
    .in_pop          (in_pop)
  );

  // completions
  cpl_out #(
    .SLOTS      (CPL_SLOTS),
    .CPL_BITS   (CPL_BITS),
    .ENTRY_BITS (ENTRY_BITS)
  ) u_cpl_out (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .pick_valid       (cpl_pick_valid),
    .pick             (cpl_pick),
    .candidate_load   (lookup_valid),
    .alloc            (cpl_alloc),
    .alloc_read       (cpl_alloc_read),
    .alloc_ready      (cpl_alloc_ready),
    .alloc_status     (cpl_alloc_status),
    .alloc_entry      (cpl_alloc_entry),
    .alloc_line       (lookup_line),
    .alloc_tag        (lookup_tag),
    .alloc_cfg_read   (cfg_read_en),
    .cfg_rdata        (cfg_rdata),
    .cfg_read_busy    (cfg_read_busy),
    .intake_done      (intake_done),
    .intake_cpl       (intake_done_cpl),
    .line_ready       (cpl_line_ready),
    .line_slot        (cpl_line_slot),
    .line_error       (cpl_line_error),
    .read_sent        (cpl_read_sent),
    .read_entry       (cpl_read_entry),
    .fetch_request    (fetch_request),
    .fetch_entry      (fetch_entry),
    .fetch_word       (fetch_word),
    .fetch_grant      (fetch_grant),
    .fetch_data_valid (fetch_data_valid),
    .fetch_data       (fetch_data),
    .cpl_req          (cpl_req),
    .cpl_grant        (cpl_grant),
    .cpl_valid        (cpl_valid),
    .cpl_tag          (cpl_tag),
    .cpl_status       (cpl_status),
    .cpl_data         (cpl_data),
    .cpl_last         (cpl_last)
  );

endmodule
