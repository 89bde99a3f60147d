module media_if
  import slice_pkg::*;
#(
  parameter int DEPTH = 16,
  parameter int ENTRY_BITS = 4
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  core_reset_n,
  input  logic                  media_clk,
  input  logic                  media_rst_n,
  input  logic                  media_reset_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  output logic                  media_up,

  // media channel
  output logic                  media_out_valid,
  output logic [143:0]          media_out_data,
  input  logic                  media_out_ready,
  input  logic                  media_in_valid,
  input  logic [143:0]          media_in_data,

  // frame sources
  input  logic                  table_request,
  input  logic [31:0]           table_addr,
  input  logic [3:0]            table_word,
  output logic                  table_sent,
  input  logic                  map_out_valid,
  input  logic                  map_out_issue,
  input  logic                  map_out_move,
  input  logic [ENTRY_BITS-1:0] map_out_entry,
  input  logic [1:0]            map_out_line,
  input  logic [31:0]           map_out_phys,
  output logic                  fast_taken,
  input  logic                  sched_valid,
  input  logic [ENTRY_BITS-1:0] sched_entry,
  input  frame_t                sched_kind,
  input  logic [1:0]            sched_line,
  input  logic [31:0]           sched_phys,
  output logic                  sched_taken,
  output logic                  replay_active,
  output logic [ENTRY_BITS-1:0] replay_entry,

  // block write data
  output logic                  wb_request,
  output logic [ENTRY_BITS-1:0] wb_entry,
  output logic [3:0]            wb_word,
  input  logic                  wb_grant,
  input  logic                  wb_data_valid,
  input  logic [143:0]          wb_codeword,

  // inbound beats
  output logic                  in_valid,
  output logic [143:0]          in_data,
  output frame_t                in_kind,
  output logic [ENTRY_BITS-1:0] in_entry,
  output logic [3:0]            in_word,
  output logic                  in_first,
  output logic                  in_last,
  output logic                  in_half,
  input  logic                  in_pop
);

  // Both sides of both FIFOs are reset by either reset, each side through
  // its own synchronizer.
  logic both_rst_n;
  logic fifo_core_reset_n;
  logic fifo_media_reset_n;

  assign both_rst_n = core_rst_n & media_rst_n;

  reset_sync u_fifo_core_reset (
    .clk       (core_clk),
    .rst_n_in  (both_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fifo_core_reset_n)
  );

  reset_sync u_fifo_media_reset (
    .clk       (media_clk),
    .rst_n_in  (both_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fifo_media_reset_n)
  );

  // each side sees the other's reset
  logic core_up;

  sync_bit u_media_up (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (media_rst_n),
    .q     (media_up)
  );

  sync_bit u_core_up (
    .clk   (media_clk),
    .rst_n (media_reset_n),
    .d     (core_rst_n),
    .q     (core_up)
  );

  // outbound FIFO
  logic         out_write;
  logic [143:0] out_data;
  logic         out_full;
  logic [3:0]   out_level;
  logic         out_pop;
  logic [143:0] out_fifo_data;
  logic         out_empty;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]   out_read_level;
  logic [4:0]   in_write_level;
  /* verilator lint_on UNUSEDSIGNAL */

  async_fifo #(
    .WIDTH      (144),
    .DEPTH_LOG2 (3)
  ) u_out_fifo (
    .scan_en  (scan_en),
    .wr_clk   (core_clk),
    .wr_rst_n (fifo_core_reset_n),
    .wr_en    (out_write),
    .wr_data  (out_data),
    .wr_full  (out_full),
    .wr_level (out_level),
    .rd_clk   (media_clk),
    .rd_rst_n (fifo_media_reset_n),
    .rd_en    (out_pop),
    .rd_data  (out_fifo_data),
    .rd_empty (out_empty),
    .rd_level (out_read_level)
  );

  // Sixteen words, because the media side cannot wait and line intake may
  // hold the buffer port until half of them are in use.
  logic         in_write;
  logic [143:0] in_write_data;
  logic         in_full;
  logic         in_empty;
  logic [4:0]   in_level;

  async_fifo #(
    .WIDTH      (144),
    .DEPTH_LOG2 (4)
  ) u_in_fifo (
    .scan_en  (scan_en),
    .wr_clk   (media_clk),
    .wr_rst_n (fifo_media_reset_n),
    .wr_en    (in_write),
    .wr_data  (in_write_data),
    .wr_full  (in_full),
    .wr_level (in_write_level),
    .rd_clk   (core_clk),
    .rd_rst_n (fifo_core_reset_n),
    .rd_en    (in_pop),
    .rd_data  (in_data),
    .rd_empty (in_empty),
    .rd_level (in_level)
  );

  // every inbound beat finds room
  inbound_room : assert property (@(posedge media_clk) disable iff (!fifo_media_reset_n) in_write |-> !in_full);

  media_issue #(
    .DEPTH      (DEPTH),
    .ENTRY_BITS (ENTRY_BITS)
  ) u_issue (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .media_up      (media_up),
    .out_write     (out_write),
    .out_data      (out_data),
    .out_full      (out_full),
    .out_level     (out_level),
    .table_request (table_request),
    .table_addr    (table_addr),
    .table_word    (table_word),
    .table_sent    (table_sent),
    .map_out_valid (map_out_valid),
    .map_out_issue (map_out_issue),
    .map_out_move  (map_out_move),
    .map_out_entry (map_out_entry),
    .map_out_line  (map_out_line),
    .map_out_phys  (map_out_phys),
    .fast_taken    (fast_taken),
    .sched_valid   (sched_valid),
    .sched_entry   (sched_entry),
    .sched_kind    (sched_kind),
    .sched_line    (sched_line),
    .sched_phys    (sched_phys),
    .sched_taken   (sched_taken),
    .replay_active (replay_active),
    .replay_entry  (replay_entry),
    .wb_request    (wb_request),
    .wb_entry      (wb_entry),
    .wb_word       (wb_word),
    .wb_grant      (wb_grant),
    .wb_data_valid (wb_data_valid),
    .wb_codeword   (wb_codeword),
    .in_empty      (in_empty),
    .in_level      (in_level),
    .in_pop        (in_pop),
    .in_valid      (in_valid),
    .in_kind       (in_kind),
    .in_entry      (in_entry),
    .in_word       (in_word),
    .in_first      (in_first),
    .in_last       (in_last),
    .in_half       (in_half)
  );

  media_port u_port (
    .clk             (media_clk),
    .rst_n           (media_reset_n),
    .scan_en         (scan_en),
    .core_up         (core_up),
    .out_empty       (out_empty),
    .out_fifo_data   (out_fifo_data),
    .out_fifo_pop    (out_pop),
    .media_out_valid (media_out_valid),
    .media_out_data  (media_out_data),
    .media_out_ready (media_out_ready),
    .media_in_valid  (media_in_valid),
    .media_in_data   (media_in_data),
    .in_fifo_write   (in_write),
    .in_fifo_data    (in_write_data)
  );

endmodule
