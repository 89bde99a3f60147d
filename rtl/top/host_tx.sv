module host_tx (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  output logic              host_cpl_valid,
  input  logic              host_cpl_ready,
  output logic [15:0]       host_cpl_tag,
  output logic [1:0]        host_cpl_status,
  output logic [255:0]      host_cpl_data,
  output logic              host_cpl_last,
  input  logic              host_cpl_credit,

  output logic              credit_available,
  output logic [7:0]        credit_count,
  input  logic              credit_spend,

  input  logic [1:0]        lane_ready,
  input  logic [1:0][255:0] lane_data,
  input  logic [1:0][15:0]  lane_tag,
  input  logic [1:0][1:0]   lane_status,
  input  logic [1:0]        lane_last,
  output logic [1:0]        lane_pop,

  input  logic              cfg_ready,
  input  logic [15:0]       cfg_tag,
  input  logic [1:0]        cfg_status,
  input  logic [31:0]       cfg_data,
  output logic              cfg_sent
);

  localparam logic [1:0] FROM_LANE0 = 2'd0;
  localparam logic [1:0] FROM_LANE1 = 2'd1;
  localparam logic [1:0] FROM_CFG = 2'd2;

  // Completion credits. The host may return a credit from the first edge
  // after core_rst_n rises, while rst_n is still held low by the two stages
  // of its synchronizer, so the credits of those two edges are kept and
  // added in the first cycle out of reset.
  logic [1:0] early_credit;
  logic       counting;

  always_ff @(posedge clk) begin
    early_credit <= {early_credit[0], host_cpl_credit};
    counting <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= 8'd0;
    end else if (!counting) begin
      credit_count <= 8'(early_credit[0]) + 8'(early_credit[1]) + 8'(host_cpl_credit);
    end else begin
      credit_count <= credit_count + 8'(host_cpl_credit) - 8'(credit_spend);
    end
  end

  assign credit_available = credit_count != 8'd0;

  // A completion starts only when all its beats are queued, and its beats
  // leave back to back from one source.
  logic       load;
  logic       in_completion;
  logic [1:0] previous;
  logic       found;
  logic [1:0] source;
  logic [2:0] waiting;

  assign waiting = {cfg_ready, lane_ready};
  assign found = |waiting;
  assign load = (!host_cpl_valid | host_cpl_ready) & (in_completion | found);

  // round robin, starting after the previous source
  always_comb begin
    if (in_completion) begin
      source = previous;
    end else begin
      case (previous)
        FROM_LANE0: source = waiting[1] ? FROM_LANE1 : (waiting[2] ? FROM_CFG : FROM_LANE0);
        FROM_LANE1: source = waiting[2] ? FROM_CFG : (waiting[0] ? FROM_LANE0 : FROM_LANE1);
        default:    source = waiting[0] ? FROM_LANE0 : (waiting[1] ? FROM_LANE1 : FROM_CFG);
      endcase
    end
  end

  logic [255:0] beat_data;
  logic [15:0]  beat_tag;
  logic [1:0]   beat_status;
  logic         beat_last;

  always_comb begin
    case (source)
      FROM_LANE0: begin
        beat_data = lane_data[0];
        beat_tag = lane_tag[0];
        beat_status = lane_status[0];
        beat_last = lane_last[0];
      end
      FROM_LANE1: begin
        beat_data = lane_data[1];
        beat_tag = lane_tag[1];
        beat_status = lane_status[1];
        beat_last = lane_last[1];
      end
      default: begin
        beat_data = {224'd0, cfg_data};
        beat_tag = cfg_tag;
        beat_status = cfg_status;
        beat_last = 1'b1;
      end
    endcase
  end

  assign lane_pop[0] = load && source == FROM_LANE0;
  assign lane_pop[1] = load && source == FROM_LANE1;
  assign cfg_sent = load && source == FROM_CFG;

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_cpl_valid <= 1'b0;
      host_cpl_tag <= 16'd0;
      host_cpl_status <= 2'd0;
      host_cpl_last <= 1'b0;
      in_completion <= 1'b0;
      previous <= FROM_CFG;
    end else begin
      if (!host_cpl_valid | host_cpl_ready) begin
        host_cpl_valid <= load;
      end
      if (load) begin
        host_cpl_tag <= beat_tag;
        host_cpl_status <= beat_status;
        host_cpl_last <= beat_last;
        in_completion <= !beat_last;
        previous <= source;
      end
    end
  end

  logic data_clk;

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    host_cpl_data <= beat_data;
  end

endmodule
