module media_port
  import slice_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         core_up,

  // outbound FIFO
  input  logic         out_empty,
  input  logic [143:0] out_fifo_data,
  output logic         out_fifo_pop,

  // media channel
  output logic         media_out_valid,
  output logic [143:0] media_out_data,
  input  logic         media_out_ready,
  input  logic         media_in_valid,
  input  logic [143:0] media_in_data,

  // inbound FIFO
  output logic         in_fifo_write,
  output logic [143:0] in_fifo_data
);

  // frame tracking, counted as beats are loaded into the output register
  logic [4:0] data_left;
  logic       abort_pending;
  logic       core_up_q;
  logic       core_lost;
  logic       aborted;
  logic       load;
  logic       load_fifo;
  logic       load_header;
  logic [3:0] command;
  logic [2:0] header_beats;
  logic [2:0] added;
  logic [9:0] added_beats;

  assign core_lost = core_up_q & ~core_up;
  assign aborted = core_lost & (data_left != 5'd0);
  assign load = ~media_out_valid | media_out_ready;
  assign load_fifo = load & ~abort_pending & ~out_empty;
  assign out_fifo_pop = load_fifo;
  assign command = out_fifo_data[3:0];
  assign load_header = load_fifo & (data_left == 5'd0);

  // response length of a header: one, four or sixteen beats
  always_comb begin
    case (command)
      CMD_BLOCK_READ: header_beats = 3'b100;
      CMD_LINE_READ:  header_beats = 3'b010;
      default:        header_beats = 3'b001;
    endcase
  end

  assign added_beats = {5'd0, added[2], 1'b0, added[1], 1'b0, added[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      media_out_valid <= 1'b0;
    end else if (load) begin
      media_out_valid <= abort_pending | ~out_empty;
    end
  end

  logic out_clk;

  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    media_out_data <= abort_pending ? ABORT_BEAT : out_fifo_data;
  end

  // Response beats owed: for every frame sent, and for those sent since the
  // last core reset. While the two differ, the oldest beat belongs to a frame
  // from before the reset and is dropped. Inbound beats go straight into the
  // FIFO, whose storage registers them. A header's beats are counted one
  // cycle after it is loaded, long before its response can arrive.
  logic [9:0] owed_all;
  logic [9:0] owed_new;
  logic [9:0] all_kept;
  logic [9:0] all_taken;
  logic [9:0] new_kept;
  logic [9:0] new_taken;
  logic       dropped;
  logic       pushed;

  assign dropped = media_in_valid & (owed_all != owed_new);
  assign pushed = media_in_valid & (owed_all == owed_new) & (owed_new != 10'd0);
  assign in_fifo_write = pushed;
  assign in_fifo_data = media_in_data;

  // both outcomes are summed from registers, so the inbound valid only selects
  assign all_kept = owed_all + added_beats - 10'(aborted);
  assign all_taken = owed_all + added_beats - 10'(aborted) - 10'd1;
  assign new_kept = owed_new + added_beats;
  assign new_taken = owed_new + added_beats - 10'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_up_q <= 1'b0;
      data_left <= '0;
      owed_all <= '0;
      owed_new <= '0;
      added <= '0;
      abort_pending <= 1'b0;
    end else begin
      core_up_q <= core_up;
      added <= load_header ? header_beats : 3'b000;
      owed_all <= (dropped | pushed) ? all_taken : all_kept;
      if (core_lost) begin
        owed_new <= 10'd0;
      end else begin
        owed_new <= pushed ? new_taken : new_kept;
      end

      if (aborted) begin
        abort_pending <= 1'b1;
      end else if (load) begin
        abort_pending <= 1'b0;
      end

      if (core_lost) begin
        data_left <= '0;
      end else if (load_header) begin
        data_left <= (command == CMD_BLOCK_WRITE) ? 5'd16 : 5'd0;
      end else if (load_fifo) begin
        data_left <= data_left - 5'd1;
      end
    end
  end

endmodule
