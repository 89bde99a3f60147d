module media_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SLICES = 8;
  localparam int REGIONS = 8;
  localparam int CPL_BUFFER = 48;
  localparam int MAIN_LOW_BLOCKS = 192;
  localparam int MAIN_HIGH_BLOCKS = 8;
  localparam logic [2:0] OP_READ = 3'd0;
  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_CFG_READ = 3'd2;
  localparam logic [2:0] OP_CFG_WRITE = 3'd3;
  localparam int TOP_TARGET = 15;
  localparam logic [143:0] ABORT_BEAT = {8'h00, {136{1'b1}}};
  // p1 and p0 of a word written back poisoned, against those of its data
  localparam logic [15:0] POISON_FLIP = 16'hFF01;

  // register indices
  localparam int TOP_ID = 'h000;
  localparam int CPL_CREDITS = 'h001;
  localparam int REQ_CREDITS = 'h002;
  localparam int UR_COUNT = 'h003;
  localparam int SLICE_ID = 'h000;
  localparam int TABLE_BASE = 'h001;
  localparam int IDLE_LIMIT = 'h002;
  localparam int FLUSH = 'h003;
  localparam int STATUS = 'h004;
  localparam int ERR_CORRECTED = 'h005;
  localparam int ERR_UNCORRECTED = 'h006;
  localparam int TABLE_MISSES = 'h007;
  localparam int GAP_MOVES = 'h008;
  localparam int REGION_BASE = 'h010;
  localparam int REGION_SIZE = 'h018;
  localparam int REGION_START = 'h020;
  localparam int REGION_GAP = 'h028;

  // Host inputs change on the falling edge of core_clk. Resets change this
  // long after a rising edge, so the driver sees a release before it drives.
  localparam real RESET_SKEW_NS = 0.05;

  string  test_name = "workload";
  int     seed = 1;
  real    core_period_ns = 0.941;
  real    media_period_ns [SLICES];
  longint cycle = 0;
  longint watchdog_cycles = 60000;
  longint stall_limit = 5000;
  bit     stall_watch = 1'b1;

  // loop bounds are variables so that the loops stay loops when compiled
  int slice_count = SLICES;
  int region_count = REGIONS;
  int high_count = MAIN_HIGH_BLOCKS;

  // clocks

  logic                core_clk = 1'b0;
  logic [SLICES-1:0]   media_clk = '0;
  logic                core_rst_n = 1'b1;
  logic [SLICES-1:0]   media_rst_n = '1;

  initial begin
    real high_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    #0.3;
    forever begin
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
      #(core_period_ns - high_ns);
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // In the workload run each media clock runs a little off 1.25 ns (at most
  // 0.6%) and starts at its own phase, so the channels drift against the
  // core and each other. The other runs give the even and the odd channels
  // one phase each at exactly 1.25 ns, because every distinct clock edge
  // costs the simulator a full evaluation, and these runs take half the
  // time that way.
  for (genvar n = 0; n < SLICES; n++) begin : g_media_clock
    initial begin
      string name;
      real period_ns;
      real high_ns;
      real phase_ns;
      name = "workload";
      void'($value$plusargs("test=%s", name));
      if (name == "workload") begin
        period_ns = 1.25 + 0.001 * (2 * n - 7);
        phase_ns = 0.31 + 0.117 * n;
      end else begin
        period_ns = 1.25;
        phase_ns = 0.31 + 0.29 * (n % 2);
      end
      media_period_ns[n] = period_ns;
      high_ns = $floor(period_ns * 500.0) / 1000.0;
      #(phase_ns);
      forever begin
        media_clk[n] = 1'b1;
        #(high_ns);
        media_clk[n] = 1'b0;
        #(period_ns - high_ns);
      end
    end
  end

  // dut

  logic         host_req_valid = 1'b0;
  logic         host_req_ready;
  logic [2:0]   host_req_opcode = '0;
  logic [15:0]  host_req_tag = '0;
  logic [33:0]  host_req_addr = '0;
  logic [255:0] host_req_data = '0;
  logic         host_req_last = 1'b0;
  logic         host_cpl_valid;
  logic         host_cpl_ready = 1'b0;
  logic [15:0]  host_cpl_tag;
  logic [1:0]   host_cpl_status;
  logic [255:0] host_cpl_data;
  logic         host_cpl_last;
  logic         host_cpl_credit = 1'b0;

  logic [SLICES-1:0] media_out_valid;
  logic [SLICES-1:0] media_out_ready;
  logic [143:0]      media_out_data [SLICES];
  logic [SLICES-1:0] media_in_valid;
  logic [143:0]      media_in_data [SLICES];

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  media_top dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .host_req_valid   (host_req_valid),
    .host_req_ready   (host_req_ready),
    .host_req_opcode  (host_req_opcode),
    .host_req_tag     (host_req_tag),
    .host_req_addr    (host_req_addr),
    .host_req_data    (host_req_data),
    .host_req_last    (host_req_last),
    .host_cpl_valid   (host_cpl_valid),
    .host_cpl_ready   (host_cpl_ready),
    .host_cpl_tag     (host_cpl_tag),
    .host_cpl_status  (host_cpl_status),
    .host_cpl_data    (host_cpl_data),
    .host_cpl_last    (host_cpl_last),
    .host_cpl_credit  (host_cpl_credit),
    .media0_clk       (media_clk[0]),
    .media0_rst_n     (media_rst_n[0]),
    .media0_out_valid (media_out_valid[0]),
    .media0_out_ready (media_out_ready[0]),
    .media0_out_data  (media_out_data[0]),
    .media0_in_valid  (media_in_valid[0]),
    .media0_in_data   (media_in_data[0]),
    .media1_clk       (media_clk[1]),
    .media1_rst_n     (media_rst_n[1]),
    .media1_out_valid (media_out_valid[1]),
    .media1_out_ready (media_out_ready[1]),
    .media1_out_data  (media_out_data[1]),
    .media1_in_valid  (media_in_valid[1]),
    .media1_in_data   (media_in_data[1]),
    .media2_clk       (media_clk[2]),
    .media2_rst_n     (media_rst_n[2]),
    .media2_out_valid (media_out_valid[2]),
    .media2_out_ready (media_out_ready[2]),
    .media2_out_data  (media_out_data[2]),
    .media2_in_valid  (media_in_valid[2]),
    .media2_in_data   (media_in_data[2]),
    .media3_clk       (media_clk[3]),
    .media3_rst_n     (media_rst_n[3]),
    .media3_out_valid (media_out_valid[3]),
    .media3_out_ready (media_out_ready[3]),
    .media3_out_data  (media_out_data[3]),
    .media3_in_valid  (media_in_valid[3]),
    .media3_in_data   (media_in_data[3]),
    .media4_clk       (media_clk[4]),
    .media4_rst_n     (media_rst_n[4]),
    .media4_out_valid (media_out_valid[4]),
    .media4_out_ready (media_out_ready[4]),
    .media4_out_data  (media_out_data[4]),
    .media4_in_valid  (media_in_valid[4]),
    .media4_in_data   (media_in_data[4]),
    .media5_clk       (media_clk[5]),
    .media5_rst_n     (media_rst_n[5]),
    .media5_out_valid (media_out_valid[5]),
    .media5_out_ready (media_out_ready[5]),
    .media5_out_data  (media_out_data[5]),
    .media5_in_valid  (media_in_valid[5]),
    .media5_in_data   (media_in_data[5]),
    .media6_clk       (media_clk[6]),
    .media6_rst_n     (media_rst_n[6]),
    .media6_out_valid (media_out_valid[6]),
    .media6_out_ready (media_out_ready[6]),
    .media6_out_data  (media_out_data[6]),
    .media6_in_valid  (media_in_valid[6]),
    .media6_in_data   (media_in_data[6]),
    .media7_clk       (media_clk[7]),
    .media7_rst_n     (media_rst_n[7]),
    .media7_out_valid (media_out_valid[7]),
    .media7_out_ready (media_out_ready[7]),
    .media7_out_data  (media_out_data[7]),
    .media7_in_valid  (media_in_valid[7]),
    .media7_in_data   (media_in_data[7]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // failure

  function automatic void fail(string message);
    $display("BENCH FAIL test=%s time=%0.3f ns cycle=%0d: %s", test_name, $realtime, cycle, message);
    $fatal(1, "first mismatch above");
  endfunction

  // random numbers

  // own generator, so that every simulator draws the same sequence
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) value[32*i +: 32] = random32();
    return value;
  endfunction

  // (144,128) code

  function automatic logic [7:0] times_alpha(logic [7:0] x);
    return {x[6:0], 1'b0} ^ (x[7] ? 8'h1D : 8'h00);
  endfunction

  function automatic logic [143:0] encode(logic [127:0] data);
    logic [7:0] p0;
    logic [7:0] p1;
    p0 = '0;
    p1 = '0;
    for (int i = 15; i >= 0; i--) begin
      p0 ^= data[8*i +: 8];
      p1 = times_alpha(p1) ^ data[8*i +: 8];
    end
    return {p1, p0, data};
  endfunction

  // address plan

  // Every slice maps the same local blocks. A main block is
  // b = high * 2^13 + low (high below 8, low below 192), so that the slice
  // select sees every value of blk[10:8] and blk[18:16]. Regions 0 to 5 hold
  // 256 main blocks each, region 6 is a four-block region for start-gap
  // rotation, region 7 is left at size zero. Blocks 0x100 to 0x107 are the
  // special entries listed in special_entry.
  localparam logic [28:0] SMALL_REGION_BLOCK = 29'h100;

  function automatic logic [28:0] main_block(int high, int low);
    return 29'((high << 13) | low);
  endfunction

  function automatic bit is_main(logic [28:0] b);
    return b[28:16] == '0 && b[12:8] == '0 && b[7:0] < 8'(MAIN_LOW_BLOCKS);
  endfunction

  function automatic logic [31:0] special_entry(logic [28:0] b);
    case (b)
      29'h100: return {1'b1, 3'd6, 28'd0};
      29'h101: return {1'b1, 3'd6, 28'd1};
      29'h102: return {1'b1, 3'd6, 28'd2};
      29'h103: return {1'b1, 3'd6, 28'd4};
      29'h104: return {1'b1, 3'd7, 28'd0};
      default: return '0;
    endcase
  endfunction

  function automatic logic [31:0] table_entry(logic [28:0] b);
    logic [7:0] offset;
    if (is_main(b)) begin
      offset = {b[15:13], b[4:0]} ^ 8'hA5;
      return {1'b1, 3'(b[7:5]), 20'd0, offset};
    end
    return special_entry(b);
  endfunction

  function automatic logic [33:0] line_address(int s, logic [28:0] b, int line);
    logic [31:0] blk;
    blk[31:3] = b;
    blk[2:0] = 3'(s) ^ b[7:5] ^ b[15:13];
    return {blk, 2'(line)};
  endfunction

  function automatic int slice_of(logic [33:0] addr);
    logic [31:0] blk;
    blk = addr[33:2];
    return int'(blk[2:0] ^ blk[10:8] ^ blk[18:16]);
  endfunction

  function automatic logic [28:0] local_of(logic [33:0] addr);
    return addr[33:5];
  endfunction

  function automatic logic [31:0] table_base_value(int s);
    return 32'h0C00_0000 + 32'(s) * 32'h1000;
  endfunction

  // region 5 runs past 2^32 and wraps to block 0
  function automatic logic [31:0] region_base_value(int s, int r);
    case (r)
      5: return 32'hFFFF_FF80 - 32'(s) * 32'h10;
      6: return 32'h0700_0000 + 32'(s) * 32'h40;
      7: return 32'h0B00_0000;
      default: return 32'h1000_0000 * 32'(r + 1) + 32'(s) * 32'h0001_0100;
    endcase
  endfunction

  function automatic int region_size_value(int r);
    if (r < 6) return 256;
    if (r == 6) return 4;
    return 0;
  endfunction

  // the small region starts with its gap at 1, two moves short of the wrap
  function automatic int first_gap_value(int r);
    return r == 6 ? 1 : region_size_value(r);
  endfunction

  // Media never written reads as the device's own pattern, and a gap move
  // carries a block's data along, so every line starts as the pattern of the
  // block it is mapped to before any move.
  function automatic logic [511:0] initial_line(logic [33:0] addr);
    logic [511:0] value;
    logic [31:0]  entry;
    logic [31:0]  block;
    int           r;
    int           position;
    entry = table_entry(local_of(addr));
    r = int'(entry[30:28]);
    position = int'(entry[27:0]);
    if (position >= first_gap_value(r)) position++;
    block = region_base_value(slice_of(addr), r) + 32'(position);
    for (int w = 0; w < 4; w++) value[128*w +: 128] = g_media[0].u_device.pattern_word(block, {addr[1:0], 2'(w)});
    return value;
  endfunction

  // configuration model

  logic [31:0] model_table_base [SLICES];
  logic [31:0] model_region_base [SLICES][REGIONS];
  int          model_region_size [SLICES][REGIONS];
  int          model_region_start [SLICES][REGIONS];
  int          model_region_gap [SLICES][REGIONS];
  int          model_region_writes [SLICES][REGIONS];
  int          model_gap_moves [SLICES];
  bit          configured [SLICES];

  function automatic void clear_configuration();
    for (int s = 0; s < slice_count; s++) begin
      configured[s] = 1'b0;
      model_table_base[s] = '0;
      model_gap_moves[s] = 0;
      for (int r = 0; r < region_count; r++) begin
        model_region_base[s][r] = '0;
        model_region_size[s][r] = 0;
        model_region_start[s][r] = 0;
        model_region_gap[s][r] = 0;
        model_region_writes[s][r] = 0;
      end
    end
  endfunction

  function automatic logic [1:0] memory_status(logic [33:0] addr);
    logic [31:0] entry;
    int s;
    int r;
    s = slice_of(addr);
    entry = table_entry(local_of(addr));
    r = int'(entry[30:28]);
    if (!configured[s] || !entry[31]) return 2'd2;
    if (model_region_size[s][r] == 0) return 2'd2;
    if (int'(entry[27:0]) >= model_region_size[s][r]) return 2'd2;
    return 2'd0;
  endfunction

  function automatic logic [31:0] physical_block(int s, logic [28:0] b);
    logic [31:0] entry;
    int r;
    int position;
    entry = table_entry(b);
    r = int'(entry[30:28]);
    position = (int'(entry[27:0]) + model_region_start[s][r]) % model_region_size[s][r];
    if (position >= model_region_gap[s][r]) position++;
    return model_region_base[s][r] + 32'(position);
  endfunction

  function automatic void count_region_write(logic [33:0] addr);
    logic [31:0] entry;
    int s;
    int r;
    s = slice_of(addr);
    entry = table_entry(local_of(addr));
    r = int'(entry[30:28]);
    model_region_writes[s][r]++;
    if (model_region_size[s][r] > 1 && model_region_writes[s][r] % 64 == 0) begin
      model_gap_moves[s]++;
      if (model_region_gap[s][r] > 0) begin
        model_region_gap[s][r]--;
      end else begin
        model_region_gap[s][r] = model_region_size[s][r];
        model_region_start[s][r] = (model_region_start[s][r] + 1) % model_region_size[s][r];
      end
    end
  endfunction

  // memory model

  // Lines the host has written, by line address. A line that a core reset
  // may have lost holds the list of values it can read back instead.
  logic [511:0] memory [logic [33:0]];
  logic [511:0] possible [logic [33:0]][$];
  logic [511:0] durable [logic [33:0]];
  logic [511:0] unflushed [logic [33:0]][$];
  bit           track_unflushed = 1'b0;

  function automatic logic [511:0] line_value(logic [33:0] addr);
    if (memory.exists(addr)) return memory[addr];
    return initial_line(addr);
  endfunction

  // every slice has been flushed with no write outstanding
  function automatic void mark_durable();
    durable.delete();
    unflushed.delete();
    track_unflushed = 1'b1;
  endfunction

  // a core reset without a flush: each line written since keeps any of its values
  function automatic void lose_unflushed();
    logic [511:0] values [$];
    foreach (unflushed[addr]) begin
      values = unflushed[addr];
      values.push_front(durable[addr]);
      possible[addr] = values;
      memory.delete(addr);
    end
    durable.delete();
    unflushed.delete();
    track_unflushed = 1'b0;
  endfunction

  function automatic void model_write(logic [33:0] addr, logic [511:0] data);
    if (track_unflushed) begin
      if (!unflushed.exists(addr)) begin
        if (possible.exists(addr)) fail($sformatf("line %h written while its value is open", addr));
        durable[addr] = line_value(addr);
      end
      unflushed[addr].push_back(data);
    end
    possible.delete(addr);
    memory[addr] = data;
    count_region_write(addr);
  endfunction

  // requests and expectations

  // Write data is drawn by the driver when it sends the request. A read
  // marked uncorrectable expects status 1 and the device's two-symbol error
  // in word 0.
  typedef struct {
    logic [2:0]   opcode;
    logic [15:0]  tag;
    logic [33:0]  addr;
    int           delay;
    int           gap;
    bit           modelled;
    bit           uncorrectable;
    logic [1:0]   status;
    logic [63:0]  value;
    logic [63:0]  mask;
  } request_t;

  typedef struct {
    logic [2:0]   opcode;
    logic [33:0]  addr;
    logic [1:0]   status;
    bit           open_value;
    logic [511:0] data;
    logic [63:0]  value;
    logic [63:0]  mask;
    longint       accept_cycle;
    bit           measured;
  } expect_t;

  request_t     send_queue [$];
  bit           tag_busy [int];
  expect_t      expected [int];
  logic [511:0] expected_values [int][$];
  bit           done [int];
  logic [1:0]   done_status [int];
  logic [511:0] done_data [int];
  longint       accept_cycle_of [int];
  realtime      accept_time_of [int];
  int           next_tag = 1;

  // statistics for the measurements
  bit     measuring = 1'b0;
  int     measured_lines = 0;
  longint measure_first = 0;
  longint measure_last = 0;
  longint last_progress = 0;
  int     completions_total = 0;

  function automatic int allocate_tag();
    int tag;
    do begin
      tag = next_tag;
      next_tag = (next_tag + 1) % 65536;
    end while (tag_busy.exists(tag));
    tag_busy[tag] = 1'b1;
    accept_cycle_of.delete(tag);
    accept_time_of.delete(tag);
    return tag;
  endfunction

  function automatic int push_request(request_t request, bit first = 1'b0);
    request.tag = 16'(allocate_tag());
    if (first) send_queue.push_front(request);
    else send_queue.push_back(request);
    return int'(request.tag);
  endfunction

  function automatic int push_order(logic [2:0] opcode, logic [33:0] addr, bit modelled, int delay = 0, int gap = 0,
                                    bit first = 1'b0, logic [1:0] status = 2'd0, logic [63:0] value = '0,
                                    logic [63:0] mask = '0);
    request_t request;
    request.opcode = opcode;
    request.addr = addr;
    request.modelled = modelled;
    request.uncorrectable = 1'b0;
    request.delay = delay;
    request.gap = gap;
    request.status = status;
    request.value = value;
    request.mask = mask;
    return push_request(request, first);
  endfunction

  // the request has been taken whole by the top: fix what it must return
  function automatic void accept_request(request_t request, logic [511:0] data);
    expect_t item;
    logic [33:0] addr;
    addr = request.addr;
    item.opcode = request.opcode;
    item.addr = addr;
    item.status = request.status;
    item.open_value = 1'b0;
    item.data = '0;
    item.value = request.value;
    item.mask = request.mask;
    item.accept_cycle = cycle;
    item.measured = measuring && request.modelled;
    if (request.opcode == OP_READ || request.opcode == OP_WRITE) lines_taken++;
    if (request.modelled) begin
      item.status = memory_status(addr);
      if (request.opcode == OP_READ) begin
        if (request.uncorrectable) begin
          item.status = 2'd1;
          item.data = line_value(addr) ^ 512'h0201;
        end else if (possible.exists(addr)) begin
          item.open_value = 1'b1;
          expected_values[int'(request.tag)] = possible[addr];
        end else begin
          item.data = line_value(addr);
        end
      end else if (item.status == 2'd0) begin
        model_write(addr, data);
      end
      if (item.measured && measured_lines == 0 && measure_first == 0) measure_first = cycle;
    end
    expected[int'(request.tag)] = item;
    accept_cycle_of[int'(request.tag)] = cycle;
    accept_time_of[int'(request.tag)] = $realtime;
  endfunction

  // host driver

  request_t     current;
  logic [511:0] current_data;
  bit           current_loaded = 1'b0;
  bit           current_second = 1'b0;
  int           idle_left = 0;

  int credit_budget = CPL_BUFFER;
  bit credit_enable = 1'b1;
  bit credit_open = 1'b0;
  int credit_extra = 0;
  int credits_in_reset = 0;
  int credits_sent = 0;
  int credits_seen = 0;
  int completions_started = 0;
  int completions_done = 0;
  int cpl_ready_percent = 100;

  // One process drives every host input. Completion credits keep the host's
  // own buffer of CPL_BUFFER completions full, unless withheld.
  initial begin : host_driver
    logic ready_before;
    logic reset_before;
    reset_before = 1'b0;
    ready_before = 1'b0;
    forever begin
      @(posedge core_clk);
      // ready must come from a register, so the inputs set since the last falling edge cannot move it
      if (reset_before && core_rst_n && cycle > 40 && host_req_ready !== ready_before)
        fail("host_req_ready changed after the inputs changed, within a cycle");
      if (core_rst_n && host_req_valid && host_req_ready) begin
        if (host_req_last) begin
          accept_request(current, current_data);
          current_loaded = 1'b0;
        end else begin
          current_second = 1'b1;
          idle_left = current.gap;
        end
      end

      @(negedge core_clk);
      ready_before = host_req_ready;
      reset_before = core_rst_n;
      host_cpl_credit = 1'b0;
      host_cpl_ready = chance(cpl_ready_percent);
      if (!core_rst_n) begin
        host_req_valid = 1'b0;
        if (credits_in_reset > 0) begin
          host_cpl_credit = 1'b1;
          credits_in_reset--;
        end
        continue;
      end
      if (credit_extra > 0) begin
        host_cpl_credit = 1'b1;
        credits_sent++;
        credit_extra--;
      end else if (credit_open && credit_enable && credits_sent - completions_done < credit_budget) begin
        host_cpl_credit = 1'b1;
        credits_sent++;
      end
      if (!current_loaded && send_queue.size() > 0) begin
        current = send_queue.pop_front();
        current_data = current.opcode == OP_CFG_WRITE ? {448'd0, current.value} : random_line();
        current_loaded = 1'b1;
        current_second = 1'b0;
        idle_left = current.delay;
      end
      if (current_loaded && idle_left == 0) begin
        host_req_valid = 1'b1;
        host_req_opcode = current.opcode;
        host_req_tag = current.tag;
        host_req_addr = current.addr;
        host_req_last = current.opcode != OP_WRITE || current_second;
        host_req_data = current_second ? current_data[511:256] : current_data[255:0];
      end else begin
        host_req_valid = 1'b0;
        host_req_data = {random32(), 224'd0};
        if (current_loaded) idle_left--;
      end
    end
  end

  // credits beyond the host buffer
  task automatic give_credits(int count);
    credit_extra += count;
    while (credit_extra > 0) @(posedge core_clk);
  endtask

  // completion monitor

  bit           cpl_in_progress = 1'b0;
  logic [15:0]  cpl_first_tag;
  logic [1:0]   cpl_first_status;
  logic [255:0] cpl_first_data;
  int           reset_low_edges = 0;

  function automatic void finish_completion(int tag, logic [1:0] status, logic [511:0] data, int beats);
    expect_t item;
    bit matched;
    logic [511:0] values [$];
    if (!expected.exists(tag)) fail($sformatf("completion with tag %h, which has no request outstanding", tag));
    item = expected[tag];
    // a completion with status 2 carries no data and is one beat, like a
    // completion without data in PCIe; the interface chapter does not say
    if ((item.opcode == OP_READ && item.status != 2'd2 ? 2 : 1) != beats)
      fail($sformatf("tag %h opcode %0d status %0d: completion of %0d beats", tag, item.opcode, status, beats));
    if (status !== item.status)
      fail($sformatf("tag %h opcode %0d addr %h: status %0d, expected %0d", tag, item.opcode, item.addr, status, item.status));
    case (item.opcode)
      OP_READ: begin
        if (status != 2'd2) begin
          if (item.open_value) begin
            matched = 1'b0;
            values = expected_values[tag];
            foreach (values[i]) if (data === values[i]) matched = 1'b1;
            if (!matched) fail($sformatf("tag %h read of line %h: data %h is none of the values the line may hold", tag, item.addr, data));
            // the line is settled now, unless a write has come since
            if (possible.exists(item.addr)) begin
              possible.delete(item.addr);
              memory[item.addr] = data;
            end
            expected_values.delete(tag);
          end else if (data !== item.data) begin
            fail($sformatf("tag %h read of line %h: data\n  got      %h\n  expected %h", tag, item.addr, data, item.data));
          end
        end
      end
      OP_WRITE, OP_CFG_WRITE: begin
        if (data[255:0] !== '0) fail($sformatf("tag %h write completion with nonzero data", tag));
      end
      OP_CFG_READ: begin
        if (status == 2'd2 && data[63:0] !== '0)
          fail($sformatf("tag %h configuration read of %h with status 2 returned %h", tag, item.addr, data[63:0]));
        if ((data[63:0] & item.mask) !== (item.value & item.mask))
          fail($sformatf("tag %h configuration read of target %0d index %h: %h, expected %h under mask %h",
                         tag, item.addr[15:12], item.addr[11:0], data[63:0], item.value, item.mask));
      end
      default: ;
    endcase
    if (item.measured) begin
      measured_lines++;
      measure_last = cycle;
    end
    done[tag] = 1'b1;
    done_status[tag] = status;
    done_data[tag] = data;
    expected.delete(tag);
    tag_busy.delete(tag);
    completions_done++;
    completions_total++;
    last_progress = cycle;
  endfunction

  always @(posedge core_clk) begin : completion_monitor
    if (!core_rst_n) begin
      reset_low_edges <= reset_low_edges + 1;
      // the first edge of a reset may still see the old outputs
      if (reset_low_edges >= 1 && host_req_ready !== 1'b0) fail("host_req_ready is not low during the core reset");
      if (reset_low_edges >= 1 && host_cpl_valid !== 1'b0) fail("host_cpl_valid is not low during the core reset");
    end else begin
      reset_low_edges <= 0;
      if (cycle > 40) begin
        if ($isunknown(host_req_ready)) fail("host_req_ready is unknown");
        if ($isunknown(host_cpl_valid)) fail("host_cpl_valid is unknown");
      end
      if (host_req_ready === 1'b1) credit_open = 1'b1;
      if (host_cpl_credit) credits_seen++;
      if (host_cpl_valid === 1'b1 && host_cpl_ready) begin
        if ($isunknown({host_cpl_tag, host_cpl_status, host_cpl_last}))
          fail("completion beat with unknown tag, status or last");
        if (!cpl_in_progress) begin
          completions_started++;
          if (completions_started > credits_seen)
            fail($sformatf("completion %0d started with %0d credits given", completions_started, credits_seen));
          if (host_cpl_last) begin
            finish_completion(int'(host_cpl_tag), host_cpl_status, {256'd0, host_cpl_data}, 1);
          end else begin
            cpl_in_progress = 1'b1;
            cpl_first_tag = host_cpl_tag;
            cpl_first_status = host_cpl_status;
            cpl_first_data = host_cpl_data;
          end
        end else begin
          if (host_cpl_tag !== cpl_first_tag || host_cpl_status !== cpl_first_status)
            fail($sformatf("second completion beat has tag %h status %0d after tag %h status %0d",
                           host_cpl_tag, host_cpl_status, cpl_first_tag, cpl_first_status));
          if (!host_cpl_last) fail($sformatf("tag %h: completion longer than two beats", host_cpl_tag));
          cpl_in_progress = 1'b0;
          finish_completion(int'(cpl_first_tag), cpl_first_status, {host_cpl_data, cpl_first_data}, 2);
        end
      end
    end
  end

  // a beat offered and not taken stays as it is
  logic         cpl_held = 1'b0;
  logic [274:0] cpl_held_beat;

  always @(posedge core_clk) begin : completion_hold
    if (core_rst_n && cpl_held && reset_low_edges == 0 &&
        (host_cpl_valid !== 1'b1 || {host_cpl_tag, host_cpl_status, host_cpl_last, host_cpl_data} !== cpl_held_beat))
      fail("completion beat changed or withdrawn before it was taken");
    cpl_held <= core_rst_n && host_cpl_valid === 1'b1 && !host_cpl_ready;
    cpl_held_beat <= {host_cpl_tag, host_cpl_status, host_cpl_last, host_cpl_data};
  end

  // watchdogs

  always @(posedge core_clk) begin : watchdog
    if (cycle > watchdog_cycles) fail($sformatf("watchdog: run longer than %0d cycles", watchdog_cycles));
    if (expected.size() == 0 && send_queue.size() == 0) last_progress <= cycle;
    else if (stall_watch && cycle - last_progress > stall_limit) begin
      foreach (expected[tag]) begin
        $display("outstanding tag %h opcode %0d addr %h slice %0d accepted at cycle %0d",
                 tag, expected[tag].opcode, expected[tag].addr, slice_of(expected[tag].addr), expected[tag].accept_cycle);
      end
      fail($sformatf("no completion for %0d cycles with %0d requests outstanding and %0d queued",
                     stall_limit, expected.size(), send_queue.size()));
    end
  end

  // media devices and channel monitors

  typedef struct {
    logic [3:0]  command;
    logic [3:0]  field;
    logic [31:0] block;
    realtime     capture_time;
  } header_t;

  header_t header_log [SLICES][$];
  bit      header_logging [SLICES];
  int      frames_seen [SLICES];
  int      media_data_left [SLICES];
  realtime media_edge_time [SLICES];
  int      aborts_seen [SLICES];
  bit      core_reset_since_header [SLICES];
  bit      abort_allowed [SLICES];

  for (genvar n = 0; n < SLICES; n++) begin : g_media
    media_device u_device (
      .clk       (media_clk[n]),
      .rst_n     (media_rst_n[n]),
      .out_valid (media_out_valid[n]),
      .out_ready (media_out_ready[n]),
      .out_data  (media_out_data[n]),
      .in_valid  (media_in_valid[n]),
      .in_data   (media_in_data[n])
    );

    int           edge_count = 0;
    realtime      edge_time [4];
    realtime      first_seen;
    bit           stalled = 1'b0;
    logic [143:0] stalled_beat;
    int           low_edges = 0;

    initial begin
      frames_seen[n] = 0;
      header_logging[n] = 1'b0;
      media_data_left[n] = 0;
      aborts_seen[n] = 0;
      core_reset_since_header[n] = 1'b0;
      abort_allowed[n] = 1'b0;
    end

    always @(posedge media_clk[n]) begin : channel_monitor
      logic [143:0] beat;
      edge_time[edge_count % 4] = $realtime;
      media_edge_time[n] = $realtime;
      edge_count++;
      if (!media_rst_n[n]) begin
        low_edges++;
        if (low_edges >= 2 && media_out_valid[n] !== 1'b0) fail($sformatf("media%0d_out_valid is not low during its media reset", n));
        media_data_left[n] = 0;
        stalled = 1'b0;
      end else if (cycle > 40) begin
        low_edges = 0;
        if ($isunknown(media_out_valid[n])) fail($sformatf("media%0d_out_valid is unknown", n));
        beat = media_out_data[n];
        if (stalled && !core_reset_since_header[n] && (media_out_valid[n] !== 1'b1 || beat !== stalled_beat))
          fail($sformatf("media%0d outbound beat changed or withdrawn before it was taken", n));
        // The header is launched one edge before this one. The FIFO write
        // must come before the first synchronizer stage, two edges earlier.
        if (media_out_valid[n] === 1'b1 && !stalled && edge_count >= 4)
          first_seen = edge_time[(edge_count - 4) % 4];
        stalled = media_out_valid[n] === 1'b1 && media_out_ready[n] !== 1'b1;
        stalled_beat = beat;
        if (media_out_valid[n] === 1'b1 && media_out_ready[n] === 1'b1) begin
          if (media_data_left[n] > 0) begin
            // the header of a cut frame may leave the port after the reset
            if (beat == ABORT_BEAT) begin
              if (!abort_allowed[n]) fail($sformatf("media%0d abort beat with no core reset since the last one", n));
              abort_allowed[n] = 1'b0;
              aborts_seen[n]++;
              media_data_left[n] = 0;
            end else begin
              if (beat !== encode(beat[127:0]) && beat !== (encode(beat[127:0]) ^ {POISON_FLIP, 128'd0}))
                fail($sformatf("media%0d write data beat %h is neither a codeword nor poisoned", n, beat));
              media_data_left[n]--;
            end
          end else begin
            if (beat == ABORT_BEAT) fail($sformatf("media%0d abort beat outside a block write frame", n));
            if (beat[143:40] !== '0) fail($sformatf("media%0d header %h has nonzero bits above 39", n, beat));
            case (beat[3:0])
              4'd1, 4'd3: if (beat[7:4] !== '0) fail($sformatf("media%0d block header %h has a nonzero line field", n, beat));
              4'd2: if (beat[7:6] !== '0) fail($sformatf("media%0d line read header %h has a line above 3", n, beat));
              4'd4: ;
              default: fail($sformatf("media%0d header %h has command %0d", n, beat, beat[3:0]));
            endcase
            frames_seen[n]++;
            core_reset_since_header[n] = 1'b0;
            if (beat[3:0] == 4'd3) media_data_left[n] = 16;
            if (header_logging[n]) header_log[n].push_back('{beat[3:0], beat[7:4], beat[39:8], first_seen});
          end
        end
      end
    end
  end

  // media device access

  task automatic device_latency(int n, int cycles);
    case (n)
      0: g_media[0].u_device.set_latency(cycles);
      1: g_media[1].u_device.set_latency(cycles);
      2: g_media[2].u_device.set_latency(cycles);
      3: g_media[3].u_device.set_latency(cycles);
      4: g_media[4].u_device.set_latency(cycles);
      5: g_media[5].u_device.set_latency(cycles);
      6: g_media[6].u_device.set_latency(cycles);
      default: g_media[7].u_device.set_latency(cycles);
    endcase
  endtask

  // media out_ready high in this share of cycles
  task automatic device_ready(int n, int percent);
    case (n)
      0: g_media[0].u_device.set_ready_random(percent);
      1: g_media[1].u_device.set_ready_random(percent);
      2: g_media[2].u_device.set_ready_random(percent);
      3: g_media[3].u_device.set_ready_random(percent);
      4: g_media[4].u_device.set_ready_random(percent);
      5: g_media[5].u_device.set_ready_random(percent);
      6: g_media[6].u_device.set_ready_random(percent);
      default: g_media[7].u_device.set_ready_random(percent);
    endcase
  endtask

  task automatic device_gaps(int n, int percent);
    case (n)
      0: g_media[0].u_device.set_gap_percent(percent);
      1: g_media[1].u_device.set_gap_percent(percent);
      2: g_media[2].u_device.set_gap_percent(percent);
      3: g_media[3].u_device.set_gap_percent(percent);
      4: g_media[4].u_device.set_gap_percent(percent);
      5: g_media[5].u_device.set_gap_percent(percent);
      6: g_media[6].u_device.set_gap_percent(percent);
      default: g_media[7].u_device.set_gap_percent(percent);
    endcase
  endtask

  // the next data beats that the device returns carry an error
  task automatic device_inject(int n, int kind, int count);
    case (n)
      0: g_media[0].u_device.inject_errors(kind, count);
      1: g_media[1].u_device.inject_errors(kind, count);
      2: g_media[2].u_device.inject_errors(kind, count);
      3: g_media[3].u_device.inject_errors(kind, count);
      4: g_media[4].u_device.inject_errors(kind, count);
      5: g_media[5].u_device.inject_errors(kind, count);
      6: g_media[6].u_device.inject_errors(kind, count);
      default: g_media[7].u_device.inject_errors(kind, count);
    endcase
  endtask

  task automatic device_entry(int n, logic [28:0] b);
    case (n)
      0: g_media[0].u_device.preload_entry(table_base_value(0), b, table_entry(b));
      1: g_media[1].u_device.preload_entry(table_base_value(1), b, table_entry(b));
      2: g_media[2].u_device.preload_entry(table_base_value(2), b, table_entry(b));
      3: g_media[3].u_device.preload_entry(table_base_value(3), b, table_entry(b));
      4: g_media[4].u_device.preload_entry(table_base_value(4), b, table_entry(b));
      5: g_media[5].u_device.preload_entry(table_base_value(5), b, table_entry(b));
      6: g_media[6].u_device.preload_entry(table_base_value(6), b, table_entry(b));
      default: g_media[7].u_device.preload_entry(table_base_value(7), b, table_entry(b));
    endcase
  endtask

  // table entries of every main and special block, in every slice
  task automatic preload_media();
    for (int n = 0; n < slice_count; n++) begin
      for (int high = 0; high < high_count; high++)
        for (int low = 0; low < MAIN_LOW_BLOCKS; low++) device_entry(n, main_block(high, low));
      for (int k = 0; k < 8; k++) device_entry(n, SMALL_REGION_BLOCK + 29'(k));
    end
  endtask

  // request tasks

  function automatic int issue_read(int s, logic [28:0] b, int line, int delay = 0, bit first = 1'b0);
    return push_order(OP_READ, line_address(s, b, line), 1'b1, delay, 0, first);
  endfunction

  function automatic int issue_write(int s, logic [28:0] b, int line, int delay = 0, int gap = 0, bit first = 1'b0);
    return push_order(OP_WRITE, line_address(s, b, line), 1'b1, delay, gap, first);
  endfunction

  // bits [33:16] of a configuration address are ignored, so fill them
  function automatic logic [33:0] config_address(int target, int index);
    return {18'(random32()), 4'(target), 12'(index)};
  endfunction

  function automatic int issue_config_write(int target, int index, logic [63:0] value, logic [1:0] status = 2'd0);
    return push_order(OP_CFG_WRITE, config_address(target, index), 1'b0, 0, 0, 1'b0, status, value);
  endfunction

  function automatic int issue_config_read(int target, int index, logic [63:0] value, logic [63:0] mask,
                                           logic [1:0] status = 2'd0, int delay = 0);
    return push_order(OP_CFG_READ, config_address(target, index), 1'b0, delay, 0, 1'b0, status, value, mask);
  endfunction

  task automatic wait_done(int tag);
    while (!done.exists(tag)) @(posedge core_clk);
  endtask

  task automatic config_write(int target, int index, logic [63:0] value, logic [1:0] status = 2'd0);
    int tag;
    tag = issue_config_write(target, index, value, status);
    wait_done(tag);
    done.delete(tag);
  endtask

  task automatic config_check(int target, int index, logic [63:0] value, logic [63:0] mask = '1,
                              logic [1:0] status = 2'd0);
    int tag;
    tag = issue_config_read(target, index, value, mask, status);
    wait_done(tag);
    done.delete(tag);
  endtask

  task automatic config_read(int target, int index, output logic [63:0] value);
    int tag;
    tag = issue_config_read(target, index, '0, '0);
    wait_done(tag);
    value = done_data[tag][63:0];
    done.delete(tag);
  endtask

  task automatic wait_queue_below(int limit);
    while (send_queue.size() >= limit) @(posedge core_clk);
  endtask

  task automatic quiesce(int limit = 20000);
    longint start;
    start = cycle;
    while (send_queue.size() > 0 || current_loaded || expected.size() > 0) begin
      @(posedge core_clk);
      if (cycle - start > limit) fail($sformatf("%0d requests still outstanding after %0d cycles", expected.size(), limit));
    end
    done.delete();
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // resets

  int epoch = 0;

  function automatic void drop_outstanding();
    expected.delete();
    expected_values.delete();
    tag_busy.delete();
    accept_cycle_of.delete();
    done.delete();
    cpl_in_progress = 1'b0;
    credit_open = 1'b0;
    credit_extra = 0;
    credits_sent = 0;
    credits_seen = 0;
    completions_started = 0;
    completions_done = 0;
    for (int n = 0; n < slice_count; n++) begin
      core_reset_since_header[n] = 1'b1;
      abort_allowed[n] = 1'b1;
    end
  endfunction

  // requests not taken whole by then are lost
  task automatic assert_core_reset();
    @(posedge core_clk);
    #(RESET_SKEW_NS);
    core_rst_n = 1'b0;
    epoch++;
    send_queue.delete();
    current_loaded = 1'b0;
    host_req_valid = 1'b0;
    drop_outstanding();
    for (int s = 0; s < slice_count; s++) begin
      configured[s] = 1'b0;
      model_gap_moves[s] = 0;
    end
  endtask

  // held for at least four cycles of the slowest clock
  task automatic release_core_reset();
    repeat (8) @(posedge core_clk);
    #(RESET_SKEW_NS);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_media_reset(int n, int media_cycles);
    @(posedge media_clk[n]);
    #(RESET_SKEW_NS);
    media_rst_n[n] = 1'b0;
    repeat (media_cycles) @(posedge media_clk[n]);
    #(RESET_SKEW_NS);
    media_rst_n[n] = 1'b1;
  endtask

  // configuration by the host

  // The first request after the reset reads the request credits, which the
  // slices return only after their table sweeps.
  task automatic first_access_after_core_reset();
    int tag;
    tag = issue_config_read(TOP_TARGET, REQ_CREDITS, 64'd0, '1);
    wait_done(tag);
    done.delete(tag);
    credits_return_together();
  endtask

  function automatic int poll_phase();
    int sum;
    sum = seed;
    for (int i = 0; i < test_name.len(); i++) sum += int'(test_name[i]);
    return sum % 4;
  endfunction

  // Every slice leaves the core reset through the same two stages and sweeps
  // for the same 256 cycles, so all eight return their credits in the same
  // cycles. The reads are paced by the host, at a phase that differs by
  // run, so that the runs together sample every cycle of the return.
  task automatic credits_return_together();
    int tags [$];
    int spacing;
    logic [63:0] value;
    spacing = 4 + poll_phase() % 2;
    idle(poll_phase());
    for (int poll = 0; poll < 90; poll++) tags.push_back(issue_config_read(TOP_TARGET, REQ_CREDITS, '0, '0, 2'd0, spacing - 1));
    foreach (tags[i]) begin
      wait_done(tags[i]);
      value = done_data[tags[i]][63:0];
      done.delete(tags[i]);
      for (int s = 1; s < slice_count; s++)
        if (value[2*s +: 2] != value[1:0])
          fail($sformatf("REQ_CREDITS %h after the core reset: slice %0d holds %0d credits and slice 0 holds %0d",
                         value[15:0], s, value[2*s +: 2], value[1:0]));
    end
    if (value[15:0] != 16'hFFFF) fail($sformatf("REQ_CREDITS %h, not every credit returned after the core reset", value[15:0]));
  endtask

  task automatic configure_slices(bit restore_pointers = 1'b0);
    int tags [$];
    int saved_start [SLICES][REGIONS];
    int saved_gap [SLICES][REGIONS];
    for (int s = 0; s < slice_count; s++) begin
      for (int r = 0; r < region_count; r++) begin
        saved_start[s][r] = model_region_start[s][r];
        saved_gap[s][r] = model_region_gap[s][r];
      end
    end
    // Slices take turns, so that no slice runs out of request credits and
    // stalls the spine for the others.
    for (int s = 0; s < slice_count; s++) begin
      model_table_base[s] = table_base_value(s);
      tags.push_back(issue_config_write(s, TABLE_BASE, 64'(table_base_value(s))));
    end
    for (int r = 0; r < region_count; r++) begin
      for (int s = 0; s < slice_count; s++) begin
        model_region_base[s][r] = region_base_value(s, r);
        model_region_size[s][r] = region_size_value(r);
        model_region_start[s][r] = 0;
        model_region_gap[s][r] = first_gap_value(r);
        model_region_writes[s][r] = 0;
        tags.push_back(issue_config_write(s, REGION_BASE + r, 64'(region_base_value(s, r))));
        if (r < 7) tags.push_back(issue_config_write(s, REGION_SIZE + r, 64'(region_size_value(r))));
        if (!restore_pointers && first_gap_value(r) != region_size_value(r))
          tags.push_back(issue_config_write(s, REGION_GAP + r, 64'(first_gap_value(r))));
        if (restore_pointers && r < 7) begin
          model_region_start[s][r] = saved_start[s][r];
          model_region_gap[s][r] = saved_gap[s][r];
          tags.push_back(issue_config_write(s, REGION_START + r, 64'(saved_start[s][r])));
          tags.push_back(issue_config_write(s, REGION_GAP + r, 64'(saved_gap[s][r])));
        end
      end
    end
    foreach (tags[i]) wait_done(tags[i]);
    done.delete();
    for (int s = 0; s < slice_count; s++) configured[s] = 1'b1;
  endtask

  task automatic start_up();
    preload_media();
    #0.2;
    core_rst_n = 1'b0;
    media_rst_n = '0;
    repeat (20) @(posedge core_clk);
    for (int n = 0; n < slice_count; n++) begin
      @(posedge media_clk[n]);
      #(RESET_SKEW_NS);
      media_rst_n[n] = 1'b1;
    end
    fork
      release_core_reset();
      first_access_after_core_reset();
    join
    configure_slices();
  endtask

  task automatic flush_all();
    int tags [SLICES];
    for (int s = 0; s < slice_count; s++) tags[s] = issue_config_write(s, FLUSH, 64'd0);
    for (int s = 0; s < slice_count; s++) wait_done(tags[s]);
  endtask

  task automatic wait_moves_done();
    int tags [SLICES];
    bit active;
    for (int poll = 0; ; poll++) begin
      for (int s = 0; s < slice_count; s++) tags[s] = issue_config_read(s, STATUS, '0, '0);
      quiesce();
      active = 1'b0;
      for (int s = 0; s < slice_count; s++) active |= done_data[tags[s]][8];
      if (!active) break;
      if (poll > 100) fail("a gap move is still active");
      idle(20);
    end
  endtask

  // start, gap and move count of every region against the model
  task automatic check_pointers();
    int start_tag [SLICES][REGIONS];
    int gap_tag [SLICES][REGIONS];
    int moves_tag [SLICES];
    wait_moves_done();
    for (int r = 0; r < 7; r++) begin
      for (int s = 0; s < slice_count; s++) begin
        start_tag[s][r] = issue_config_read(s, REGION_START + r, '0, '0);
        gap_tag[s][r] = issue_config_read(s, REGION_GAP + r, '0, '0);
      end
    end
    for (int s = 0; s < slice_count; s++) moves_tag[s] = issue_config_read(s, GAP_MOVES, '0, '0);
    quiesce();
    for (int s = 0; s < slice_count; s++) begin
      for (int r = 0; r < 7; r++) begin
        if (done_data[start_tag[s][r]][63:0] != 64'(model_region_start[s][r]) ||
            done_data[gap_tag[s][r]][63:0] != 64'(model_region_gap[s][r]))
          fail($sformatf("slice %0d region %0d after %0d writes: start %0d gap %0d, expected start %0d gap %0d (size %0d)",
                         s, r, model_region_writes[s][r], done_data[start_tag[s][r]][63:0], done_data[gap_tag[s][r]][63:0],
                         model_region_start[s][r], model_region_gap[s][r], model_region_size[s][r]));
      end
      if (done_data[moves_tag[s]][63:0] != 64'(model_gap_moves[s]))
        fail($sformatf("slice %0d: GAP_MOVES %0d, expected %0d", s, done_data[moves_tag[s]][63:0], model_gap_moves[s]));
    end
  endtask

  // traffic

  logic [28:0] working_set [SLICES][$];

  function automatic logic [28:0] random_main_block();
    return main_block(random_below(MAIN_HIGH_BLOCKS), random_below(MAIN_LOW_BLOCKS));
  endfunction

  function automatic void choose_working_set(int blocks_per_slice);
    bit taken [logic [28:0]];
    logic [28:0] b;
    for (int s = 0; s < slice_count; s++) begin
      working_set[s].delete();
      taken.delete();
      while (working_set[s].size() < blocks_per_slice) begin
        b = random_main_block();
        if (!taken.exists(b)) begin
          taken[b] = 1'b1;
          working_set[s].push_back(b);
        end
      end
    end
  endfunction

  // read one line of every working block, so that the table cache holds them
  task automatic warm_working_set();
    for (int s = 0; s < slice_count; s++) begin
      for (int i = 0; i < working_set[s].size(); i++) begin
        wait_queue_below(4);
        void'(issue_read(s, working_set[s][i], random_below(4)));
      end
    end
    quiesce();
  endtask

  typedef struct {
    int read_percent;
    int block_write_percent;
    int delay_percent;
    int gap_percent;
    int slice_mask;
    int write_limit;
  } traffic_t;

  function automatic traffic_t default_traffic();
    traffic_t mix;
    mix.read_percent = 60;
    mix.block_write_percent = 30;
    mix.delay_percent = 10;
    mix.gap_percent = 20;
    mix.slice_mask = 8'hFF;
    mix.write_limit = 0;
    return mix;
  endfunction

  function automatic int region_of(logic [28:0] b);
    logic [31:0] entry;
    entry = table_entry(b);
    return int'(entry[30:28]);
  endfunction

  // Lines spread over the working sets: reads, single-line writes and runs
  // of four writes that fill a whole block. A write limit keeps every region
  // below that many writes, so that no gap move starts.
  task automatic run_traffic(int lines, traffic_t mix, int start_epoch);
    int s;
    int count;
    int delay;
    logic [28:0] b;
    count = 0;
    while (count < lines && epoch == start_epoch) begin
      wait_queue_below(4);
      if (epoch != start_epoch) break;
      do s = random_below(SLICES); while (!mix.slice_mask[s]);
      b = working_set[s][random_below(working_set[s].size())];
      delay = chance(mix.delay_percent) ? random_below(6) : 0;
      if (chance(mix.read_percent)) begin
        void'(issue_read(s, b, random_below(4), delay));
        count++;
      end else if (mix.write_limit > 0 && model_region_writes[s][region_of(b)] + 4 >= mix.write_limit) begin
        void'(issue_read(s, b, random_below(4), delay));
        count++;
      end else if (chance(mix.block_write_percent)) begin
        for (int l = 0; l < 4; l++) begin
          void'(issue_write(s, b, l, l == 0 ? delay : 0, chance(mix.gap_percent) ? random_below(3) : 0));
        end
        count += 4;
      end else begin
        void'(issue_write(s, b, random_below(4), delay, chance(mix.gap_percent) ? 1 + random_below(3) : 0));
        count++;
      end
    end
  endtask

  // Slices take turns, one line each, and each slice takes its blocks in
  // turn, so that a block comes back only after the rest of its slice's
  // working set. The four lines of a block write go out on four turns of
  // its slice, because four lines sent to one slice back to back outrun its
  // three request credits and stall the spine for every slice.
  localparam int SUSTAINED_BLOCKS = 24;
  localparam int SUSTAINED_LINES = 1024;
  localparam int SUSTAINED_SETTLE = 64;

  // two thirds of the host port bound of 2/3 lines per cycle
  localparam real SUSTAINED_FLOOR = 0.444;

  int lines_taken = 0;

  // slices take turns, so that their table misses overlap
  task automatic warm_side_by_side();
    for (int i = 0; i < SUSTAINED_BLOCKS; i++) begin
      for (int s = 0; s < slice_count; s++) begin
        wait_queue_below(4);
        void'(issue_read(s, working_set[s][i], random_below(4)));
      end
    end
    quiesce();
  endtask

  task automatic sustained_traffic();
    int s;
    int first_lines;
    longint first_cycle;
    real rate;
    logic [28:0] block [SLICES];
    int block_count [SLICES];
    int lines_left [SLICES];
    logic [63:0] misses_before [SLICES];
    logic [63:0] misses_after [SLICES];
    for (int n = 0; n < slice_count; n++) begin
      config_read(n, TABLE_MISSES, misses_before[n]);
      block_count[n] = 0;
      lines_left[n] = 0;
      device_latency(n, 40);
    end
    first_lines = lines_taken;

    // equal numbers of lines read and written
    for (int turn = 0; turn < SUSTAINED_LINES; turn++) begin
      s = turn % SLICES;
      if (lines_left[s] == 0) begin
        block[s] = working_set[s][block_count[s] % SUSTAINED_BLOCKS];
        block_count[s]++;
        if (random_below(5) == 0) lines_left[s] = 4;
      end
      if (lines_left[s] > 0) begin
        void'(issue_write(s, block[s], 4 - lines_left[s]));
        lines_left[s]--;
      end else begin
        void'(issue_read(s, block[s], random_below(4)));
      end
    end

    while (lines_taken < first_lines + SUSTAINED_SETTLE) @(posedge core_clk);
    first_cycle = cycle;
    first_lines = lines_taken;
    $display("FIGURE sustained_start_ns %0.1f", $realtime);
    while (send_queue.size() > 0 || current_loaded) @(posedge core_clk);
    rate = real'(lines_taken - first_lines) / real'(cycle - first_cycle);
    $display("FIGURE sustained_end_ns %0.1f", $realtime);
    $display("FIGURE sustained_lines_per_cycle %0.3f", rate);
    if (rate < SUSTAINED_FLOOR)
      fail($sformatf("sustained rate %0.3f host lines per cycle, below the floor of %0.3f", rate, SUSTAINED_FLOOR));
    quiesce();
    for (int n = 0; n < slice_count; n++) begin
      config_read(n, TABLE_MISSES, misses_after[n]);
      if (misses_after[n] != misses_before[n])
        fail($sformatf("slice %0d: %0d table misses in the sustained workload", n, misses_after[n] - misses_before[n]));
    end
  endtask

  // host lines per core cycle over the measured requests
  task automatic start_measure();
    measuring = 1'b1;
    measured_lines = 0;
    measure_first = 0;
    measure_last = 0;
  endtask

  function automatic real stop_measure();
    measuring = 1'b0;
    if (measure_last <= measure_first) return 0.0;
    return real'(measured_lines) / real'(measure_last - measure_first);
  endfunction

  // table-hit read latency

  // Edge 0 is the core edge that takes the read. The bench sees the header
  // only at the media port, after the crossing (two synchronizer stages) and
  // the output register on the media clock. The FIFO write must therefore
  // come before the media edge two cycles ahead of the header's launch edge,
  // and the figure counts the core edges from edge 0 to the last one before
  // that media edge. The count can only overstate the latency, by the part
  // of a media cycle that the phase adds, so the smallest count over reads
  // at four phases is kept.
  int     latency_best [SLICES];
  longint latency_issue_cycle = -1;

  task automatic measure_read_latency(int s, logic [28:0] b, int line);
    int tag;
    header_t header;
    int edges;
    realtime start;
    header_log[s].delete();
    header_logging[s] = 1'b1;
    tag = issue_read(s, b, line, 0, 1'b1);
    while (!accept_time_of.exists(tag)) @(posedge core_clk);
    start = accept_time_of[tag];
    while (header_log[s].size() == 0) @(posedge core_clk);
    header = header_log[s].pop_front();
    header_logging[s] = 1'b0;
    if (header.command != 4'd1 && header.command != 4'd2)
      fail($sformatf("slice %0d: table-hit read of block %h sent command %0d first", s, b, header.command));
    if (header.block !== physical_block(s, b))
      fail($sformatf("slice %0d: read of block %h went to media block %h, expected %h", s, b, header.block, physical_block(s, b)));
    edges = int'($floor((header.capture_time - start) / core_period_ns - 1.0e-6));
    if (edges < latency_best[s]) latency_best[s] = edges;
    wait_done(tag);
    done.delete(tag);
  endtask

  // A first read fills the table cache, and the next read of the block is a
  // hit. The hit is sent when the core edge falls in the given quarter of
  // the media clock period, and alone in its cycle, so that the four reads
  // of a slice cover every phase.
  task automatic latency_sample(int s, int quarter);
    logic [28:0] b;
    int tag;
    real phase;
    b = random_main_block();
    tag = issue_read(s, b, 0);
    wait_done(tag);
    done.delete(tag);
    idle(30);
    do begin
      @(posedge core_clk);
      phase = ($realtime - media_edge_time[s]) / media_period_ns[s];
    end while (phase < 0.25 * quarter || phase >= 0.25 * (quarter + 1) || latency_issue_cycle == cycle);
    latency_issue_cycle = cycle;
    measure_read_latency(s, b, 1 + random_below(3));
  endtask

  // the slices are measured side by side
  task automatic table_hit_latency();
    for (int s = 0; s < slice_count; s++) latency_best[s] = 1000;
    for (int quarter = 0; quarter < 4; quarter++) begin
      fork
        latency_sample(0, quarter);
        latency_sample(1, quarter);
        latency_sample(2, quarter);
        latency_sample(3, quarter);
        latency_sample(4, quarter);
        latency_sample(5, quarter);
        latency_sample(6, quarter);
        latency_sample(7, quarter);
      join
    end
    $display("FIGURE table_hit_read_latency_cycles %0d", worst_latency());
    if (worst_latency() > 9) fail($sformatf("table-hit read latency %0d cycles, more than 9", worst_latency()));
  endtask

  function automatic int worst_latency();
    int worst;
    worst = 0;
    for (int s = 0; s < slice_count; s++) if (latency_best[s] > worst) worst = latency_best[s];
    return worst;
  endfunction

  // a sample of the lines written so far, read back
  task automatic read_back(int limit);
    logic [33:0] lines [$];
    int pick;
    foreach (memory[addr]) lines.push_back(addr);
    foreach (possible[addr]) lines.push_back(addr);
    for (int i = 0; i < limit && lines.size() > 0; i++) begin
      pick = random_below(lines.size());
      void'(issue_read(slice_of(lines[pick]), local_of(lines[pick]), int'(lines[pick][1:0])));
      lines.delete(pick);
      wait_queue_below(4);
    end
    quiesce();
  endtask

  // tests

  task automatic test_workload();
    real rate;
    table_hit_latency();
    choose_working_set(SUSTAINED_BLOCKS);
    warm_side_by_side();
    start_measure();
    run_traffic(400, default_traffic(), epoch);
    quiesce();
    rate = stop_measure();
    $display("FIGURE host_lines_per_cycle %0.3f", rate);
    flush_all();
    quiesce();
    sustained_traffic();
    flush_all();
    quiesce();
  endtask

  // Burst of writes to distinct blocks of one slice, all table hits, with
  // no media traffic: once the first requests have used the slice's three
  // credits, each later one waits for a credit to come back.
  task automatic credit_loop(int s, output real interval);
    logic [28:0] blocks [$];
    int tags [$];
    logic [28:0] b;
    bit taken [logic [28:0]];
    config_write(s, IDLE_LIMIT, 64'hFFFF);
    while (blocks.size() < 10) begin
      b = random_main_block();
      if (!taken.exists(b)) begin
        taken[b] = 1'b1;
        blocks.push_back(b);
        void'(issue_read(s, b, 0));
      end
    end
    quiesce();
    idle(40);
    foreach (blocks[i]) tags.push_back(issue_write(s, blocks[i], 1));
    quiesce();
    interval = real'(accept_cycle_of[tags[9]] - accept_cycle_of[tags[5]]) / 4.0;
    config_write(s, IDLE_LIMIT, 64'd256);
    config_write(s, FLUSH, 64'd0);
  endtask

  task automatic test_latency();
    real interval;
    real worst;
    table_hit_latency();
    worst = 0.0;
    for (int s = 0; s < slice_count; s += 7) begin
      credit_loop(s, interval);
      if (interval > worst) worst = interval;
    end
    $display("FIGURE write_burst_interval_cycles %0.2f", worst);
    if (worst > 4.0) fail($sformatf("writes to one slice accepted every %0.2f cycles, slower than one per 4", worst));
  endtask

  // slice 0 sees only blocks it has not looked up since the reset, while the others hit
  task automatic test_misses();
    traffic_t mix;
    real rate;
    int fresh;
    logic [28:0] b;
    logic [63:0] misses;
    bit looked_up [logic [28:0]];
    choose_working_set(12);
    warm_working_set();
    mix = default_traffic();
    mix.slice_mask = 8'hFE;
    for (int i = 0; i < working_set[0].size(); i++) looked_up[working_set[0][i]] = 1'b1;
    start_measure();
    fork
      run_traffic(300, mix, epoch);
      begin
        fresh = 0;
        while (fresh < 24) begin
          b = random_main_block();
          if (looked_up.exists(b)) continue;
          looked_up[b] = 1'b1;
          wait_queue_below(4);
          void'(issue_read(0, b, random_below(4)));
          fresh++;
          idle(20);
        end
      end
    join
    quiesce();
    rate = stop_measure();
    $display("FIGURE host_lines_per_cycle_with_misses %0.3f", rate);
    config_read(0, TABLE_MISSES, misses);
    if (misses < 24) fail($sformatf("slice 0 counted %0d table misses for 24 new blocks", misses));
  endtask

  // A read right behind a TABLE_BASE write, sent 0, 1 and 2 cycles after it
  // on the host port, is looked up after the sweep, so that a later read of
  // the block hits and the slice counts one miss.
  task automatic test_table_base_sweep();
    logic [28:0] b;
    int s;
    s = 2;
    for (int spacing = 0; spacing < 3; spacing++) begin
      b = random_main_block();
      wait_done(issue_read(s, b, 0));
      config_write(s, TABLE_MISSES, 64'd0);
      void'(issue_config_write(s, TABLE_BASE, 64'(table_base_value(s))));
      void'(issue_read(s, b, 1, spacing));
      quiesce();
      idle(300);
      wait_done(issue_read(s, b, 2));
      config_check(s, TABLE_MISSES, 64'd1);
    end
    quiesce();
  endtask

  // One request to each slice at a time, so that every frame on a channel
  // belongs to the block that was sent to that slice.
  task automatic check_frames(logic [28:0] blocks [SLICES], int lines [SLICES], bit write);
    header_t header;
    int writes;
    logic [31:0] table_block;
    for (int s = 0; s < slice_count; s++) begin
      table_block = table_base_value(s) + 32'(blocks[s][28:6]);
      writes = 0;
      while (header_log[s].size() > 0) begin
        header = header_log[s].pop_front();
        case (header.command)
          4'd4: begin
            if (header.block !== table_block || header.field !== blocks[s][5:2])
              fail($sformatf("slice %0d block %h: table read of block %h word %0d, expected block %h word %0d",
                             s, blocks[s], header.block, header.field, table_block, blocks[s][5:2]));
          end
          4'd1, 4'd2: begin
            if (header.block !== physical_block(s, blocks[s]))
              fail($sformatf("slice %0d block %h: read of media block %h, expected %h", s, blocks[s], header.block,
                             physical_block(s, blocks[s])));
            if (header.command == 4'd2 && header.field[1:0] != 2'(lines[s]))
              fail($sformatf("slice %0d block %h: line read of line %0d, expected %0d", s, blocks[s], header.field[1:0], lines[s]));
          end
          default: begin
            if (!write) fail($sformatf("slice %0d: a read sent command %0d", s, header.command));
            writes++;
            if (header.block !== physical_block(s, blocks[s]))
              fail($sformatf("slice %0d block %h: block write to %h, expected %h", s, blocks[s], header.block,
                             physical_block(s, blocks[s])));
          end
        endcase
      end
      if (write && writes != 1) fail($sformatf("slice %0d block %h: %0d block writes after the flush, expected 1", s, blocks[s], writes));
    end
  endtask

  task automatic test_interleave();
    logic [28:0] blocks [SLICES];
    int lines [SLICES];
    for (int round = 0; round < 3; round++) begin
      for (int s = 0; s < slice_count; s++) begin
        blocks[s] = random_main_block();
        lines[s] = random_below(4);
        header_log[s].delete();
        header_logging[s] = 1'b1;
      end
      for (int s = 0; s < slice_count; s++) begin
        if (round < 2) void'(issue_read(s, blocks[s], lines[s]));
        else void'(issue_write(s, blocks[s], lines[s]));
      end
      quiesce();
      if (round == 2) flush_all();
      idle(10);
      for (int s = 0; s < slice_count; s++) header_logging[s] = 1'b0;
      check_frames(blocks, lines, round == 2);
    end
    // then all slices at once, checked by data
    choose_working_set(8);
    run_traffic(100, default_traffic(), epoch);
    quiesce();
  endtask

  // Requests to one slice take effect in order, so every check is issued
  // behind the writes it depends on without waiting for them.
  task automatic test_config();
    logic [63:0] value;
    int held;
    int misses_tag [SLICES];
    config_check(TOP_TARGET, TOP_ID, 64'h4D45_0008);
    config_check(TOP_TARGET, UR_COUNT, 64'd0);
    config_check(TOP_TARGET, REQ_CREDITS, 64'hFFFF);
    // completion credits: the read reports those held before its own
    credit_enable = 1'b0;
    idle(10);
    held = credits_seen - completions_started;
    config_check(TOP_TARGET, CPL_CREDITS, 64'(held));
    give_credits(7);
    idle(4);
    config_check(TOP_TARGET, CPL_CREDITS, 64'(held + 6));
    credit_enable = 1'b1;
    // reset values and the registers written at start-up
    for (int s = 0; s < slice_count; s++) begin
      void'(issue_config_read(s, SLICE_ID, 64'h4D53_0001, '1));
      void'(issue_config_read(s, TABLE_BASE, 64'(table_base_value(s)), '1));
      void'(issue_config_read(s, IDLE_LIMIT, 64'd256, '1));
      void'(issue_config_read(s, FLUSH, 64'd0, '1));
      void'(issue_config_read(s, STATUS, 64'h200, '1));
      void'(issue_config_read(s, ERR_CORRECTED, 64'd0, '1));
      void'(issue_config_read(s, ERR_UNCORRECTED, 64'd0, '1));
      void'(issue_config_read(s, TABLE_MISSES, 64'd0, '1));
      void'(issue_config_read(s, GAP_MOVES, 64'd0, '1));
      for (int r = 0; r < region_count; r++) begin
        void'(issue_config_read(s, REGION_BASE + r, 64'(model_region_base[s][r]), '1));
        void'(issue_config_read(s, REGION_SIZE + r, 64'(model_region_size[s][r]), '1));
        void'(issue_config_read(s, REGION_START + r, 64'(model_region_start[s][r]), '1));
        void'(issue_config_read(s, REGION_GAP + r, 64'(model_region_gap[s][r]), '1));
      end
      void'(issue_config_read(s, 'h100 + random_below(256), 64'd0, '1));
      wait_queue_below(8);
    end
    // a value per slice, so that a write sent to the wrong slice shows
    for (int s = 0; s < slice_count; s++) begin
      void'(issue_config_write(s, IDLE_LIMIT, {48'hABCD_0000_FFFF, 16'(300 + 17 * s)}));
      void'(issue_config_write(s, 'h100 + random_below(256), '1));
    end
    for (int s = 0; s < slice_count; s++) begin
      void'(issue_config_read(s, IDLE_LIMIT, 64'(300 + 17 * s), '1));
      void'(issue_config_read(s, 'h100 + random_below(256), 64'd0, '1));
    end
    // unlisted bits read as zero, and a size write resets start and gap
    void'(issue_config_write(3, REGION_BASE + 7, '1));
    void'(issue_config_read(3, REGION_BASE + 7, 64'hFFFF_FFFF, '1));
    void'(issue_config_write(3, REGION_SIZE + 7, 64'hFFFF_FFFF_F000_0004));
    void'(issue_config_read(3, REGION_SIZE + 7, 64'h4, '1));
    void'(issue_config_read(3, REGION_GAP + 7, 64'h4, '1));
    void'(issue_config_write(3, REGION_START + 7, 64'h1234_5678_9ABC_DEF3));
    void'(issue_config_read(3, REGION_START + 7, 64'h0ABC_DEF3, '1));
    void'(issue_config_write(3, REGION_SIZE + 7, 64'd0));
    void'(issue_config_read(3, REGION_START + 7, 64'd0, '1));
    void'(issue_config_read(3, REGION_GAP + 7, 64'd0, '1));
    void'(issue_config_write(3, REGION_BASE + 7, 64'(region_base_value(3, 7))));
    void'(issue_config_write(5, TABLE_BASE, '1));
    void'(issue_config_read(5, TABLE_BASE, 64'hFFFF_FFFF, '1));
    void'(issue_config_write(5, TABLE_BASE, 64'(table_base_value(5))));
    quiesce();
    // every bit of every region base, both ways
    for (int r = 0; r < region_count; r++) begin
      for (int s = 0; s < slice_count; s++) begin
        void'(issue_config_write(s, REGION_BASE + r, {32'd0, ~region_base_value(s, r)}));
        void'(issue_config_read(s, REGION_BASE + r, {32'd0, ~region_base_value(s, r)}, '1));
        void'(issue_config_write(s, REGION_BASE + r, 64'(region_base_value(s, r))));
        void'(issue_config_read(s, REGION_BASE + r, 64'(region_base_value(s, r)), '1));
      end
      wait_queue_below(8);
    end
    quiesce();
    // counters move with traffic and clear on any write
    choose_working_set(6);
    warm_working_set();
    for (int s = 0; s < slice_count; s++) misses_tag[s] = issue_config_read(s, TABLE_MISSES, '0, '0);
    quiesce();
    for (int s = 0; s < slice_count; s++) begin
      value = done_data[misses_tag[s]][63:0];
      if (value == 0 || value > 6) fail($sformatf("slice %0d: %0d table misses after 6 new blocks", s, value));
      void'(issue_config_write(s, TABLE_MISSES, 64'h55));
      void'(issue_config_read(s, TABLE_MISSES, 64'd0, '1));
      void'(issue_config_read(s, STATUS, 64'h200, 64'h31F));
    end
    quiesce();
    table_replacement();
    run_traffic(100, default_traffic(), epoch);
    quiesce();
    flush_all();
    quiesce();
    for (int s = 0; s < slice_count; s++) void'(issue_config_read(s, STATUS, 64'h200, 64'h31F));
    quiesce();
    config_check(TOP_TARGET, REQ_CREDITS, 64'hFFFF);
  endtask

  // One set of each slice, untouched since the reset, is looked up with six
  // tags. The four invalid ways fill first. The replacement counter has seen
  // no fill of a valid way yet, so it then names ways 0, 1, 2 and 3 in turn,
  // and the sequence below misses exactly 8 times. The same set is then
  // swept with test_mode high, which holds the SRAM enables low, so the
  // sweep clears nothing and the four tags still hit.
  task automatic table_replacement();
    logic [28:0] tags [SLICES][6];
    bit          used [logic [7:0]];
    int          order [16] = '{0, 1, 2, 3, 4, 5, 2, 3, 4, 5, 0, 1, 4, 5, 0, 1};
    int          low;
    for (int s = 0; s < slice_count; s++) begin
      used.delete();
      foreach (working_set[s][i]) used[working_set[s][i][7:0]] = 1'b1;
      do low = random_below(MAIN_LOW_BLOCKS); while (used.exists(8'(low)));
      for (int k = 0; k < 6; k++) tags[s][k] = main_block(k, low);
    end
    foreach (order[i]) begin
      for (int s = 0; s < slice_count; s++) void'(issue_read(s, tags[s][order[i]], random_below(4)));
      wait_queue_below(8);
    end
    quiesce();
    for (int s = 0; s < slice_count; s++) void'(issue_config_read(s, TABLE_MISSES, 64'd8, '1));
    quiesce();

    // sweep with the SRAMs held idle
    idle(20);
    @(negedge core_clk);
    test_mode = 1'b1;
    for (int s = 0; s < slice_count; s++) void'(issue_config_write(s, TABLE_BASE, 64'(table_base_value(s))));
    quiesce();
    idle(300);
    @(negedge core_clk);
    test_mode = 1'b0;
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < slice_count; s++) void'(issue_read(s, tags[s][order[12 + k]], random_below(4)));
    end
    quiesce();
    for (int s = 0; s < slice_count; s++) begin
      void'(issue_config_read(s, TABLE_MISSES, 64'd8, '1));
      void'(issue_config_write(s, TABLE_MISSES, 64'd0));
    end
    quiesce();
  endtask

  // The device puts an error into the first data beat of the next read,
  // which is word 0 of the block or of the line read, so line 0 is read.
  // One symbol is corrected and counted. The two-symbol pattern gives status
  // 1 and the word as read.
  task automatic error_reads(int s);
    logic [28:0] b;
    request_t request;
    b = random_main_block();
    wait_done(issue_read(s, b, 1));
    idle(20);
    device_inject(s, 1, 1);
    wait_done(issue_read(s, b, 0));
    config_check(s, ERR_CORRECTED, 64'd1);
    config_check(s, ERR_UNCORRECTED, 64'd0);
    b = random_main_block();
    wait_done(issue_read(s, b, 3));
    idle(20);
    device_inject(s, 2, 1);
    request.opcode = OP_READ;
    request.addr = line_address(s, b, 0);
    request.modelled = 1'b1;
    request.uncorrectable = 1'b1;
    request.delay = 0;
    request.gap = 0;
    wait_done(push_request(request));
    config_check(s, ERR_UNCORRECTED, 64'd1);
    config_check(s, ERR_CORRECTED, 64'd1);
    void'(issue_config_write(s, ERR_CORRECTED, 64'd7));
    void'(issue_config_write(s, ERR_UNCORRECTED, 64'd7));
    config_check(s, ERR_CORRECTED, 64'd0);
    config_check(s, ERR_UNCORRECTED, 64'd0);
  endtask

  // Sixty-four writes to the four-block region, as whole blocks so that no
  // block is filled, start one gap move in each slice. Its block read is then
  // the only media read, and it takes a correctable error, which is counted.
  task automatic move_read_error();
    for (int s = 0; s < slice_count; s++) device_inject(s, 1, 1);
    for (int k = 0; k < 16; k++) begin
      for (int s = 0; s < slice_count; s++)
        for (int l = 0; l < 4; l++) void'(issue_write(s, SMALL_REGION_BLOCK + 29'((k + 1) % 3), l));
      wait_queue_below(16);
    end
    quiesce();
    check_pointers();
    for (int s = 0; s < slice_count; s++) begin
      void'(issue_config_read(s, ERR_CORRECTED, 64'd1, '1));
      void'(issue_config_read(s, ERR_UNCORRECTED, 64'd0, '1));
      void'(issue_config_write(s, ERR_CORRECTED, 64'd0));
    end
    quiesce();
  endtask

  task automatic test_errors();
    int top_unsupported;
    top_unsupported = 0;
    move_read_error();
    // reserved opcodes, answered by the top
    for (int op = 4; op < 8; op++) begin
      void'(push_order(3'(op), 34'(random32()), 1'b0, 0, 0, 1'b0, 2'd2));
      top_unsupported++;
    end
    // targets 8 to 14 and unlisted top registers
    for (int target = 8; target < 15; target++) begin
      void'(issue_config_read(target, random_below(4096), 64'd0, '1, 2'd2));
      void'(issue_config_write(target, random_below(4096), '1, 2'd2));
      top_unsupported += 2;
    end
    void'(issue_config_read(TOP_TARGET, 'h004, 64'd0, '1, 2'd2));
    void'(issue_config_read(TOP_TARGET, 'hFFF, 64'd0, '1, 2'd2));
    void'(issue_config_write(TOP_TARGET, 'h010, '1, 2'd2));
    top_unsupported += 3;
    quiesce();
    config_check(TOP_TARGET, UR_COUNT, 64'(top_unsupported));
    // unlisted slice registers, answered by the slice and not counted at the top
    for (int s = 0; s < slice_count; s++) begin
      void'(issue_config_read(s, 'h009, 64'd0, '1, 2'd2));
      void'(issue_config_read(s, 'h030 + random_below(208), 64'd0, '1, 2'd2));
      void'(issue_config_read(s, 'h200 + random_below(3584), 64'd0, '1, 2'd2));
      void'(issue_config_write(s, 'h00F, '1, 2'd2));
    end
    // table entries that give status 2, and those that do not
    for (int k = 0; k < 8; k++) begin
      for (int s = 0; s < slice_count; s++) begin
        void'(issue_read(s, SMALL_REGION_BLOCK + 29'(k), random_below(4)));
        void'(issue_write(s, SMALL_REGION_BLOCK + 29'(k), random_below(4), 0, random_below(2)));
      end
      wait_queue_below(8);
    end
    quiesce();
    config_check(TOP_TARGET, UR_COUNT, 64'(top_unsupported));
    config_write(TOP_TARGET, UR_COUNT, 64'd0);
    config_check(TOP_TARGET, UR_COUNT, 64'd0);
    void'(issue_config_read(11, 0, 64'd0, '1, 2'd2));
    quiesce();
    config_check(TOP_TARGET, UR_COUNT, 64'd1);
    // no write-back or fill may take the injected error
    flush_all();
    quiesce();
    fork
      error_reads(0);
      error_reads(1);
      error_reads(2);
      error_reads(3);
      error_reads(4);
      error_reads(5);
      error_reads(6);
      error_reads(7);
    join
    done.delete();
    choose_working_set(6);
    run_traffic(60, default_traffic(), epoch);
    quiesce();
  endtask

  // completions held back by withheld credits, then let go
  task automatic test_credits();
    int held;
    int started;
    int s;
    choose_working_set(8);
    warm_working_set();
    credit_enable = 1'b0;
    idle(10);
    held = credits_seen - completions_started;
    repeat (held) void'(issue_config_read(TOP_TARGET, TOP_ID, 64'h4D45_0008, '1));
    quiesce();
    stall_watch = 1'b0;
    started = completions_started;
    // Fifteen requests to each slice, more than its pending entries, fill
    // the slice's completion store, so that later requests pass the lookup
    // while the last completions wait. Writes come first, because a write to
    // a block with a read held would wait.
    for (int s = 0; s < slice_count; s++) begin
      for (int i = 0; i < 10; i++) void'(issue_write(s, working_set[s][random_below(8)], random_below(4)));
      for (int i = 0; i < 5; i++) void'(issue_read(s, working_set[s][random_below(8)], random_below(4)));
    end
    // the requests are queued at once, since the host cannot take them all
    for (int i = 0; i < 40; i++) void'(issue_read(2, working_set[2][random_below(8)], random_below(4)));
    for (int i = 0; i < 40; i++) begin
      s = random_below(SLICES);
      if (chance(70)) void'(issue_read(s, working_set[s][random_below(8)], random_below(4), random_below(3)));
      else void'(issue_write(s, working_set[s][random_below(8)], random_below(4), 0, random_below(3)));
    end
    idle(800);
    if (completions_started != started) fail("completions sent with no credits");
    if (send_queue.size() == 0) fail("host took every request with every completion held back");
    if (host_req_ready !== 1'b0) fail("host_req_ready still high with every completion held back");
    for (int i = 0; i < 10; i++) begin
      give_credits(1);
      idle(30);
    end
    cpl_ready_percent = 40;
    credit_enable = 1'b1;
    stall_watch = 1'b1;
    last_progress = cycle;
    quiesce();
    cpl_ready_percent = 70;
    run_traffic(100, default_traffic(), epoch);
    quiesce();
    cpl_ready_percent = 100;
  endtask

  // Eight open blocks hold entries 0 to 7 of every slice. Three reads of new
  // blocks then reach match-and-issue in consecutive cycles: the first takes
  // entry 8, the second the spare entry 9, and the third waits for the lowest
  // open block to be written back.
  task automatic back_to_back_allocations();
    int lines [SLICES][11];
    choose_working_set(11);
    warm_working_set();
    for (int s = 0; s < slice_count; s++) begin
      void'(issue_config_write(s, IDLE_LIMIT, 64'hFFFF));
      for (int k = 0; k < 11; k++) lines[s][k] = random_below(4);
    end
    for (int k = 0; k < 8; k++) begin
      for (int s = 0; s < slice_count; s++) void'(issue_write(s, working_set[s][k], lines[s][k]));
      wait_queue_below(8);
    end
    quiesce();
    idle(40);
    for (int s = 0; s < slice_count; s++) begin
      for (int k = 8; k < 11; k++) void'(issue_read(s, working_set[s][k], lines[s][k]));
    end
    quiesce();
    for (int s = 0; s < slice_count; s++) void'(issue_config_write(s, IDLE_LIMIT, 64'd256));
    flush_all();
    for (int s = 0; s < slice_count; s++) begin
      for (int k = 0; k < 11; k++) void'(issue_read(s, working_set[s][k], lines[s][k]));
      wait_queue_below(8);
    end
    quiesce();
  endtask

  // Every pending entry of each slice holds an open block, and the blocks in
  // entries 0 to busy - 1 wait for line reads that the device answers late,
  // in entry order. A read of a new block must close the lowest open block
  // with no media command in flight, and with none such the block whose line
  // read ends first. The blocks' regions stay clear of a gap move, which
  // would take an entry of its own.
  localparam int PENDING_DEPTH = 10;

  task automatic busy_open_entries(int busy);
    logic [28:0] blocks [SLICES][$];
    int added [REGIONS];
    logic [28:0] b;
    bit taken;
    logic [31:0] filled [SLICES];
    logic [31:0] expected;
    bit waiting;
    flush_all();
    quiesce();
    wait_moves_done();
    for (int s = 0; s < slice_count; s++) begin
      added = '{default: 0};
      while (blocks[s].size() < PENDING_DEPTH + 1) begin
        b = random_main_block();
        taken = 1'b0;
        foreach (blocks[s][k]) taken |= blocks[s][k] == b;
        if (!taken && model_region_writes[s][region_of(b)] % 64 + added[region_of(b)] < 60) begin
          added[region_of(b)]++;
          blocks[s].push_back(b);
        end
      end
    end

    // the new block is read once first, so that its lookup hits
    for (int s = 0; s < slice_count; s++) begin
      void'(issue_config_write(s, IDLE_LIMIT, 64'hFFFF));
      void'(issue_read(s, blocks[s][PENDING_DEPTH], 0));
    end
    quiesce();
    for (int k = 0; k < PENDING_DEPTH; k++) begin
      for (int s = 0; s < slice_count; s++) void'(issue_write(s, blocks[s][k], 0));
      wait_queue_below(8);
    end
    quiesce();

    for (int s = 0; s < slice_count; s++) begin
      device_latency(s, 400);
      header_log[s].delete();
      header_logging[s] = 1'b1;
    end
    for (int k = 0; k < busy; k++)
      for (int s = 0; s < slice_count; s++) void'(issue_read(s, blocks[s][k], 2));
    idle(40);
    for (int s = 0; s < slice_count; s++) begin
      void'(issue_read(s, blocks[s][PENDING_DEPTH], 1));
      filled[s] = '0;
    end
    for (int waited = 0; waited < 2000; waited++) begin
      waiting = 1'b0;
      for (int s = 0; s < slice_count; s++) begin
        foreach (header_log[s][i])
          if (filled[s] == 0 && header_log[s][i].command == 4'd1) filled[s] = header_log[s][i].block;
        waiting |= filled[s] == 0;
      end
      if (!waiting) break;
      idle(1);
    end
    for (int s = 0; s < slice_count; s++) begin
      expected = physical_block(s, blocks[s][busy < PENDING_DEPTH ? busy : 0]);
      if (filled[s] !== expected)
        fail($sformatf("slice %0d: a read into a full table with %0d entries waiting for line reads filled media block %h first, expected %h",
                       s, busy, filled[s], expected));
    end
    quiesce();
    for (int s = 0; s < slice_count; s++) begin
      header_logging[s] = 1'b0;
      device_latency(s, 24);
      void'(issue_config_write(s, IDLE_LIMIT, 64'd256));
    end
    flush_all();
    quiesce();
  endtask

  task automatic test_ordering();
    logic [28:0] b;
    int s;
    int rotation_start [SLICES];
    back_to_back_allocations();
    // one line, back to back
    for (int i = 0; i < 8; i++) begin
      s = random_below(SLICES);
      b = random_main_block();
      void'(issue_write(s, b, 0));
      void'(issue_read(s, b, 0));
      void'(issue_write(s, b, 0, 0, 1));
      void'(issue_read(s, b, 0));
      void'(issue_read(s, b, 1));
      void'(issue_write(s, b, 1));
      void'(issue_read(s, b, 1));
      wait_queue_below(4);
    end
    // read of an absent line, then a write to it, then a read
    for (int i = 0; i < 8; i++) begin
      s = random_below(SLICES);
      b = random_main_block();
      void'(issue_write(s, b, 3));
      void'(issue_read(s, b, 2));
      void'(issue_write(s, b, 2));
      void'(issue_read(s, b, 2));
      wait_queue_below(4);
    end
    // a whole block written, then a write while it is written back
    for (int i = 0; i < 8; i++) begin
      s = random_below(SLICES);
      b = random_main_block();
      for (int l = 0; l < 4; l++) void'(issue_write(s, b, l));
      idle(random_below(12));
      void'(issue_write(s, b, 0));
      void'(issue_read(s, b, 0));
      void'(issue_read(s, b, 3));
    end
    // more writes to distinct blocks of one slice than it has pending entries
    for (int k = 0; k < 17; k++) void'(issue_write(1, random_main_block(), random_below(4)));
    quiesce();
    // The four-block region starts with its gap at 1, so that two moves
    // reach the wrap. Two slices run them, with reads in between. Line 3
    // is left unwritten, so that no block fills up and waits for its
    // write-back between the moves.
    for (s = 0; s < slice_count; s++) rotation_start[s] = model_region_writes[s][6];
    for (int i = 0; i < 1000; i++) begin
      for (s = 0; s < slice_count; s += 6) begin
        b = SMALL_REGION_BLOCK + 29'(random_below(3));
        if (model_region_writes[s][6] - rotation_start[s] >= 2 * 64 + 4) void'(issue_read(s, b, random_below(4)));
        else if (chance(80)) void'(issue_write(s, b, random_below(3)));
        else void'(issue_read(s, b, random_below(3)));
      end
      wait_queue_below(6);
      if (model_region_writes[0][6] - rotation_start[0] >= 2 * 64 + 4 &&
          model_region_writes[6][6] - rotation_start[6] >= 2 * 64 + 4) break;
    end
    // and a move in a region whose open blocks fill the pending table
    choose_working_set(17);
    for (int k = 0; k < 17; k++) working_set[2][k] = main_block(k % 8, 2 * k);
    for (int k = 0; k < 66; k++) void'(issue_write(2, working_set[2][k % 17], (k / 17) % 3));
    quiesce();
    flush_all();
    quiesce();
    check_pointers();
    busy_open_entries(1);
    busy_open_entries(PENDING_DEPTH);
    read_back(80);
  endtask

  task automatic test_core_reset_flush();
    traffic_t mix;
    int start_epoch;
    choose_working_set(8);
    mix = default_traffic();
    run_traffic(200, mix, epoch);
    // a move in the small region of four slices, so that pointers must be restored
    for (int i = 0; i < 66; i++) begin
      for (int s = 1; s < slice_count; s += 2) void'(issue_write(s, SMALL_REGION_BLOCK + 29'(random_below(3)), random_below(3)));
      wait_queue_below(8);
    end
    quiesce();
    for (int s = 0; s < slice_count; s++) void'(issue_config_write(s, IDLE_LIMIT, 64'(200 + s)));
    void'(issue_config_read(9, 0, 64'd0, '1, 2'd2));
    flush_all();
    quiesce();
    check_pointers();
    // reads keep coming while the reset is asserted
    mix.read_percent = 100;
    start_epoch = epoch;
    fork
      run_traffic(100000, mix, start_epoch);
      begin
        idle(60 + random_below(30));
        assert_core_reset();
        fork
          release_core_reset();
          first_access_after_core_reset();
        join
      end
    join
    configure_slices(1'b1);
    config_check(TOP_TARGET, UR_COUNT, 64'd0);
    for (int s = 0; s < slice_count; s++) void'(issue_config_read(s, IDLE_LIMIT, 64'd256, '1));
    read_back(120);
    check_pointers();
    run_traffic(60, default_traffic(), epoch);
    quiesce();
  endtask

  task automatic test_core_reset();
    traffic_t mix;
    int start_epoch;
    int channel;
    longint limit;
    int aborts;
    choose_working_set(8);
    mix = default_traffic();
    mix.write_limit = 60;
    run_traffic(150, mix, epoch);
    quiesce();
    flush_all();
    quiesce();
    mark_durable();
    for (int s = 0; s < slice_count; s++) void'(issue_config_write(s, IDLE_LIMIT, 64'd24));
    // slow the media channels so that write frames are cut by the reset
    for (int n = 0; n < slice_count; n++) device_ready(n, 30);
    mix.block_write_percent = 70;
    mix.read_percent = 30;
    start_epoch = epoch;
    fork
      run_traffic(100000, mix, start_epoch);
      begin
        idle(200);
        limit = cycle + 2000;
        channel = -1;
        while (channel < 0 && cycle < limit) begin
          @(posedge core_clk);
          for (int n = 0; n < slice_count; n++)
            if (media_data_left[n] > 0 && media_data_left[n] < 16 && channel < 0) channel = n;
        end
        assert_core_reset();
        lose_unflushed();
        fork
          release_core_reset();
          first_access_after_core_reset();
        join
      end
    join
    for (int n = 0; n < slice_count; n++) device_ready(n, 100);
    configure_slices();
    read_back(120);
    run_traffic(60, default_traffic(), epoch);
    quiesce();
    aborts = 0;
    for (int n = 0; n < slice_count; n++) aborts += aborts_seen[n];
    $display("core reset cut %0d block write frames", aborts);
  endtask

  // A completion credit sampled at the first rising edge of core_clk after
  // the core reset ends is the only credit given out of reset, so the read
  // of TOP_ID after the sweep completes only if that credit was counted. A
  // top register read passes host_rx, cfg_top and host_tx alone and
  // completes about 7 cycles after it is queued, well inside the limit.
  // Credits given in the first cycles of the reset must not be counted.
  localparam int TOP_READ_LIMIT = 100;

  task automatic test_credit_after_reset();
    int tag;
    longint issued;
    flush_all();
    quiesce();
    wait_moves_done();
    credit_enable = 1'b0;
    credits_in_reset = 4;
    assert_core_reset();
    release_core_reset();
    credit_extra = 1;
    idle(300);
    tag = issue_config_read(TOP_TARGET, TOP_ID, 64'h4D45_0008, '1);
    issued = cycle;
    while (!done.exists(tag) && cycle - issued < TOP_READ_LIMIT) @(posedge core_clk);
    if (!done.exists(tag))
      fail($sformatf("no completion of a TOP_ID read within %0d cycles, with %0d credit given at the first edge after the core reset and %0d seen",
                     TOP_READ_LIMIT, credits_sent, credits_seen));
    $display("TOP_ID read completed %0d cycles after it was queued", cycle - issued);
    done.delete(tag);
    give_credits(2);
    idle(4);
    config_check(TOP_TARGET, CPL_CREDITS, 64'(credits_seen - completions_started));
    credit_enable = 1'b1;
    configure_slices(1'b1);
  endtask

  // With IDLE_LIMIT 0 in slice 0, a write to line 2 of a block opens its
  // entry and starts the fill at once, and the device puts two symbol errors
  // into the fill's first word, word 0 of line 0. A write to line 1 follows
  // after 16 to 64 idle cycles, at media latencies 1 to 6, so that one of
  // them meets the end of the fill. In every round line 0 must then read
  // with status 1 and the word as read, and a write of line 0 clears it;
  // each round ends with a flush, so that the clearing write's fill has
  // taken its response before the next error is set.
  // Writes to another block of the region first carry its write count past
  // a gap move, so that no move's read takes the error.
  localparam int MERGE_REGION = 2;

  task automatic test_fill_merge_poison();
    logic [28:0] b;
    logic [28:0] other;
    request_t request;
    int tag;
    int delay;
    int lat;
    watchdog_cycles += 200000;
    b = main_block(0, 32 * MERGE_REGION + 5);
    other = main_block(0, 32 * MERGE_REGION + 6);
    if (region_of(b) != MERGE_REGION || region_of(other) != MERGE_REGION)
      fail($sformatf("blocks %h and %h are not in region %0d", b, other, MERGE_REGION));
    flush_all();
    quiesce();
    wait_moves_done();
    wait_done(issue_read(0, b, 3));
    wait_done(issue_read(0, other, 3));
    config_write(0, IDLE_LIMIT, 64'd0);
    for (int round = 0; round < 6 * 49; round++) begin
      delay = 16 + round % 49;
      lat = 1 + round / 49;
      if (model_region_writes[0][MERGE_REGION] % 64 > 60) begin
        while (model_region_writes[0][MERGE_REGION] % 64 != 0) wait_done(issue_write(0, other, 3));
        quiesce();
        wait_moves_done();
      end
      if (delay == 16) device_latency(0, lat);
      device_inject(0, 2, 1);
      void'(issue_write(0, b, 2));
      void'(issue_write(0, b, 1, delay));
      quiesce();
      flush_all();
      request.opcode = OP_READ;
      request.addr = line_address(0, b, 0);
      request.modelled = 1'b1;
      request.uncorrectable = 1'b1;
      request.delay = 0;
      request.gap = 0;
      tag = push_request(request);
      wait_done(tag);
      if (done_status[tag] !== 2'd1)
        fail($sformatf("fill_merge_poison: line 0 read with status %0d, second write %0d idle cycles after the first, media latency %0d",
                       done_status[tag], delay, lat));
      wait_done(issue_write(0, b, 0));
      flush_all();
      quiesce();
    end
    device_latency(0, 24);
    config_write(0, IDLE_LIMIT, 64'd256);
    flush_all();
    quiesce();
    check_pointers();
  endtask

  // Each slice in turn takes whole-block writes to 16 blocks of region 1,
  // whose table entries share one cached table line, while its media answers
  // 300 cycles late: a gap move is asked for every 64 writes, faster than the
  // moves can run, and every move asked for must run (Interface chapter,
  // section Gap move). The pointers and move counts are then compared with
  // the model, and lines read back through the moved mapping.
  localparam int BACKLOG_BLOCKS = 16;
  localparam int BACKLOG_WRITES = 1024;
  localparam int BACKLOG_LATENCY = 300;
  localparam int BACKLOG_REGION = 1;

  task automatic test_move_backlog();
    logic [28:0] blocks [BACKLOG_BLOCKS];
    longint started;
    // the moves run at media speed: the run's cycle bound grows by what they take
    watchdog_cycles += 250000;
    for (int k = 0; k < BACKLOG_BLOCKS; k++)
      blocks[k] = main_block(0, 32 * BACKLOG_REGION + k);
    foreach (blocks[k])
      if (region_of(blocks[k]) != BACKLOG_REGION) fail($sformatf("block %h is not in region %0d", blocks[k], BACKLOG_REGION));
    flush_all();
    quiesce();
    wait_moves_done();
    // table entries cached first, so that the only media reads are the moves'
    for (int k = 0; k < BACKLOG_BLOCKS; k++) begin
      for (int s = 0; s < slice_count; s++) begin
        wait_queue_below(4);
        void'(issue_read(s, blocks[k], 0));
      end
    end
    quiesce();
    for (int s = 0; s < slice_count; s++) begin
      started = cycle;
      device_latency(s, BACKLOG_LATENCY);
      for (int i = 0; i < BACKLOG_WRITES; i++) begin
        wait_queue_below(4);
        void'(issue_write(s, blocks[(i / 4) % BACKLOG_BLOCKS], i % 4));
      end
      quiesce(100000);
      $display("move_backlog: %0d writes to slice %0d taken in %0d cycles", BACKLOG_WRITES, s, cycle - started);
      device_latency(s, 24);
    end
    flush_all();
    quiesce();
    check_pointers();
    read_back(200);
  endtask

  task automatic test_media_reset();
    traffic_t mix;
    logic [63:0] value;
    int tag;
    choose_working_set(8);
    warm_working_set();
    for (int n = 0; n < slice_count; n++) device_latency(n, 4 + 3 * n);
    mix = default_traffic();
    fork
      run_traffic(400, mix, epoch);
      begin
        idle(200);
        // slice 3 in mid-traffic, then an access in its first cycle out of reset
        while (media_data_left[3] == 0 && expected.size() > 0) @(posedge media_clk[3]);
        pulse_media_reset(3, 8);
        void'(issue_read(3, working_set[3][0], 2, 0, 1'b1));
        idle(300);
        while (media_data_left[6] == 0 && expected.size() > 0) @(posedge media_clk[6]);
        pulse_media_reset(6, 6);
        void'(issue_write(6, working_set[6][1], 1, 0, 0, 1'b1));
      end
    join
    quiesce();
    flush_all();
    quiesce();
    // status while the channel is held in reset
    @(posedge media_clk[5]);
    #(RESET_SKEW_NS);
    media_rst_n[5] = 1'b0;
    idle(8);
    config_check(5, STATUS, 64'h000, 64'h200);
    tag = issue_read(5, working_set[5][2], 0);
    idle(60);
    if (done.exists(tag)) fail("read completed while its media channel was in reset");
    @(posedge media_clk[5]);
    #(RESET_SKEW_NS);
    media_rst_n[5] = 1'b1;
    wait_done(tag);
    for (int poll = 0; ; poll++) begin
      config_read(5, STATUS, value);
      if (value[9]) break;
      if (poll > 20) fail("slice 5 STATUS does not show its media channel out of reset");
    end
    read_back(100);
  endtask

  task automatic test_random();
    traffic_t mix;
    choose_working_set(12);
    for (int n = 0; n < slice_count; n++) begin
      device_latency(n, 2 + random_below(40));
      device_ready(n, 60 + random_below(41));
      device_gaps(n, random_below(30));
    end
    cpl_ready_percent = 60 + random_below(40);
    for (int round = 0; round < 4; round++) begin
      mix = default_traffic();
      mix.read_percent = 20 + random_below(70);
      mix.block_write_percent = random_below(60);
      mix.delay_percent = random_below(40);
      mix.slice_mask = random_below(4) == 0 ? int'(random32() | 1) & 8'hFF : 8'hFF;
      if (random_below(2) == 0) void'(issue_config_write(random_below(SLICES), IDLE_LIMIT, 64'(8 + random_below(300))));
      run_traffic(100, mix, epoch);
      if (random_below(3) == 0) flush_all();
    end
    quiesce();
    cpl_ready_percent = 100;
    flush_all();
    quiesce();
    read_back(150);
  endtask

  // main

  initial begin : main
    string names [$];
    int first;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17);
    clear_configuration();
    start_up();

    // tests joined by '+' run in turn after one start-up
    first = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == "+") begin
        names.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end
    end

    foreach (names[n]) begin
      case (names[n])
        "workload": test_workload();
        "latency": test_latency();
        "misses": test_misses();
        "interleave": test_interleave();
        "config": test_config();
        "errors": test_errors();
        "credits": test_credits();
        "ordering": test_ordering();
        "core_reset_flush": test_core_reset_flush();
        "core_reset": test_core_reset();
        "media_reset": test_media_reset();
        "random": test_random();
        "credit_after_reset": test_credit_after_reset();
        "table_base_sweep": test_table_base_sweep();
        "move_backlog": test_move_backlog();
        "fill_merge_poison": test_fill_merge_poison();
        default: fail($sformatf("unknown test %s", names[n]));
      endcase
    end
    quiesce();
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
