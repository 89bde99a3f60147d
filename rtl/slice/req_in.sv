module req_in
  import slice_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // spine
  input  logic         req_valid,
  input  logic [2:0]   req_opcode,
  input  logic [15:0]  req_tag,
  input  logic [33:0]  req_addr,
  input  logic [255:0] req_data,
  input  logic         req_last,
  output logic         req_credit,
  input  logic         sweep_done,

  // next request to the lookup
  output logic         next_valid,
  output op_t          next_op,
  output logic [15:0]  next_tag,
  output logic [33:0]  next_addr,
  output logic [1:0]   next_slot,
  output logic [31:0]  next_data,
  input  logic         next_take,

  // line words for intake
  input  logic [1:0]   line_slot,
  input  logic [1:0]   line_word,
  output logic [127:0] line_data,

  // slots freed after the request has left
  input  logic         intake_done,
  input  logic [1:0]   intake_done_slot,
  input  logic         drop_free,
  input  logic [1:0]   drop_slot
);

  // Beats are written straight into their slot, whose storage is the input
  // register. A write's second beat follows its first.
  logic       expect_second;
  logic [1:0] write_slot;
  logic       arrive_header;
  op_t        arrive_op;
  logic [2:0] slot_used;
  logic [1:0] alloc_slot;

  assign arrive_header = req_valid & ~expect_second;

  always_comb begin
    case (req_opcode)
      3'd0: arrive_op = OP_READ;
      3'd1: arrive_op = OP_WRITE;
      3'd2: arrive_op = OP_CFG_READ;
      3'd3: arrive_op = OP_CFG_WRITE;
      default: arrive_op = OP_OTHER;
    endcase
  end

  always_comb begin
    alloc_slot = 2'd2;
    for (int s = 1; s >= 0; s--) begin
      if (!slot_used[s]) begin
        alloc_slot = 2'(s);
      end
    end
  end

  // the request in its first cycle after arrival
  logic       header;
  logic [1:0] header_slot;

  // slots
  logic [2:0][2:0]        slot_op;
  logic [2:0][15:0]       slot_tag;
  logic [2:0][33:0]       slot_addr;
  logic [2:0][3:0][127:0] slot_data;

  for (genvar s = 0; s < 3; s++) begin : g_slot
    logic header_here;
    logic first_here;
    logic second_here;
    logic header_clk;
    logic first_clk;
    logic second_clk;
    logic [2:0]   op_word;
    logic [15:0]  tag_word;
    logic [33:0]  addr_word;
    logic [255:0] first_half;
    logic [255:0] second_half;

    assign header_here = arrive_header & (alloc_slot == 2'(s));
    assign first_here = header_here & ((arrive_op == OP_WRITE) | (arrive_op == OP_CFG_WRITE));
    assign second_here = req_valid & expect_second & (write_slot == 2'(s));

    clock_gate u_header_gate (
      .clk       (clk),
      .enable    (header_here),
      .scan_en   (scan_en),
      .gated_clk (header_clk)
    );

    clock_gate u_first_gate (
      .clk       (clk),
      .enable    (first_here),
      .scan_en   (scan_en),
      .gated_clk (first_clk)
    );

    clock_gate u_second_gate (
      .clk       (clk),
      .enable    (second_here),
      .scan_en   (scan_en),
      .gated_clk (second_clk)
    );

    always_ff @(posedge header_clk) begin
      op_word <= arrive_op;
      tag_word <= req_tag;
      addr_word <= req_addr;
    end

    always_ff @(posedge first_clk) begin
      first_half <= req_data;
    end

    always_ff @(posedge second_clk) begin
      second_half <= req_data;
    end

    assign slot_op[s] = op_word;
    assign slot_tag[s] = tag_word;
    assign slot_addr[s] = addr_word;
    assign slot_data[s] = {second_half, first_half};
  end

  assign line_data = slot_data[line_slot][line_word];

  // arrival order of the slots waiting for the lookup
  logic [2:0][1:0] queue;
  logic [1:0]      queue_head;
  logic [1:0]      queue_count;
  logic            bypass;
  logic            push;
  logic            pop;
  logic [2:0]      queue_sum;
  logic [1:0]      queue_tail;

  assign bypass = queue_count == 2'd0;
  assign next_valid = bypass ? header : 1'b1;
  assign next_slot = bypass ? header_slot : queue[queue_head];
  assign next_op = op_t'(slot_op[next_slot]);
  assign next_tag = slot_tag[next_slot];
  assign next_addr = slot_addr[next_slot];
  assign next_data = slot_data[next_slot][0][31:0];
  assign push = header & ~(bypass & next_take);
  assign pop = next_take & ~bypass;
  assign queue_sum = {1'b0, queue_head} + {1'b0, queue_count};
  assign queue_tail = (queue_sum >= 3'd3) ? 2'(queue_sum - 3'd3) : queue_sum[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_count <= '0;
    end else begin
      if (pop) begin
        queue_head <= (queue_head == 2'd2) ? 2'd0 : queue_head + 2'd1;
      end
      queue_count <= queue_count + 2'(push) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_tail] <= header_slot;
    end
  end

  // slot state and credits
  logic       take_frees;
  logic [2:0] credit_add;
  logic [2:0] credit_total;
  logic [2:0] credit_pending;
  logic       credits_started;

  // freed slots are counted from registers, one cycle after they are freed
  logic take_freed;
  logic intake_freed;
  logic drop_freed;

  assign take_frees = next_take & (next_op != OP_WRITE);
  assign credit_add = 3'(take_freed) + 3'(intake_freed) + 3'(drop_freed) + ((sweep_done & ~credits_started) ? 3'd3 : 3'd0);
  assign credit_total = credit_pending + credit_add;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header <= 1'b0;
      header_slot <= '0;
      expect_second <= 1'b0;
      write_slot <= '0;
      slot_used <= '0;
      credit_pending <= '0;
      take_freed <= 1'b0;
      intake_freed <= 1'b0;
      drop_freed <= 1'b0;
      credits_started <= 1'b0;
      req_credit <= 1'b0;
    end else begin
      header <= arrive_header;
      header_slot <= alloc_slot;

      if (arrive_header & (arrive_op == OP_WRITE) & ~req_last) begin
        expect_second <= 1'b1;
        write_slot <= alloc_slot;
      end else if (req_valid) begin
        expect_second <= 1'b0;
      end

      for (int s = 0; s < 3; s++) begin
        if (arrive_header & (alloc_slot == 2'(s))) begin
          slot_used[s] <= 1'b1;
        end else if ((take_frees & (next_slot == 2'(s))) | (intake_done & (intake_done_slot == 2'(s)))
                     | (drop_free & (drop_slot == 2'(s)))) begin
          slot_used[s] <= 1'b0;
        end
      end

      take_freed <= take_frees;
      intake_freed <= intake_done;
      drop_freed <= drop_free;
      credits_started <= credits_started | sweep_done;
      req_credit <= credit_total != 3'd0;
      credit_pending <= credit_total - 3'(credit_total != 3'd0);
    end
  end

  // the top spends a credit for every request
  slot_available : assert property (@(posedge clk) disable iff (!rst_n) arrive_header |-> slot_used != 3'b111);

endmodule
