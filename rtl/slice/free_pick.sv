module free_pick #(
  parameter int COUNT = 16,
  parameter int INDEX_BITS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [COUNT-1:0]      free_mask,
  input  logic                  allocate,
  output logic                  pick_valid,
  output logic [INDEX_BITS-1:0] pick_index
);

  // Both candidates come from the previous cycle's mask. When that cycle
  // allocated, its pick is still marked free there, so the second candidate,
  // which leaves it out, is taken instead.
  logic [COUNT-1:0]      pick_onehot;
  logic [COUNT-1:0]      spared_mask;
  logic                  first_valid;
  logic [INDEX_BITS-1:0] first_index;
  logic                  second_valid;
  logic [INDEX_BITS-1:0] second_index;

  always_comb begin
    pick_onehot = '0;
    if (pick_valid) begin
      pick_onehot[pick_index] = 1'b1;
    end
  end

  assign spared_mask = free_mask & ~pick_onehot;

  always_comb begin
    first_valid = 1'b0;
    first_index = '0;
    for (int index = COUNT - 1; index >= 0; index--) begin
      if (free_mask[index]) begin
        first_valid = 1'b1;
        first_index = INDEX_BITS'(index);
      end
    end
  end

  always_comb begin
    second_valid = 1'b0;
    second_index = '0;
    for (int index = COUNT - 1; index >= 0; index--) begin
      if (spared_mask[index]) begin
        second_valid = 1'b1;
        second_index = INDEX_BITS'(index);
      end
    end
  end

  logic                  allocated;
  logic                  first_valid_q;
  logic [INDEX_BITS-1:0] first_index_q;
  logic                  second_valid_q;
  logic [INDEX_BITS-1:0] second_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated <= 1'b0;
      first_valid_q <= 1'b0;
      first_index_q <= '0;
      second_valid_q <= 1'b0;
      second_index_q <= '0;
    end else begin
      allocated <= allocate;
      first_valid_q <= first_valid;
      first_index_q <= first_index;
      second_valid_q <= second_valid;
      second_index_q <= second_index;
    end
  end

  assign pick_valid = allocated ? second_valid_q : first_valid_q;
  assign pick_index = allocated ? second_index_q : first_index_q;

  // an allocation takes an index that is free now, also when the index
  // allocated in the cycle before is still marked free in the registers
  allocate_free : assert property (@(posedge clk) disable iff (!rst_n) allocate |-> pick_valid & free_mask[pick_index]);

endmodule
