module fifo_checker #(
  parameter int WIDTH = 144,
  parameter int DEPTH_LOG2 = 3
) (
  input logic wr_clk,
  input logic rd_clk,
  input logic wr_rst_n,
  input logic rd_rst_n,
  input int   write_percent,
  input int   read_percent
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic                wr_en;
  logic [WIDTH-1:0]    wr_data;
  logic                wr_full;
  logic [DEPTH_LOG2:0] wr_level;
  logic                rd_en;
  logic [WIDTH-1:0]    rd_data;
  logic                rd_empty;
  logic [DEPTH_LOG2:0] rd_level;

  async_fifo #(
    .WIDTH      (WIDTH),
    .DEPTH_LOG2 (DEPTH_LOG2)
  ) u_fifo (
    .scan_en  (1'b0),
    .wr_clk   (wr_clk),
    .wr_rst_n (wr_rst_n),
    .wr_en    (wr_en),
    .wr_data  (wr_data),
    .wr_full  (wr_full),
    .wr_level (wr_level),
    .rd_clk   (rd_clk),
    .rd_rst_n (rd_rst_n),
    .rd_en    (rd_en),
    .rd_data  (rd_data),
    .rd_empty (rd_empty),
    .rd_level (rd_level)
  );

  logic [WIDTH-1:0] expected [$];

  int passed = 0;
  int failed = 0;
  int words_read = 0;
  int full_seen = 0;
  int empty_after_data = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) begin
        $display("FAIL %m at %0t: %s", $time, what);
      end
    end
  endtask

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word;
    for (int part = 0; part < WIDTH; part += 32) begin
      word = (word << 32) | WIDTH'($urandom());
    end
    return word;
  endfunction

  // writer and its scoreboard
  int wr_reset_edges = 0;
  int wr_since_reset = 0;

  // Registers take their reset at the first edge in reset, and full stays
  // high for the first cycle after it, so those edges are not judged.
  always @(posedge wr_clk) begin
    if (wr_rst_n === 1'b0) begin
      if (wr_reset_edges > 0) begin
        check(wr_full === 1'b1, "full is high during reset");
      end
      wr_reset_edges++;
      wr_since_reset = 0;
      expected.delete();
      wr_en <= 1'b0;
    end else if (wr_rst_n === 1'b1) begin
      wr_reset_edges = 0;
      wr_since_reset++;
      check(wr_level >= $bits(wr_level)'(expected.size()), "write level covers the words held");
      if (wr_since_reset > 1) begin
        check(wr_full === (wr_level == $bits(wr_level)'(DEPTH)), "full agrees with the write level");
      end
      if (wr_full) begin
        full_seen++;
      end
      if (wr_en && !wr_full) begin
        expected.push_back(wr_data);
      end
      wr_en <= $urandom_range(99) < write_percent;
      wr_data <= random_word();
    end
  end

  // reader, first word fall-through
  int rd_reset_edges = 0;

  always @(posedge rd_clk) begin
    if (rd_rst_n === 1'b0) begin
      if (rd_reset_edges > 0) begin
        check(rd_empty === 1'b1, "empty is high during reset");
      end
      rd_reset_edges++;
      rd_en <= 1'b0;
    end else if (rd_rst_n === 1'b1) begin
      rd_reset_edges = 0;
      check(rd_level <= $bits(rd_level)'(expected.size()), "read level within the words held");
      check(rd_empty === (rd_level == 0), "empty agrees with the read level");
      if (!rd_empty) begin
        check(expected.size() > 0 && rd_data === expected[0], "head word shown while not empty");
        if (rd_en) begin
          void'(expected.pop_front());
          words_read++;
          if (expected.size() == 0) begin
            empty_after_data++;
          end
        end
      end
      rd_en <= $urandom_range(99) < read_percent;
    end
  end

endmodule

module fifo_tb;

  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  logic rst_n = 1'b1;
  logic wr_rst_n;
  logic rd_rst_n;
  int   wr_half = 625;
  int   rd_half = 470;
  int   write_percent = 0;
  int   read_percent = 0;

  always #(wr_half) wr_clk = ~wr_clk;
  always #(rd_half) rd_clk = ~rd_clk;

  reset_sync u_wr_reset (
    .clk       (wr_clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (wr_rst_n)
  );

  reset_sync u_rd_reset (
    .clk       (rd_clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (rd_rst_n)
  );

  fifo_checker #(.WIDTH(144), .DEPTH_LOG2(3)) u_wide (
    .wr_clk, .rd_clk, .wr_rst_n, .rd_rst_n, .write_percent, .read_percent
  );

  fifo_checker #(.WIDTH(8), .DEPTH_LOG2(2)) u_narrow (
    .wr_clk, .rd_clk, .wr_rst_n, .rd_rst_n, .write_percent, .read_percent
  );

  task automatic phase(input int write_chance, input int read_chance, input int cycles);
    write_percent = write_chance;
    read_percent = read_chance;
    repeat (cycles) @(posedge wr_clk);
  endtask

  // the reset is asserted with an edge, as at a real port
  initial begin
    #100;
    rst_n = 1'b0;
    repeat (6) @(posedge rd_clk);
    rst_n = 1'b1;

    // slow reader fills, fast reader drains, then mixed
    phase(90, 20, 400);
    phase(10, 95, 400);
    phase(60, 60, 2000);

    // reset both sides in mid-traffic
    rst_n = 1'b0;
    repeat (5) @(posedge wr_clk);
    rst_n = 1'b1;
    phase(70, 50, 1500);

    // writer faster than reader
    wr_half = 431;
    rd_half = 659;
    phase(80, 90, 2000);
    phase(0, 100, 100);

    begin
      int passed;
      int failed;
      passed = u_wide.passed + u_narrow.passed;
      failed = u_wide.failed + u_narrow.failed;
      $display("words read: %0d wide, %0d narrow; full seen %0d/%0d cycles; drained %0d/%0d times",
               u_wide.words_read, u_narrow.words_read, u_wide.full_seen, u_narrow.full_seen,
               u_wide.empty_after_data, u_narrow.empty_after_data);
      if (u_wide.full_seen == 0 || u_narrow.full_seen == 0 || u_wide.words_read < 1000) begin
        failed++;
        $display("FAIL traffic did not reach full or too few words");
      end
      $display("fifo: %0d passed, %0d failed", passed, failed);
      if (failed != 0) begin
        $error("fifo check failed");
      end
    end
    $finish;
  end

  initial begin
    #50000000;
    $error("watchdog");
    $finish;
  end

endmodule
