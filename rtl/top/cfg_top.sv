module cfg_top (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            b_valid,
  input  logic            b_to_slice,
  input  logic [2:0]      b_opcode,
  input  logic [15:0]     b_tag,
  input  logic [15:0]     b_addr,
  input  logic            b_last,
  output logic            b_take,

  input  logic [7:0]      cpl_credits,
  input  logic [7:0][1:0] req_credits,

  output logic            cpl_request,
  input  logic            cpl_grant,
  output logic            cpl_ready,
  output logic [15:0]     cpl_tag,
  output logic [1:0]      cpl_status,
  output logic [31:0]     cpl_data,
  input  logic            cpl_sent
);

  localparam logic [31:0] TOP_ID = 32'h4D45_0008;

  // One completion is held at a time. It asks for a host credit first and is
  // then handed to the completion output.
  logic slot_valid;
  logic slot_granted;

  assign b_take = b_valid & !b_to_slice & !slot_valid;
  assign cpl_request = slot_valid & !slot_granted;
  assign cpl_ready = slot_valid & slot_granted;

  // request decode
  logic       config_read;
  logic       config_write;
  logic       top_target;
  logic [3:0] index;
  logic       mapped;
  logic       unsupported;
  logic       answer;
  logic [31:0] read_value;
  logic [15:0] ur_count;

  assign config_read = b_opcode == 3'd2;
  assign config_write = b_opcode == 3'd3;
  assign top_target = b_addr[15:12] == 4'hF;
  assign index = b_addr[3:0];
  assign mapped = b_addr[11:4] == 8'h00 && index <= 4'd3;
  assign unsupported = !((config_read || config_write) && top_target && mapped);

  // earlier beats of a request without last are dropped, the last one is answered
  assign answer = b_take & b_last;

  // every top register fits in the low 32 bits
  always_comb begin
    case (index)
      4'd0:    read_value = TOP_ID;
      4'd1:    read_value = {24'd0, cpl_credits};
      4'd2:    read_value = {16'd0, req_credits};
      4'd3:    read_value = {16'd0, ur_count};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_granted <= 1'b0;
      ur_count <= 16'd0;
      cpl_tag <= 16'd0;
      cpl_status <= 2'd0;
      cpl_data <= 32'd0;
    end else begin
      if (answer) begin
        slot_valid <= 1'b1;
        cpl_tag <= b_tag;
        cpl_status <= unsupported ? 2'd2 : 2'd0;
        cpl_data <= (config_read && !unsupported) ? read_value : 32'd0;
      end else if (cpl_sent) begin
        slot_valid <= 1'b0;
      end

      if (answer) begin
        slot_granted <= 1'b0;
      end else if (cpl_grant) begin
        slot_granted <= 1'b1;
      end

      // UR_COUNT saturates and any write clears it
      if (answer && unsupported && ur_count != 16'hFFFF) begin
        ur_count <= ur_count + 16'd1;
      end else if (answer && config_write && !unsupported && index == 4'd3) begin
        ur_count <= 16'd0;
      end
    end
  end

endmodule
