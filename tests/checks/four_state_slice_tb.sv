module four_state_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 300;
  localparam int WAIT_LIMIT = 3000;

  logic         core_clk = 1'b0;
  logic         media_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         media_rst_n = 1'b0;
  logic         req_valid = 1'b0;
  logic [2:0]   req_opcode = '0;
  logic [15:0]  req_tag = '0;
  logic [33:0]  req_addr = '0;
  logic [255:0] req_data = '0;
  logic         req_last = 1'b0;
  logic         req_credit;
  logic         cpl_req;
  logic         cpl_grant = 1'b0;
  logic         cpl_valid;
  logic [15:0]  cpl_tag;
  logic [1:0]   cpl_status;
  logic [127:0] cpl_data;
  logic         cpl_last;
  logic         media_out_valid;
  logic [143:0] media_out_data;
  logic         media_out_ready;
  logic         media_in_valid;
  logic [143:0] media_in_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [1:0]   scan_in = '0;
  logic [1:0]   scan_out;

  // 0.941 ns and 1.25 ns, split on the 1 ps grid
  always begin
    #0.470 core_clk = 1'b1;
    #0.471 core_clk = 1'b0;
  end

  always begin
    #0.625 media_clk = 1'b1;
    #0.625 media_clk = 1'b0;
  end

  media_slice dut (.*);

  media_device media (
    .clk       (media_clk),
    .rst_n     (media_rst_n),
    .out_valid (media_out_valid),
    .out_ready (media_out_ready),
    .out_data  (media_out_data),
    .in_valid  (media_in_valid),
    .in_data   (media_in_data)
  );

  // every output but the data buses, sampled away from the edges
  logic checking = 1'b0;
  int unknown_count = 0;
  int credits = 0;

  function automatic void unknown(input string port);
    unknown_count++;
    if (unknown_count <= 20) $display("unknown: %s at %0.3f ns", port, $realtime);
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      if ($isunknown(req_credit)) unknown("req_credit");
      if ($isunknown(cpl_req)) unknown("cpl_req");
      if ($isunknown(cpl_valid)) unknown("cpl_valid");
      if ($isunknown(cpl_tag)) unknown("cpl_tag");
      if ($isunknown(cpl_status)) unknown("cpl_status");
      if ($isunknown(cpl_last)) unknown("cpl_last");
      if ($isunknown(scan_out)) unknown("scan_out");
    end
  end

  always @(negedge media_clk) begin
    if (checking && $isunknown(media_out_valid)) unknown("media_out_valid");
  end

  always @(posedge core_clk) begin
    if (req_credit === 1'b1) credits++;
  end

  task automatic fail(input string text);
    $display("error: %s", text);
    $display("FOUR-STATE FAIL");
    $finish;
  endtask

  task automatic wait_credits(input int count);
    int cycles;
    cycles = 0;
    while (credits < count) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > WAIT_LIMIT) fail($sformatf("%0d of %0d request credits after %0d cycles", credits, count, cycles));
    end
  endtask

  task automatic reset_core();
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic reset_media();
    media_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge media_clk);
    media_rst_n = 1'b1;
  endtask

  // one memory read, granted as soon as the slice asks
  task automatic read_line(input logic [33:0] addr, input logic [15:0] tag);
    int cycles;
    @(posedge core_clk);
    req_valid <= 1'b1;
    req_opcode <= 3'd0;
    req_tag <= tag;
    req_addr <= addr;
    req_last <= 1'b1;
    @(posedge core_clk);
    req_valid <= 1'b0;
    req_last <= 1'b0;
    cycles = 0;
    while (cpl_req !== 1'b1) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > WAIT_LIMIT) fail("no completion request for the read");
    end
    cpl_grant <= 1'b1;
    @(posedge core_clk);
    cpl_grant <= 1'b0;
    while (!(cpl_valid === 1'b1 && cpl_last === 1'b1)) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > WAIT_LIMIT) fail("no last completion beat for the read");
    end
    $display("read of line %0h completed with status %0d", addr, cpl_status);
  endtask

  initial begin
    // both resets from power-up, checked once they have acted
    repeat (RESET_CYCLES) @(posedge core_clk);
    checking = 1'b1;
    core_rst_n = 1'b1;
    media_rst_n = 1'b1;

    // idle, then one request
    wait_credits(3);
    repeat (IDLE_CYCLES) @(posedge core_clk);
    read_line(34'h0_0000_0040, 16'h0001);
    repeat (IDLE_CYCLES) @(posedge core_clk);

    // each reset alone
    credits = 0;
    reset_core();
    wait_credits(3);
    repeat (IDLE_CYCLES) @(posedge core_clk);
    reset_media();
    repeat (IDLE_CYCLES) @(posedge core_clk);
    read_line(34'h0_0000_0080, 16'h0002);
    repeat (IDLE_CYCLES) @(posedge core_clk);

    $display("FIGURE unknown_control_samples %0d", unknown_count);
    if (unknown_count != 0) fail($sformatf("%0d samples of a control output were unknown after reset", unknown_count));
    $display("FOUR-STATE PASS");
    $finish;
  end

endmodule
