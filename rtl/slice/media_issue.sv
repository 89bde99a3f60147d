module media_issue
  import slice_pkg::*;
#(
  parameter int DEPTH = 16,
  parameter int ENTRY_BITS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  media_up,

  // outbound FIFO
  output logic                  out_write,
  output logic [143:0]          out_data,
  input  logic                  out_full,
  input  logic [3:0]            out_level,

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

  // inbound routing
  input  logic                  in_empty,
  input  logic [4:0]            in_level,
  input  logic                  in_pop,
  output logic                  in_valid,
  output frame_t                in_kind,
  output logic [ENTRY_BITS-1:0] in_entry,
  output logic [3:0]            in_word,
  output logic                  in_first,
  output logic                  in_last,
  output logic                  in_half
);

  // one record more than frames can be outstanding, so that a full list
  // never looks empty
  localparam int FRAMES = DEPTH + 2;
  localparam int FRAME_BITS = 5;

  function automatic logic [FRAME_BITS-1:0] advance(input logic [FRAME_BITS-1:0] pointer);
    return (pointer == FRAME_BITS'(FRAMES - 1)) ? '0 : pointer + FRAME_BITS'(1);
  endfunction

  // frames sent without a complete response, oldest at head
  frame_t [FRAMES-1:0]                  record_kind;
  logic   [FRAMES-1:0][ENTRY_BITS-1:0]  record_entry;
  logic   [FRAMES-1:0][1:0]             record_line;
  logic   [FRAME_BITS-1:0]              head;
  logic   [FRAME_BITS-1:0]              issue;
  logic   [FRAME_BITS-1:0]              tail;
  logic                                 media_up_q;
  logic                                 replaying;

  assign replaying = issue != tail;

  // header choice: replay, table read, fast path, scheduled command
  logic                  sending;
  logic                  header_ok;
  logic                  replay_go;
  logic                  table_go;
  logic                  fast_go;
  logic                  sched_go;
  logic                  header_write;
  frame_t                header_kind;
  logic [ENTRY_BITS-1:0] header_entry;
  logic [1:0]            header_line;
  logic [31:0]           header_addr;
  logic [3:0]            header_field;

  // A frame sent again takes its address from the scheduler's register,
  // one cycle after its entry was looked up.
  logic replay_primed;

  assign header_ok = media_up & media_up_q & ~sending & ~out_full;
  assign replay_go = header_ok & replaying & replay_primed;
  assign table_go = header_ok & ~replaying & table_request;
  assign fast_go = header_ok & ~replaying & ~table_request & map_out_valid & map_out_issue;
  assign sched_go = header_ok & ~replaying & ~table_request & ~(map_out_valid & map_out_issue) & sched_valid;
  assign header_write = replay_go | table_go | fast_go | sched_go;

  assign table_sent = table_go;
  assign fast_taken = fast_go;
  assign sched_taken = sched_go;
  assign replay_active = replaying;
  assign replay_entry = record_entry[issue];

  always_comb begin
    if (replay_go) begin
      header_kind = record_kind[issue];
      header_entry = record_entry[issue];
      header_line = record_line[issue];
    end else if (table_go) begin
      header_kind = FRAME_TABLE;
      header_entry = '0;
      header_line = '0;
    end else if (fast_go) begin
      header_kind = map_out_move ? FRAME_MOVE_READ : FRAME_LINE_READ;
      header_entry = map_out_entry;
      header_line = map_out_line;
    end else begin
      header_kind = sched_kind;
      header_entry = sched_entry;
      header_line = sched_line;
    end
  end

  always_comb begin
    if (header_kind == FRAME_TABLE) begin
      header_addr = table_addr;
    end else if (replay_go) begin
      header_addr = sched_phys;
    end else if (fast_go) begin
      header_addr = map_out_phys;
    end else begin
      header_addr = sched_phys;
    end
  end

  always_comb begin
    if (header_kind == FRAME_TABLE) begin
      header_field = table_word;
    end else if (header_kind == FRAME_LINE_READ) begin
      header_field = {2'b00, header_line};
    end else begin
      header_field = 4'd0;
    end
  end

  // block write data, one slot read ahead of the FIFO
  logic [4:0] words_asked;
  logic [4:0] words_written;
  logic       data_write;

  assign wb_request = sending & ~words_asked[4] & ({1'b0, out_level} + {4'd0, wb_data_valid} < 5'd8);
  assign wb_word = words_asked[3:0];
  assign data_write = sending & wb_data_valid;

  assign out_write = header_write | data_write;
  assign out_data = data_write ? wb_codeword : {104'd0, header_addr, header_field, frame_command(header_kind)};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      words_asked <= '0;
      words_written <= '0;
      media_up_q <= 1'b0;
      replay_primed <= 1'b0;
    end else begin
      media_up_q <= media_up;
      replay_primed <= replaying & media_up & ~replay_go;
      if (~media_up) begin
        sending <= 1'b0;
      end else if (header_write & ((header_kind == FRAME_WRITE_BACK) | (header_kind == FRAME_MOVE_WRITE))) begin
        sending <= 1'b1;
        words_asked <= '0;
        words_written <= '0;
      end else if (sending) begin
        if (wb_grant) begin
          words_asked <= words_asked + 5'd1;
        end
        if (data_write) begin
          words_written <= words_written + 5'd1;
          if (words_written == 5'd15) begin
            sending <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_write) begin
      wb_entry <= header_entry;
    end
  end

  // inbound routing by the oldest frame
  logic [3:0] beat;
  logic [4:0] beats;
  logic       frame_end;
  logic       appended;

  assign in_valid = ~in_empty;
  assign in_kind = (head == tail) ? FRAME_NONE : record_kind[head];
  assign in_entry = record_entry[head];
  assign beats = response_beats(in_kind);
  assign in_first = beat == 4'd0;
  assign in_last = ({1'b0, beat} == beats - 5'd1) | (in_kind == FRAME_NONE);
  assign in_half = in_level >= 5'd8;
  assign frame_end = in_pop & in_last & (in_kind != FRAME_NONE);
  assign appended = header_write & ~replay_go;

  always_comb begin
    if (in_kind == FRAME_LINE_READ) begin
      in_word = {record_line[head], beat[1:0]};
    end else if ((in_kind == FRAME_FILL) | (in_kind == FRAME_MOVE_READ)) begin
      in_word = beat;
    end else begin
      in_word = 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      issue <= '0;
      tail <= '0;
      beat <= '0;
    end else begin
      if (appended) begin
        tail <= advance(tail);
      end

      if (frame_end) begin
        head <= advance(head);
      end

      // after a media reset every frame without a response is sent again
      if (~media_up) begin
        issue <= head;
      end else if (replay_go | appended) begin
        issue <= advance(issue);
      end

      if (~media_up | frame_end) begin
        beat <= '0;
      end else if (in_pop & (in_kind != FRAME_NONE)) begin
        beat <= beat + 4'd1;
      end
    end
  end

  for (genvar frame = 0; frame < FRAMES; frame++) begin : g_record
    logic                  record_clk;
    frame_t                kind_word;
    logic [ENTRY_BITS-1:0] entry_word;
    logic [1:0]            line_word;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (appended & (tail == FRAME_BITS'(frame))),
      .scan_en   (scan_en),
      .gated_clk (record_clk)
    );

    always_ff @(posedge record_clk) begin
      kind_word <= header_kind;
      entry_word <= header_entry;
      line_word <= header_line;
    end

    assign record_kind[frame] = kind_word;
    assign record_entry[frame] = entry_word;
    assign record_line[frame] = line_word;
  end

  // the list never holds more frames than entries plus one table read
  list_bound : assert property (@(posedge clk) disable iff (!rst_n) appended |-> advance(tail) != head);

endmodule
