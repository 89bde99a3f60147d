module four_state_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SLICES = 8;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 300;
  localparam int WAIT_LIMIT = 3000;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;
  logic         host_req_valid = 1'b0;
  logic         host_req_ready;
  logic [2:0]   host_req_opcode = '0;
  logic [15:0]  host_req_tag = '0;
  logic [33:0]  host_req_addr = '0;
  logic [255:0] host_req_data = '0;
  logic         host_req_last = 1'b0;
  logic         host_cpl_valid;
  logic         host_cpl_ready = 1'b1;
  logic [15:0]  host_cpl_tag;
  logic [1:0]   host_cpl_status;
  logic [255:0] host_cpl_data;
  logic         host_cpl_last;
  logic         host_cpl_credit = 1'b0;

  logic [SLICES-1:0] media_clk = '0;
  logic [SLICES-1:0] media_rst_n = '0;
  logic [SLICES-1:0] media_out_valid;
  logic [SLICES-1:0] media_out_ready;
  logic [143:0]      media_out_data [SLICES];
  logic [SLICES-1:0] media_in_valid;
  logic [143:0]      media_in_data [SLICES];

  always begin
    #0.470 core_clk = 1'b1;
    #0.471 core_clk = 1'b0;
  end

  // media clocks 1 ps apart, so that no two share an edge
  for (genvar n = 0; n < SLICES; n++) begin : g_media
    always begin
      #(0.625 + 0.001 * n) media_clk[n] = 1'b1;
      #(0.625 - 0.001 * n) media_clk[n] = 1'b0;
    end

    media_device #(.SEED(n + 1)) media (
      .clk       (media_clk[n]),
      .rst_n     (media_rst_n[n]),
      .out_valid (media_out_valid[n]),
      .out_ready (media_out_ready[n]),
      .out_data  (media_out_data[n]),
      .in_valid  (media_in_valid[n]),
      .in_data   (media_in_data[n])
    );
  end

`define MEDIA_PORTS(n) \
    .media``n``_clk       (media_clk[n]), \
    .media``n``_rst_n     (media_rst_n[n]), \
    .media``n``_out_valid (media_out_valid[n]), \
    .media``n``_out_ready (media_out_ready[n]), \
    .media``n``_out_data  (media_out_data[n]), \
    .media``n``_in_valid  (media_in_valid[n]), \
    .media``n``_in_data   (media_in_data[n])

  media_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .host_req_valid  (host_req_valid),
    .host_req_ready  (host_req_ready),
    .host_req_opcode (host_req_opcode),
    .host_req_tag    (host_req_tag),
    .host_req_addr   (host_req_addr),
    .host_req_data   (host_req_data),
    .host_req_last   (host_req_last),
    .host_cpl_valid  (host_cpl_valid),
    .host_cpl_ready  (host_cpl_ready),
    .host_cpl_tag    (host_cpl_tag),
    .host_cpl_status (host_cpl_status),
    .host_cpl_data   (host_cpl_data),
    .host_cpl_last   (host_cpl_last),
    .host_cpl_credit (host_cpl_credit),
    `MEDIA_PORTS(0),
    `MEDIA_PORTS(1),
    `MEDIA_PORTS(2),
    `MEDIA_PORTS(3),
    `MEDIA_PORTS(4),
    `MEDIA_PORTS(5),
    `MEDIA_PORTS(6),
    `MEDIA_PORTS(7)
  );

  // every output but the data buses, sampled away from the edges
  logic checking = 1'b0;
  int unknown_count = 0;

  function automatic void unknown(input string port);
    unknown_count++;
    if (unknown_count <= 20) $display("unknown: %s at %0.3f ns", port, $realtime);
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      if ($isunknown(host_req_ready)) unknown("host_req_ready");
      if ($isunknown(host_cpl_valid)) unknown("host_cpl_valid");
      if ($isunknown(host_cpl_tag)) unknown("host_cpl_tag");
      if ($isunknown(host_cpl_status)) unknown("host_cpl_status");
      if ($isunknown(host_cpl_last)) unknown("host_cpl_last");
      if ($isunknown(scan_out)) unknown("scan_out");
    end
  end

  for (genvar n = 0; n < SLICES; n++) begin : g_check
    always @(negedge media_clk[n]) begin
      if (checking && $isunknown(media_out_valid[n])) unknown($sformatf("media%0d_out_valid", n));
    end
  end

  task automatic fail(input string text);
    $display("error: %s", text);
    $display("FOUR-STATE FAIL");
    $finish;
  endtask

  task automatic reset_core();
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic reset_media();
    media_rst_n = '0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    media_rst_n = '1;
  endtask

  task automatic return_credits(input int count);
    repeat (count) begin
      @(posedge core_clk);
      host_cpl_credit <= 1'b1;
    end
    @(posedge core_clk);
    host_cpl_credit <= 1'b0;
  endtask

  // one memory read, held until the top takes it
  task automatic read_line(input logic [33:0] addr, input logic [15:0] tag);
    int cycles;
    @(posedge core_clk);
    host_req_valid <= 1'b1;
    host_req_opcode <= 3'd0;
    host_req_tag <= tag;
    host_req_addr <= addr;
    host_req_last <= 1'b1;
    cycles = 0;
    do begin
      @(posedge core_clk);
      cycles++;
      if (cycles > WAIT_LIMIT) fail("the read was not taken");
    end while (host_req_ready !== 1'b1);
    host_req_valid <= 1'b0;
    host_req_last <= 1'b0;
    while (!(host_cpl_valid === 1'b1 && host_cpl_last === 1'b1)) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > WAIT_LIMIT) fail("no last completion beat for the read");
    end
    $display("read of line %0h completed with status %0d", addr, host_cpl_status);
  endtask

  initial begin
    // every reset from power-up, checked once they have acted
    repeat (RESET_CYCLES) @(posedge core_clk);
    checking = 1'b1;
    core_rst_n = 1'b1;
    media_rst_n = '1;

    // idle past the table sweeps, then one request
    repeat (IDLE_CYCLES) @(posedge core_clk);
    return_credits(4);
    read_line(34'h0_0000_0040, 16'h0001);
    repeat (IDLE_CYCLES) @(posedge core_clk);

    // the core reset alone, then the media resets alone
    reset_core();
    repeat (IDLE_CYCLES) @(posedge core_clk);
    reset_media();
    repeat (IDLE_CYCLES) @(posedge core_clk);
    return_credits(4);
    read_line(34'h0_0000_0080, 16'h0002);
    repeat (IDLE_CYCLES) @(posedge core_clk);

    $display("FIGURE unknown_control_samples %0d", unknown_count);
    if (unknown_count != 0) fail($sformatf("%0d samples of a control output were unknown after reset", unknown_count));
    $display("FOUR-STATE PASS");
    $finish;
  end

endmodule
