module media_port
  import slice_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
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
  logic [9:0] owed;
  logic [9:0] discard;
  logic       abort_pending;
  logic       core_up_q;
  logic       core_lost;
  logic       aborted;
  logic       load;
  logic       load_fifo;
  logic       load_header;
  logic [3:0] command;
  logic [9:0] header_beats;

  assign core_lost = core_up_q & ~core_up;
  assign aborted = core_lost & (data_left != 5'd0);
  assign load = ~media_out_valid | media_out_ready;
  assign load_fifo = load & ~abort_pending & ~out_empty;
  assign out_fifo_pop = load_fifo;
  assign command = out_fifo_data[3:0];
  assign load_header = load_fifo & (data_left == 5'd0);

  always_comb begin
    case (command)
      CMD_BLOCK_READ: header_beats = 10'd16;
      CMD_LINE_READ:  header_beats = 10'd4;
      default:        header_beats = 10'd1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      media_out_valid <= 1'b0;
    end else if (load) begin
      media_out_valid <= abort_pending | ~out_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      media_out_data <= abort_pending ? ABORT_BEAT : out_fifo_data;
    end
  end

  // inbound beats: those owed for frames sent before a core reset are dropped
  logic         in_valid_q;
  logic [143:0] in_data_q;
  logic [9:0]   discard_now;
  logic [9:0]   owed_now;
  logic         dropped;
  logic         pushed;

  assign discard_now = core_lost ? discard + owed - 10'(aborted) : discard;
  assign owed_now = core_lost ? 10'd0 : owed;
  assign dropped = in_valid_q & (discard_now != 10'd0);
  assign pushed = in_valid_q & (discard_now == 10'd0) & (owed_now != 10'd0);
  assign in_fifo_write = pushed;
  assign in_fifo_data = in_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      core_up_q <= 1'b0;
      data_left <= '0;
      owed <= '0;
      discard <= '0;
      abort_pending <= 1'b0;
    end else begin
      in_valid_q <= media_in_valid;
      core_up_q <= core_up;
      discard <= discard_now - 10'(dropped);
      owed <= owed_now + (load_header ? header_beats : 10'd0) - 10'(pushed);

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

  always_ff @(posedge clk) begin
    in_data_q <= media_in_data;
  end

endmodule
