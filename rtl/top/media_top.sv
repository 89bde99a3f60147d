module media_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out,

  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic [2:0]   host_req_opcode,
  input  logic [15:0]  host_req_tag,
  input  logic [33:0]  host_req_addr,
  input  logic [255:0] host_req_data,
  input  logic         host_req_last,

  output logic         host_cpl_valid,
  input  logic         host_cpl_ready,
  output logic [15:0]  host_cpl_tag,
  output logic [1:0]   host_cpl_status,
  output logic [255:0] host_cpl_data,
  output logic         host_cpl_last,
  input  logic         host_cpl_credit,

  input  logic         media0_clk,
  input  logic         media0_rst_n,
  output logic         media0_out_valid,
  input  logic         media0_out_ready,
  output logic [143:0] media0_out_data,
  input  logic         media0_in_valid,
  input  logic [143:0] media0_in_data,
  input  logic         media1_clk,
  input  logic         media1_rst_n,
  output logic         media1_out_valid,
  input  logic         media1_out_ready,
  output logic [143:0] media1_out_data,
  input  logic         media1_in_valid,
  input  logic [143:0] media1_in_data,
  input  logic         media2_clk,
  input  logic         media2_rst_n,
  output logic         media2_out_valid,
  input  logic         media2_out_ready,
  output logic [143:0] media2_out_data,
  input  logic         media2_in_valid,
  input  logic [143:0] media2_in_data,
  input  logic         media3_clk,
  input  logic         media3_rst_n,
  output logic         media3_out_valid,
  input  logic         media3_out_ready,
  output logic [143:0] media3_out_data,
  input  logic         media3_in_valid,
  input  logic [143:0] media3_in_data,
  input  logic         media4_clk,
  input  logic         media4_rst_n,
  output logic         media4_out_valid,
  input  logic         media4_out_ready,
  output logic [143:0] media4_out_data,
  input  logic         media4_in_valid,
  input  logic [143:0] media4_in_data,
  input  logic         media5_clk,
  input  logic         media5_rst_n,
  output logic         media5_out_valid,
  input  logic         media5_out_ready,
  output logic [143:0] media5_out_data,
  input  logic         media5_in_valid,
  input  logic [143:0] media5_in_data,
  input  logic         media6_clk,
  input  logic         media6_rst_n,
  output logic         media6_out_valid,
  input  logic         media6_out_ready,
  output logic [143:0] media6_out_data,
  input  logic         media6_in_valid,
  input  logic [143:0] media6_in_data,
  input  logic         media7_clk,
  input  logic         media7_rst_n,
  output logic         media7_out_valid,
  input  logic         media7_out_ready,
  output logic [143:0] media7_out_data,
  input  logic         media7_in_valid,
  input  logic [143:0] media7_in_data
);

  // top reset
  logic rst_n;

  reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // request path
  logic         rx_valid;
  logic [2:0]   rx_opcode;
  logic [15:0]  rx_tag;
  logic [33:0]  rx_addr;
  logic [255:0] rx_data;
  logic         rx_last;
  logic         rx_take;

  host_rx u_host_rx (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .host_req_valid  (host_req_valid),
    .host_req_ready  (host_req_ready),
    .host_req_opcode (host_req_opcode),
    .host_req_tag    (host_req_tag),
    .host_req_addr   (host_req_addr),
    .host_req_data   (host_req_data),
    .host_req_last   (host_req_last),
    .rx_valid        (rx_valid),
    .rx_opcode       (rx_opcode),
    .rx_tag          (rx_tag),
    .rx_addr         (rx_addr),
    .rx_data         (rx_data),
    .rx_last         (rx_last),
    .rx_take         (rx_take)
  );

  logic         b_valid;
  logic [2:0]   b_opcode;
  logic [15:0]  b_tag;
  logic [33:0]  b_addr;
  logic [255:0] b_data;
  logic         b_last;
  logic         b_first;
  logic         b_to_slice;
  logic [2:0]   b_slice;
  logic         b_take_slice;
  logic         b_take_top;

  interleave u_interleave (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .rx_valid   (rx_valid),
    .rx_opcode  (rx_opcode),
    .rx_tag     (rx_tag),
    .rx_addr    (rx_addr),
    .rx_data    (rx_data),
    .rx_last    (rx_last),
    .rx_take    (rx_take),
    .b_valid    (b_valid),
    .b_opcode   (b_opcode),
    .b_tag      (b_tag),
    .b_addr     (b_addr),
    .b_data     (b_data),
    .b_last     (b_last),
    .b_first    (b_first),
    .b_to_slice (b_to_slice),
    .b_slice    (b_slice),
    .b_take     (b_take_slice | b_take_top)
  );

  logic [7:0]        req_valid;
  logic [2:0]        req_opcode;
  logic [15:0]       req_tag;
  logic [33:0]       req_addr;
  logic [255:0]      req_data;
  logic              req_last;
  logic [7:0]        req_credit;
  logic [7:0][1:0]   req_credits;

  req_bcast u_req_bcast (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .b_valid         (b_valid),
    .b_opcode        (b_opcode),
    .b_tag           (b_tag),
    .b_addr          (b_addr),
    .b_data          (b_data),
    .b_last          (b_last),
    .b_first         (b_first),
    .b_to_slice      (b_to_slice),
    .b_slice         (b_slice),
    .next_beat_ready (rx_valid),
    .b_take          (b_take_slice),
    .req_credit      (req_credit),
    .req_valid       (req_valid),
    .req_opcode      (req_opcode),
    .req_tag         (req_tag),
    .req_addr        (req_addr),
    .req_data        (req_data),
    .req_last        (req_last),
    .credits         (req_credits)
  );

  // top registers
  logic        cfg_request;
  logic        cfg_grant;
  logic        cfg_ready;
  logic [15:0] cfg_tag;
  logic [1:0]  cfg_status;
  logic [31:0] cfg_data;
  logic        cfg_sent;
  logic [7:0]  credit_count;

  cfg_top u_cfg_top (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .b_valid     (b_valid),
    .b_to_slice  (b_to_slice),
    .b_opcode    (b_opcode),
    .b_tag       (b_tag),
    .b_addr      (b_addr[15:0]),
    .b_last      (b_last),
    .b_take      (b_take_top),
    .cpl_credits (credit_count),
    .req_credits (req_credits),
    .cpl_request (cfg_request),
    .cpl_grant   (cfg_grant),
    .cpl_ready   (cfg_ready),
    .cpl_tag     (cfg_tag),
    .cpl_status  (cfg_status),
    .cpl_data    (cfg_data),
    .cpl_sent    (cfg_sent)
  );

  // completion path
  logic [7:0]        cpl_req;
  logic [7:0]        cpl_grant;
  logic [7:0]        cpl_valid;
  logic [7:0][15:0]  cpl_tag;
  logic [7:0][1:0]   cpl_status;
  logic [7:0][127:0] cpl_data;
  logic [7:0]        cpl_last;
  logic              credit_available;
  logic              credit_spend;
  logic [1:0]        lane_ready;
  logic [1:0][255:0] lane_data;
  logic [1:0][15:0]  lane_tag;
  logic [1:0][1:0]   lane_status;
  logic [1:0]        lane_last;
  logic [1:0]        lane_pop;

  cpl_collect u_cpl_collect (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cpl_req          (cpl_req),
    .cpl_grant        (cpl_grant),
    .cpl_valid        (cpl_valid),
    .cpl_tag          (cpl_tag),
    .cpl_status       (cpl_status),
    .cpl_data         (cpl_data),
    .cpl_last         (cpl_last),
    .credit_available (credit_available),
    .credit_spend     (credit_spend),
    .cfg_request      (cfg_request),
    .cfg_grant        (cfg_grant),
    .lane_ready       (lane_ready),
    .lane_data        (lane_data),
    .lane_tag         (lane_tag),
    .lane_status      (lane_status),
    .lane_last        (lane_last),
    .lane_pop         (lane_pop)
  );

  host_tx u_host_tx (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .host_cpl_valid   (host_cpl_valid),
    .host_cpl_ready   (host_cpl_ready),
    .host_cpl_tag     (host_cpl_tag),
    .host_cpl_status  (host_cpl_status),
    .host_cpl_data    (host_cpl_data),
    .host_cpl_last    (host_cpl_last),
    .host_cpl_credit  (host_cpl_credit),
    .credit_available (credit_available),
    .credit_count     (credit_count),
    .credit_spend     (credit_spend),
    .lane_ready       (lane_ready),
    .lane_data        (lane_data),
    .lane_tag         (lane_tag),
    .lane_status      (lane_status),
    .lane_last        (lane_last),
    .lane_pop         (lane_pop),
    .cfg_ready        (cfg_ready),
    .cfg_tag          (cfg_tag),
    .cfg_status       (cfg_status),
    .cfg_data         (cfg_data),
    .cfg_sent         (cfg_sent)
  );

  // The top's own chain is stitched after placement, so its output is tied
  // low here and its input is left open.
  assign scan_out[16] = 1'b0;

  // slices

  media_slice u_slice0 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .req_valid       (req_valid[0]),
    .req_opcode      (req_opcode),
    .req_tag         (req_tag),
    .req_addr        (req_addr),
    .req_data        (req_data),
    .req_last        (req_last),
    .req_credit      (req_credit[0]),
    .cpl_req         (cpl_req[0]),
    .cpl_grant       (cpl_grant[0]),
    .cpl_valid       (cpl_valid[0]),
    .cpl_tag         (cpl_tag[0]),
    .cpl_status      (cpl_status[0]),
    .cpl_data        (cpl_data[0]),
    .cpl_last        (cpl_last[0]),
    .media_clk       (media0_clk),
    .media_rst_n     (media0_rst_n),
    .media_out_valid (media0_out_valid),
    .media_out_ready (media0_out_ready),
    .media_out_data  (media0_out_data),
    .media_in_valid  (media0_in_valid),
    .media_in_data   (media0_in_data),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0])
  );

  media_slice u_slice1 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .req_valid       (req_valid[1]),
    .req_opcode      (req_opcode),
    .req_tag         (req_tag),
    .req_addr        (req_addr),
    .req_data        (req_data),
    .req_last        (req_last),
    .req_credit      (req_credit[1]),
    .cpl_req         (cpl_req[1]),
    .cpl_grant       (cpl_grant[1]),
    .cpl_valid       (cpl_valid[1]),
    .cpl_tag         (cpl_tag[1]),
    .cpl_status      (cpl_status[1]),
    .cpl_data        (cpl_data[1]),
    .cpl_last        (cpl_last[1]),
    .media_clk       (media1_clk),
    .media_rst_n     (media1_rst_n),
    .media_out_valid (media1_out_valid),
    .media_out_ready (media1_out_ready),
    .media_out_data  (media1_out_data),
    .media_in_valid  (media1_in_valid),
    .media_in_data   (media1_in_data),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2])
  );

  media_slice u_slice2 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .req_valid       (req_valid[2]),
    .req_opcode      (req_opcode),
    .req_tag         (req_tag),
    .req_addr        (req_addr),
    .req_data        (req_data),
    .req_last        (req_last),
    .req_credit      (req_credit[2]),
    .cpl_req         (cpl_req[2]),
    .cpl_grant       (cpl_grant[2]),
    .cpl_valid       (cpl_valid[2]),
    .cpl_tag         (cpl_tag[2]),
    .cpl_status      (cpl_status[2]),
    .cpl_data        (cpl_data[2]),
    .cpl_last        (cpl_last[2]),
    .media_clk       (media2_clk),
    .media_rst_n     (media2_rst_n),
    .media_out_valid (media2_out_valid),
    .media_out_ready (media2_out_ready),
    .media_out_data  (media2_out_data),
    .media_in_valid  (media2_in_valid),
    .media_in_data   (media2_in_data),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4])
  );

  media_slice u_slice3 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .req_valid       (req_valid[3]),
    .req_opcode      (req_opcode),
    .req_tag         (req_tag),
    .req_addr        (req_addr),
    .req_data        (req_data),
    .req_last        (req_last),
    .req_credit      (req_credit[3]),
    .cpl_req         (cpl_req[3]),
    .cpl_grant       (cpl_grant[3]),
    .cpl_valid       (cpl_valid[3]),
    .cpl_tag         (cpl_tag[3]),
    .cpl_status      (cpl_status[3]),
    .cpl_data        (cpl_data[3]),
    .cpl_last        (cpl_last[3]),
    .media_clk       (media3_clk),
    .media_rst_n     (media3_rst_n),
    .media_out_valid (media3_out_valid),
    .media_out_ready (media3_out_ready),
    .media_out_data  (media3_out_data),
    .media_in_valid  (media3_in_valid),
    .media_in_data   (media3_in_data),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6])
  );

  media_slice u_slice4 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .req_valid       (req_valid[4]),
    .req_opcode      (req_opcode),
    .req_tag         (req_tag),
    .req_addr        (req_addr),
    .req_data        (req_data),
    .req_last        (req_last),
    .req_credit      (req_credit[4]),
    .cpl_req         (cpl_req[4]),
    .cpl_grant       (cpl_grant[4]),
    .cpl_valid       (cpl_valid[4]),
    .cpl_tag         (cpl_tag[4]),
    .cpl_status      (cpl_status[4]),
    .cpl_data        (cpl_data[4]),
    .cpl_last        (cpl_last[4]),
    .media_clk       (media4_clk),
    .media_rst_n     (media4_rst_n),
    .media_out_valid (media4_out_valid),
    .media_out_ready (media4_out_ready),
    .media_out_data  (media4_out_data),
    .media_in_valid  (media4_in_valid),
    .media_in_data   (media4_in_data),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[9:8]),
    .scan_out        (scan_out[9:8])
  );

  media_slice u_slice5 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .req_valid       (req_valid[5]),
    .req_opcode      (req_opcode),
    .req_tag         (req_tag),
    .req_addr        (req_addr),
    .req_data        (req_data),
    .req_last        (req_last),
    .req_credit      (req_credit[5]),
    .cpl_req         (cpl_req[5]),
    .cpl_grant       (cpl_grant[5]),
    .cpl_valid       (cpl_valid[5]),
    .cpl_tag         (cpl_tag[5]),
    .cpl_status      (cpl_status[5]),
    .cpl_data        (cpl_data[5]),
    .cpl_last        (cpl_last[5]),
    .media_clk       (media5_clk),
    .media_rst_n     (media5_rst_n),
    .media_out_valid (media5_out_valid),
    .media_out_ready (media5_out_ready),
    .media_out_data  (media5_out_data),
    .media_in_valid  (media5_in_valid),
    .media_in_data   (media5_in_data),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:10]),
    .scan_out        (scan_out[11:10])
  );

  media_slice u_slice6 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .req_valid       (req_valid[6]),
    .req_opcode      (req_opcode),
    .req_tag         (req_tag),
    .req_addr        (req_addr),
    .req_data        (req_data),
    .req_last        (req_last),
    .req_credit      (req_credit[6]),
    .cpl_req         (cpl_req[6]),
    .cpl_grant       (cpl_grant[6]),
    .cpl_valid       (cpl_valid[6]),
    .cpl_tag         (cpl_tag[6]),
    .cpl_status      (cpl_status[6]),
    .cpl_data        (cpl_data[6]),
    .cpl_last        (cpl_last[6]),
    .media_clk       (media6_clk),
    .media_rst_n     (media6_rst_n),
    .media_out_valid (media6_out_valid),
    .media_out_ready (media6_out_ready),
    .media_out_data  (media6_out_data),
    .media_in_valid  (media6_in_valid),
    .media_in_data   (media6_in_data),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[13:12]),
    .scan_out        (scan_out[13:12])
  );

  media_slice u_slice7 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .req_valid       (req_valid[7]),
    .req_opcode      (req_opcode),
    .req_tag         (req_tag),
    .req_addr        (req_addr),
    .req_data        (req_data),
    .req_last        (req_last),
    .req_credit      (req_credit[7]),
    .cpl_req         (cpl_req[7]),
    .cpl_grant       (cpl_grant[7]),
    .cpl_valid       (cpl_valid[7]),
    .cpl_tag         (cpl_tag[7]),
    .cpl_status      (cpl_status[7]),
    .cpl_data        (cpl_data[7]),
    .cpl_last        (cpl_last[7]),
    .media_clk       (media7_clk),
    .media_rst_n     (media7_rst_n),
    .media_out_valid (media7_out_valid),
    .media_out_ready (media7_out_ready),
    .media_out_data  (media7_out_data),
    .media_in_valid  (media7_in_valid),
    .media_in_data   (media7_in_data),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:14]),
    .scan_out        (scan_out[15:14])
  );
endmodule
