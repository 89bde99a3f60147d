module media_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int REQUEST_SLOTS = 3;
  localparam int SWEEP_CYCLES = 256;
  localparam int CREDIT_LOOP_LIMIT = 12;
  localparam int MOVE_WRITES = 64;
  localparam logic [3:0] SLICE = 4'd3;
  localparam real MEDIA_PERIOD = 1.25;

  localparam logic [2:0] READ = 3'd0;
  localparam logic [2:0] WRITE = 3'd1;
  localparam logic [2:0] CONFIG_READ = 3'd2;
  localparam logic [2:0] CONFIG_WRITE = 3'd3;

  localparam logic [1:0] SUCCESS = 2'd0;
  localparam logic [1:0] DATA_ERROR = 2'd1;
  localparam logic [1:0] UNSUPPORTED = 2'd2;

  localparam logic [11:0] SLICE_ID = 12'h000;
  localparam logic [11:0] TABLE_BASE = 12'h001;
  localparam logic [11:0] IDLE_LIMIT = 12'h002;
  localparam logic [11:0] FLUSH = 12'h003;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] ERR_CORRECTED = 12'h005;
  localparam logic [11:0] ERR_UNCORRECTED = 12'h006;
  localparam logic [11:0] TABLE_MISSES = 12'h007;
  localparam logic [11:0] GAP_MOVES = 12'h008;
  localparam logic [11:0] REGION_BASE = 12'h010;
  localparam logic [11:0] REGION_SIZE = 12'h018;
  localparam logic [11:0] REGION_START = 12'h020;
  localparam logic [11:0] REGION_GAP = 12'h028;
  localparam logic [63:0] SLICE_ID_VALUE = 64'h4D530001;

  localparam int MEDIA_BLOCK_READ = 1;
  localparam int MEDIA_LINE_READ = 2;
  localparam int MEDIA_TABLE_READ = 4;
  localparam int MEDIA_BLOCK_WRITE = 3;

  // clocks and resets
  real core_period = 0.941;
  logic core_clk = 1'b0;
  logic media_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic media_rst_n = 1'b1;

  // spine edge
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

  // media edge
  logic         media_out_valid;
  logic         media_out_ready;
  logic [143:0] media_out_data;
  logic         media_in_valid;
  logic [143:0] media_in_data;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [1:0]   scan_in = 2'b00;
  logic [1:0]   scan_out;

  media_slice dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .req_valid       (req_valid),
    .req_opcode      (req_opcode),
    .req_tag         (req_tag),
    .req_addr        (req_addr),
    .req_data        (req_data),
    .req_last        (req_last),
    .req_credit      (req_credit),
    .cpl_req         (cpl_req),
    .cpl_grant       (cpl_grant),
    .cpl_valid       (cpl_valid),
    .cpl_tag         (cpl_tag),
    .cpl_status      (cpl_status),
    .cpl_data        (cpl_data),
    .cpl_last        (cpl_last),
    .media_clk       (media_clk),
    .media_rst_n     (media_rst_n),
    .media_out_valid (media_out_valid),
    .media_out_ready (media_out_ready),
    .media_out_data  (media_out_data),
    .media_in_valid  (media_in_valid),
    .media_in_data   (media_in_data),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  media_device #(.SEED(1)) u_media (
    .clk       (media_clk),
    .rst_n     (media_rst_n),
    .out_valid (media_out_valid),
    .out_ready (media_out_ready),
    .out_data  (media_out_data),
    .in_valid  (media_in_valid),
    .in_data   (media_in_data)
  );

  // run control
  string test_name = "workload";
  int unsigned seed = 1;
  int errors = 0;
  int unsigned random_state = 32'h2545F491;

  function automatic int unsigned rand32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned rand_below(input int unsigned limit);
    return rand32() % limit;
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] value;
    for (int k = 0; k < 16; k++)
      value[32*k +: 32] = rand32();
    return value;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
  endfunction

  initial begin
    int high_ps;
    int low_ps;
    if ($value$plusargs("period_ns=%f", core_period) == 0)
      core_period = 0.941;
    high_ps = $rtoi(core_period * 500.0 + 0.5);
    low_ps = $rtoi(core_period * 1000.0 + 0.5) - high_ps;
    forever begin
      #(high_ps * 1ps) core_clk = 1'b1;
      #(low_ps * 1ps) core_clk = 1'b0;
    end
  end

  // media clock phase follows the seed
  initial begin
    int unsigned phase_seed;
    if ($value$plusargs("seed=%d", phase_seed) == 0)
      phase_seed = 1;
    #((phase_seed % 97) * 10ps);
    forever #(MEDIA_PERIOD / 2.0) media_clk = ~media_clk;
  end

  // reference state of the slice at its ports

  media_store shadow = new();
  media_store flushed = new();
  logic [31:0]  shadow_table_base = '0;
  logic [15:0]  shadow_idle_limit = 16'd256;
  logic [31:0]  shadow_region_base [8] = '{default: '0};
  logic [27:0]  shadow_region_size [8] = '{default: '0};
  logic [27:0]  shadow_region_start [8] = '{default: '0};
  logic [27:0]  shadow_region_gap [8] = '{default: '0};
  int unsigned  shadow_region_writes [8] = '{default: 0};
  logic [31:0]  shadow_gap_moves = '0;
  logic [15:0]  shadow_err_corrected = '0;
  logic [15:0]  shadow_err_uncorrected = '0;
  bit           shadow_touched [bit [30:0]];

  // lines that media holds with an uncorrectable word, by {block, line}
  bit           shadow_poisoned [bit [33:0]];

  // table cache: way valid and tag by set, the replacement counter and the misses
  logic [21:0]  shadow_ways [256][4];
  logic [1:0]   shadow_replace = '0;
  logic [31:0]  shadow_table_misses = '0;

  typedef struct packed {
    logic [33:0] key;
    logic [511:0] value;
  } logged_t;

  logged_t write_log [$];

  function automatic void model_clear_cache();
    for (int set = 0; set < 256; set++)
      for (int way = 0; way < 4; way++)
        shadow_ways[set][way] = '0;
    shadow_replace = '0;
  endfunction

  function automatic void model_lookup(input logic [28:0] local_block);
    int set;
    int way;
    set = int'(local_block[7:0]);
    for (int w = 0; w < 4; w++)
      if (shadow_ways[set][w] == {1'b1, local_block[28:8]})
        return;
    shadow_table_misses++;
    way = -1;
    for (int w = 3; w >= 0; w--)
      if (!shadow_ways[set][w][21])
        way = w;
    if (way < 0) begin
      way = int'(shadow_replace);
      shadow_replace++;
    end
    shadow_ways[set][way] = {1'b1, local_block[28:8]};
  endfunction

  function automatic void model_reset();
    model_clear_cache();
    shadow_table_misses = '0;
    shadow_table_base = '0;
    shadow_idle_limit = 16'd256;
    shadow_gap_moves = '0;
    shadow_err_corrected = '0;
    shadow_err_uncorrected = '0;
    for (int r = 0; r < 8; r++) begin
      shadow_region_base[r] = '0;
      shadow_region_size[r] = '0;
      shadow_region_start[r] = '0;
      shadow_region_gap[r] = '0;
      shadow_region_writes[r] = 0;
    end
  endfunction

  function automatic logic [511:0] model_line(input logic [31:0] block, input logic [1:0] line);
    return shadow.line(block, line);
  endfunction

  function automatic void model_set_line(input logic [31:0] block, input logic [1:0] line, input logic [511:0] value);
    logged_t entry;
    shadow.set_line(block, line, value);
    shadow_poisoned.delete({block, line});
    entry.key = {block, line};
    entry.value = value;
    write_log.push_back(entry);
  endfunction


  function automatic logic [31:0] model_entry(input logic [28:0] local_block);
    logic [127:0] word;
    word = shadow.peek(shadow_table_base + 32'(local_block[28:6]), local_block[5:2]);
    return word[32*local_block[1:0] +: 32];
  endfunction

  function automatic logic [31:0] physical_block(input int region, input logic [27:0] offset);
    logic [63:0] position;
    position = (64'(offset) + 64'(shadow_region_start[region])) % 64'(shadow_region_size[region]);
    if (position >= 64'(shadow_region_gap[region]))
      position++;
    return shadow_region_base[region] + 32'(position);
  endfunction

  // a move carries the block's uncorrectable words along
  function automatic void move_poison(input logic [31:0] source, input logic [31:0] target);
    for (int line = 0; line < 4; line++) begin
      if (shadow_poisoned.exists({source, 2'(line)}))
        shadow_poisoned[{target, 2'(line)}] = 1'b1;
      else
        shadow_poisoned.delete({target, 2'(line)});
    end
  endfunction

  function automatic void model_move(input int region);
    logic [31:0] base;
    base = shadow_region_base[region];
    if (shadow_region_gap[region] != 0) begin
      for (int k = 0; k < 16; k++)
        shadow.poke(base + 32'(shadow_region_gap[region]), 4'(k), shadow.peek(base + 32'(shadow_region_gap[region]) - 1, 4'(k)));
      move_poison(base + 32'(shadow_region_gap[region]) - 1, base + 32'(shadow_region_gap[region]));
      shadow_region_gap[region]--;
    end else begin
      for (int k = 0; k < 16; k++)
        shadow.poke(base, 4'(k), shadow.peek(base + 32'(shadow_region_size[region]), 4'(k)));
      move_poison(base + 32'(shadow_region_size[region]), base);
      shadow_region_gap[region] = shadow_region_size[region];
      shadow_region_start[region] = 28'((64'(shadow_region_start[region]) + 1) % 64'(shadow_region_size[region]));
    end
    shadow_gap_moves++;
  endfunction

  // logical block under the next move of a region
  function automatic logic [27:0] moving_offset(input int region);
    logic [63:0] position;
    logic [63:0] size;
    size = 64'(shadow_region_size[region]);
    position = (shadow_region_gap[region] != 0) ? 64'(shadow_region_gap[region]) - 1 : size - 1;
    return 28'((position + size - 64'(shadow_region_start[region])) % size);
  endfunction

  function automatic void model_config(input logic [2:0] opcode, input logic [11:0] index, input logic [63:0] value,
                                       output logic [1:0] status, output logic check_data,
                                       output logic [511:0] expected);
    int r;
    logic supported;
    logic [63:0] result;
    r = int'(index[2:0]);
    supported = 1'b1;
    result = '0;
    check_data = opcode == CONFIG_READ;
    if (index == SLICE_ID) begin
      result = SLICE_ID_VALUE;
    end else if (index == TABLE_BASE) begin
      if (opcode == CONFIG_WRITE) begin
        shadow_table_base = value[31:0];
        model_clear_cache();
      end
      result = 64'(shadow_table_base);
    end else if (index == IDLE_LIMIT) begin
      if (opcode == CONFIG_WRITE) shadow_idle_limit = value[15:0];
      result = 64'(shadow_idle_limit);
    end else if (index == FLUSH) begin
      result = '0;
    end else if (index == STATUS) begin
      check_data = 1'b0;
    end else if (index == TABLE_MISSES) begin
      if (opcode == CONFIG_WRITE) shadow_table_misses = '0;
      check_data = 1'b0;
    end else if (index == ERR_CORRECTED) begin
      if (opcode == CONFIG_WRITE) shadow_err_corrected = '0;
      result = 64'(shadow_err_corrected);
    end else if (index == ERR_UNCORRECTED) begin
      if (opcode == CONFIG_WRITE) shadow_err_uncorrected = '0;
      result = 64'(shadow_err_uncorrected);
    end else if (index == GAP_MOVES) begin
      if (opcode == CONFIG_WRITE) shadow_gap_moves = '0;
      result = 64'(shadow_gap_moves);
    end else if (index[11:3] == REGION_BASE[11:3]) begin
      if (opcode == CONFIG_WRITE) shadow_region_base[r] = value[31:0];
      result = 64'(shadow_region_base[r]);
    end else if (index[11:3] == REGION_SIZE[11:3]) begin
      if (opcode == CONFIG_WRITE && (value[27:0] & (value[27:0] - 28'd1)) != 28'd0) begin
        supported = 1'b0;
      end else if (opcode == CONFIG_WRITE) begin
        shadow_region_size[r] = value[27:0];
        shadow_region_start[r] = '0;
        shadow_region_gap[r] = value[27:0];
        shadow_region_writes[r] = 0;
      end
      result = 64'(shadow_region_size[r]);
    end else if (index[11:3] == REGION_START[11:3]) begin
      if (opcode == CONFIG_WRITE) shadow_region_start[r] = value[27:0];
      result = 64'(shadow_region_start[r]);
    end else if (index[11:3] == REGION_GAP[11:3]) begin
      if (opcode == CONFIG_WRITE) shadow_region_gap[r] = value[27:0];
      result = 64'(shadow_region_gap[r]);
    end else if (index[11:8] == 4'h1) begin
      result = '0;
    end else begin
      supported = 1'b0;
    end
    status = supported ? SUCCESS : UNSUPPORTED;
    expected = 512'(result);
  endfunction

  // expected outcome of one request, taken in spine order
  function automatic void model_request(input logic [2:0] opcode, input logic [33:0] addr, input logic [511:0] data,
                                        output logic [1:0] status, output logic check_data,
                                        output logic [511:0] expected);
    logic [31:0] entry;
    logic [31:0] block;
    int r;
    logic [27:0] offset;
    status = UNSUPPORTED;
    check_data = 1'b0;
    expected = '0;
    if (opcode == CONFIG_READ || opcode == CONFIG_WRITE) begin
      model_config(opcode, addr[11:0], data[63:0], status, check_data, expected);
      return;
    end
    if (opcode != READ && opcode != WRITE)
      return;
    model_lookup(addr[33:5]);
    entry = model_entry(addr[33:5]);
    r = int'(entry[30:28]);
    offset = entry[27:0];
    if (!entry[31] || shadow_region_size[r] == 0 || offset >= shadow_region_size[r])
      return;
    block = physical_block(r, offset);
    shadow_touched[{3'(r), offset}] = 1'b1;
    status = SUCCESS;
    if (opcode == READ) begin
      expected = model_line(block, addr[1:0]);
      check_data = 1'b1;
      if (shadow_poisoned.exists({block, addr[1:0]}))
        status = DATA_ERROR;
      return;
    end
    model_set_line(block, addr[1:0], data);
    shadow_region_writes[r]++;
    if (shadow_region_writes[r] % MOVE_WRITES == 0 && shadow_region_size[r] > 1)
      model_move(r);
  endfunction

  // orders from the tests, taken by the spine driver in sequence. Tests
  // only queue small orders, and the driver does the rest in one place, so
  // that the compiled bench stays small.

  localparam logic [1:0] ORDER_REQUEST = 2'd1;
  localparam logic [1:0] ORDER_TABLE = 2'd2;

  localparam logic [3:0] BY_INDEX = 4'b0001;
  localparam logic [3:0] UNCHECKED = 4'b0010;
  localparam logic [3:0] UNCORRECTABLE = 4'b0100;
  localparam logic [3:0] FROM_RECORD = 4'b1000;

  typedef struct packed {
    logic [1:0] kind;
    logic [2:0] opcode;
    logic [3:0] flags;
    logic [28:0] block;
    logic [1:0] line;
    logic [11:0] index;
    logic [63:0] value;
    logic [15:0] gap;
    int unsigned number;
  } order_t;

  typedef struct packed {
    logic [2:0] opcode;
    logic [33:0] addr;
    logic [1:0] status;
    logic check_data;
    logic [511:0] expected;
    int unsigned number;
  } pending_t;

  pending_t outstanding [bit [15:0]];
  bit tag_busy [bit [15:0]];
  logic [15:0] next_tag = '0;
  bit done [int unsigned];
  logic [63:0] done_value [int unsigned];
  int unsigned sent_cycle [int unsigned];

  localparam int RECORDS = 2048;
  logic [1151:0] records [0:RECORDS-1];

  // a class, so that each call stays a call in the compiled bench
  class order_book;
    order_t orders [$];
    int unsigned count = 0;

    function int unsigned add(input logic [1:0] kind, input logic [2:0] opcode, input logic [3:0] flags,
                              input logic [28:0] block, input logic [1:0] line, input logic [11:0] index,
                              input logic [63:0] value, input int gap);
      order_t order;
      order.kind = kind;
      order.opcode = opcode;
      order.flags = flags;
      order.block = block;
      order.line = line;
      order.index = index;
      order.value = value;
      order.gap = 16'(gap);
      order.number = count;
      orders.push_back(order);
      count++;
      return order.number;
    endfunction
  endclass

  order_book book = new();

  function automatic int unsigned request(input logic [2:0] opcode, input logic [3:0] flags, input logic [28:0] block,
                                          input logic [1:0] line, input logic [11:0] index, input logic [63:0] value,
                                          input int gap);
    return book.add(ORDER_REQUEST, opcode, flags, block, line, index, value, gap);
  endfunction

  function automatic int unsigned read(input logic [28:0] block, input logic [1:0] line, input int gap = 0);
    return book.add(ORDER_REQUEST, READ, 4'b0, block, line, 12'h0, 64'h0, gap);
  endfunction

  function automatic int unsigned write(input logic [28:0] block, input logic [1:0] line, input int gap = 0);
    return book.add(ORDER_REQUEST, WRITE, 4'b0, block, line, 12'h0, 64'h0, gap);
  endfunction

  function automatic int unsigned config_read(input logic [11:0] index);
    return book.add(ORDER_REQUEST, CONFIG_READ, BY_INDEX, 29'h0, 2'd0, index, 64'h0, 0);
  endfunction

  function automatic int unsigned config_write(input logic [11:0] index, input logic [63:0] value);
    return book.add(ORDER_REQUEST, CONFIG_WRITE, BY_INDEX, 29'h0, 2'd0, index, value, 0);
  endfunction

  // table entries are written into media directly, as the firmware does,
  // when the order reaches the head of the queue
  function automatic void map_block(input logic [28:0] block, input int region, input logic [27:0] offset,
                                    input bit valid = 1'b1);
    void'(book.add(ORDER_TABLE, 3'd0, 4'b0, block, 2'd0, 12'h0, 64'({valid, 3'(region), offset}), 0));
  endfunction

  function automatic void map_entry_in(input logic [31:0] table_base, input logic [28:0] local_block,
                                      input logic [31:0] entry);
    logic [31:0] block;
    u_media.preload_entry(table_base, local_block, entry);
    block = table_base + 32'(local_block[28:6]);
    for (int k = 0; k < 16; k++)
      shadow.poke(block, 4'(k), u_media.peek(block, 4'(k)));
  endfunction

  function automatic void map_entry(input logic [28:0] local_block, input logic [31:0] entry);
    map_entry_in(shadow_table_base, local_block, entry);
  endfunction

  function automatic logic [33:0] line_address(input logic [28:0] local_block, input logic [1:0] line);
    logic [2:0] select;
    select = SLICE[2:0] ^ local_block[7:5] ^ local_block[15:13];
    return {local_block, select, line};
  endfunction

  // bits above the register index must be ignored
  function automatic logic [33:0] config_address(input logic [11:0] index);
    logic [31:0] noise;
    noise = rand32();
    return {noise[17:0], SLICE, index};
  endfunction

  // spine side, acting as the top

  int unsigned cycle = 0;
  bit in_core_reset = 1'b1;
  int unsigned reset_edges = 0;
  int unsigned since_release = 0;
  int credits = 0;
  int unsigned credits_returned = 0;
  int unsigned requests_sent = 0;
  bit second_beat = 1'b0;
  logic [511:0] second_data = '0;
  int unsigned idle_count = 0;
  bit hold_sends = 1'b0;
  bit hold_in_media_reset = 1'b0;
  int unsigned first_credit_cycle = 0;
  int unsigned first_credit_since = 0;
  int unsigned first_send_cycle = 0;
  bit log_accepts = 1'b0;
  int unsigned accept_log [$];
  int unsigned last_credit_cycle = 0;
  int unsigned lines_accepted = 0;

  bit grant_enable = 1'b1;
  int grant_delay_max = 0;
  int grant_wait = 0;
  bit req_seen_low = 1'b1;
  bit cpl_active = 1'b0;
  int unsigned grant_cycle = 0;
  int beat_count = 0;
  logic [15:0] beat_tag = '0;
  logic [1:0] beat_status = '0;
  logic [511:0] beat_line = '0;
  int unsigned completions = 0;

  // test_mode rises three cycles after this order is sent, once its table
  // read is in the lookup register and before its line intake starts
  bit test_mode_armed = 1'b0;
  int unsigned test_mode_order = 0;

  task automatic drive_idle();
    logic [511:0] noise;
    noise = random_line();
    req_valid <= 1'b0;
    req_opcode <= noise[2:0];
    req_tag <= noise[31:16];
    req_addr <= noise[97:64];
    req_data <= noise[511:256];
    req_last <= noise[3];
  endtask

  function automatic void clear_spine();
    book.orders.delete();
    outstanding.delete();
    tag_busy.delete();
    credits = 0;
    credits_returned = 0;
    requests_sent = 0;
    second_beat = 1'b0;
    cpl_active = 1'b0;
    req_seen_low = 1'b1;
    grant_wait = 0;
    first_credit_cycle = 0;
    first_send_cycle = 0;
  endfunction

  task automatic send_order(input order_t order);
    logic [2:0] opcode;
    logic [33:0] addr;
    logic [511:0] data;
    logic [511:0] noise;
    logic [1151:0] entry;
    logic [143:0] mask;
    logic [1:0] status;
    logic check_data;
    logic [511:0] expected;
    logic [15:0] tag;
    pending_t pending;

    noise = random_line();
    entry = '0;
    if ((order.flags & FROM_RECORD) != 0) begin
      entry = records[order.value[15:0]];
      opcode = entry[10:8];
      addr = entry[97:64];
      data = entry[639:128];
    end else begin
      opcode = order.opcode;
      addr = (order.flags & BY_INDEX) != 0 ? config_address(order.index) : line_address(order.block, order.line);
      data = opcode == WRITE ? random_line() : {noise[511:64], order.value};
    end

    model_request(opcode, addr, data, status, check_data, expected);
    if ((order.flags & FROM_RECORD) != 0) begin
      if (status != entry[17:16])
        fail($sformatf("record %0d: bench model gives status %0d, reference model %0d", order.value[15:0], status,
                       entry[17:16]));
      else if (check_data && entry[19] && expected != entry[1151:640])
        fail($sformatf("record %0d: bench model and reference model disagree on the data", order.value[15:0]));
      status = entry[17:16];
      check_data = entry[19];
      expected = entry[1151:640];
    end
    if ((order.flags & UNCHECKED) != 0)
      check_data = 1'b0;
    if ((order.flags & UNCORRECTABLE) != 0) begin
      mask = u_media.uncorrectable_mask();
      status = DATA_ERROR;
      expected[127:0] ^= mask[127:0];
    end

    while (tag_busy.exists(next_tag))
      next_tag++;
    tag = next_tag;
    next_tag++;
    tag_busy[tag] = 1'b1;
    pending.opcode = opcode;
    pending.addr = addr;
    pending.status = status;
    pending.check_data = check_data;
    pending.expected = expected;
    pending.number = order.number;
    outstanding[tag] = pending;
    sent_cycle[order.number] = cycle;

    req_valid <= 1'b1;
    req_opcode <= opcode;
    req_tag <= tag;
    req_addr <= addr;
    if (opcode == WRITE)
      req_data <= data[255:0];
    else if (opcode == CONFIG_WRITE)
      req_data <= {noise[255:64], data[63:0]};
    else
      req_data <= noise[255:0];
    req_last <= opcode != WRITE;
    second_beat = opcode == WRITE;
    second_data = data;
    if (opcode == READ || opcode == WRITE)
      lines_accepted++;
  endtask

  function automatic void finish_completion();
    pending_t pending;
    int expected_beats;
    if (!outstanding.exists(beat_tag)) begin
      fail($sformatf("completion with tag %h that is not outstanding", beat_tag));
      return;
    end
    pending = outstanding[beat_tag];
    if (beat_status != pending.status)
      fail($sformatf("tag %h opcode %0d addr %h: status %0d, expected %0d", beat_tag, pending.opcode,
                     pending.addr, beat_status, pending.status));
    // a read answered with status 2 may carry one beat or four
    expected_beats = (pending.opcode == READ && beat_status != UNSUPPORTED) ? 4 : 1;
    if (beat_count != expected_beats && !(pending.opcode == READ && beat_status == UNSUPPORTED && beat_count == 4))
      fail($sformatf("tag %h opcode %0d: %0d beats, expected %0d", beat_tag, pending.opcode, beat_count,
                     expected_beats));
    if (pending.check_data && beat_status == pending.status) begin
      if (pending.opcode == READ && beat_line != pending.expected)
        fail($sformatf("tag %h read of %h: data\n  got      %h\n  expected %h", beat_tag, pending.addr,
                       beat_line, pending.expected));
      if (pending.opcode == CONFIG_READ && beat_line[63:0] != pending.expected[63:0])
        fail($sformatf("tag %h configuration read of index %h: %h, expected %h", beat_tag, pending.addr[11:0],
                       beat_line[63:0], pending.expected[63:0]));
    end
    done[pending.number] = 1'b1;
    done_value[pending.number] = beat_line[63:0];
    outstanding.delete(beat_tag);
    tag_busy.delete(beat_tag);
    completions++;
  endfunction

  // completion side: one-cycle grant, beats from exactly two cycles later
  task automatic completion_step();
    if (cpl_grant) begin
      cpl_active = 1'b1;
      grant_cycle = cycle - 1;
      beat_count = 0;
      req_seen_low = 1'b0;
    end
    if (cpl_active && cycle - 1 > grant_cycle && cpl_req)
      fail("cpl_req high while its completion is being sent");
    if (!cpl_req && !cpl_grant)
      req_seen_low = 1'b1;

    if (cpl_active && cycle - 1 >= grant_cycle + 2) begin
      if (!cpl_valid) begin
        fail(beat_count == 0 ? "first completion beat not two cycles after the grant"
                             : "completion beats not on consecutive cycles");
        cpl_active = 1'b0;
      end else begin
        if (beat_count == 0) begin
          beat_tag = cpl_tag;
          beat_status = cpl_status;
          beat_line = '0;
        end else if (cpl_tag != beat_tag || cpl_status != beat_status) begin
          fail("completion tag or status changed between beats");
        end
        if (beat_count < 4)
          beat_line[128*beat_count +: 128] = cpl_data;
        beat_count++;
        if (cpl_last) begin
          finish_completion();
          cpl_active = 1'b0;
        end else if (beat_count >= 4) begin
          fail("read completion longer than four beats");
          cpl_active = 1'b0;
        end
      end
    end else if (cpl_valid) begin
      fail("completion beat without a grant");
    end

    cpl_grant <= 1'b0;
    if (!cpl_grant && grant_enable && cpl_req && !cpl_active && req_seen_low) begin
      if (grant_wait >= grant_delay_max) begin
        cpl_grant <= 1'b1;
        grant_wait = 0;
      end else begin
        grant_wait++;
      end
    end
  endtask

  function automatic void credit_step();
    if (!req_credit)
      return;
    if (since_release <= SWEEP_CYCLES)
      fail($sformatf("request credit %0d cycles after core reset, before the sweep ended", since_release));
    credits++;
    credits_returned++;
    last_credit_cycle = cycle;
    if (first_credit_cycle == 0) begin
      first_credit_cycle = cycle;
      first_credit_since = since_release;
    end
    if (credits_returned > requests_sent + REQUEST_SLOTS)
      fail($sformatf("%0d credits returned for %0d requests and %0d slots", credits_returned, requests_sent,
                     REQUEST_SLOTS));
  endfunction

  task automatic request_step();
    order_t order;
    while (book.orders.size() > 0 && book.orders[0].kind == ORDER_TABLE) begin
      order = book.orders.pop_front();
      map_entry(order.block, order.value[31:0]);
    end
    if (second_beat) begin
      req_valid <= 1'b1;
      req_data <= second_data[511:256];
      req_last <= 1'b1;
      second_beat = 1'b0;
      idle_count = 0;
    end else if (book.orders.size() > 0 && credits > 0 && !hold_sends && idle_count >= 32'(book.orders[0].gap)
                 && !(hold_in_media_reset && !media_rst_n)) begin
      order = book.orders.pop_front();
      send_order(order);
      credits--;
      requests_sent++;
      if (first_send_cycle == 0)
        first_send_cycle = cycle;
      if (log_accepts)
        accept_log.push_back(cycle);
      idle_count = 0;
    end else begin
      drive_idle();
      idle_count++;
    end
  endtask

  always @(posedge core_clk) begin
    cycle++;
    if (!core_rst_n) begin
      reset_edges++;
      if (!in_core_reset) begin
        in_core_reset = 1'b1;
        clear_spine();
      end
      if (reset_edges > 2 && (req_credit !== 1'b0 || cpl_req !== 1'b0 || cpl_valid !== 1'b0))
        fail("spine output active during core reset");
      drive_idle();
      cpl_grant <= 1'b0;
    end else begin
      if (in_core_reset) begin
        in_core_reset = 1'b0;
        since_release = 0;
      end
      reset_edges = 0;
      since_release++;
      credit_step();
      completion_step();
      request_step();
      if (test_mode_armed && sent_cycle.exists(test_mode_order) && cycle == sent_cycle[test_mode_order] + 3) begin
        test_mode <= 1'b1;
        test_mode_armed = 1'b0;
      end
    end
  end

  // checks on the whole state, run in one place on request

  localparam int CHECK_MEDIA = 1;
  localparam int SNAPSHOT = 2;
  localparam int RECONCILE = 3;
  localparam int CODE_VECTORS = 4;
  localparam int RECORD_CHECK = 5;

  int service_kind = 0;
  int service_argument = 0;
  string service_note = "";

  // every logical block touched so far, at its present place
  function automatic void check_media(input string when);
    logic [31:0] block;
    logic [511:0] held;
    logic [511:0] expected;
    int mismatches;
    mismatches = 0;
    foreach (shadow_touched[key]) begin
      if (shadow_region_size[key[30:28]] == 0 || key[27:0] >= shadow_region_size[key[30:28]])
        continue;
      block = physical_block(int'(key[30:28]), key[27:0]);
      for (int line = 0; line < 4; line++) begin
        held = u_media.read_line(block, 2'(line));
        expected = model_line(block, 2'(line));
        if (held != expected) begin
          mismatches++;
          if (mismatches <= 3)
            fail($sformatf("%s: media block %h (region %0d offset %0d) line %0d holds\n  %h\n  expected %h", when,
                           block, key[30:28], key[27:0], line, held, expected));
        end
      end
    end
  endfunction

  // after a core reset without a flush, a line written since the last flush
  // may hold any value that it had since then
  function automatic void reconcile_lost_lines();
    logic [31:0] block;
    logic [1:0] line;
    logic [511:0] held;
    bit allowed;
    int lost;
    lost = 0;
    foreach (write_log[i]) begin
      block = write_log[i].key[33:2];
      line = write_log[i].key[1:0];
      held = u_media.read_line(block, line);
      allowed = held == model_line(block, line) || held == flushed.line(block, line);
      foreach (write_log[j])
        if (write_log[j].key == write_log[i].key && write_log[j].value == held)
          allowed = 1'b1;
      if (!allowed)
        fail($sformatf("media block %h line %0d holds a value not written since the last flush", block, line));
      if (held != model_line(block, line))
        lost++;
      shadow.set_line(block, line, held);
    end
    $display("core reset: %0d line writes since the last flush, %0d lines lost", write_log.size(), lost);
    flushed.words = shadow.words;
    write_log.delete();
  endfunction

  logic [279:0] code_vectors [0:127];

  function automatic void check_code_vectors();
    logic [127:0] data;
    int result;
    int count;
    $readmemh("tests/cases/ecc_vectors.hex", code_vectors);
    count = 0;
    for (int i = 0; i < 128; i++) begin
      if (code_vectors[i][279:272] == 8'hFF)
        break;
      result = u_media.decode(code_vectors[i][143:0], data);
      if (result != int'(code_vectors[i][279:272]) || data != code_vectors[i][271:144])
        fail($sformatf("code vector %0d: decoder gives %0d %h", i, result, data));
      if (result == 0 && u_media.encode(data) != code_vectors[i][143:0])
        fail($sformatf("code vector %0d: encoder gives %h", i, u_media.encode(data)));
      count++;
    end
    if (count < 40)
      fail($sformatf("only %0d code vectors read", count));
  endfunction

  function automatic void check_record(input int index);
    logic [1151:0] entry;
    logic [511:0] held;
    entry = records[index];
    held = u_media.read_line(entry[63:32], entry[65:64]);
    if (held != entry[639:128])
      fail($sformatf("record %0d: media block %h line %0d holds\n  %h\n  expected %h", index, entry[63:32],
                     entry[65:64], held, entry[639:128]));
  endfunction

  always @(posedge core_clk) begin
    case (service_kind)
      CHECK_MEDIA: check_media(service_note);
      SNAPSHOT: begin
        flushed.words = shadow.words;
        write_log.delete();
      end
      RECONCILE: reconcile_lost_lines();
      CODE_VECTORS: check_code_vectors();
      RECORD_CHECK: check_record(service_argument);
      default: ;
    endcase
    service_kind = 0;
  end

  task automatic service(input int kind, input string note = "", input int argument = 0);
    service_note = note;
    service_argument = argument;
    service_kind = kind;
    while (service_kind != 0)
      @(posedge core_clk);
  endtask

  // waiting

  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_done(input int unsigned number, input int limit = 20000);
    int waited;
    waited = 0;
    while (!done.exists(number)) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no completion for request %0d after %0d cycles", number, limit));
        return;
      end
    end
  endtask

  task automatic drain(input int limit = 40000);
    int waited;
    waited = 0;
    while (book.orders.size() > 0 || outstanding.size() > 0 || second_beat) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d requests queued and %0d outstanding after %0d cycles", book.orders.size(),
                       outstanding.size(), limit));
        book.orders.delete();
        return;
      end
    end
    @(posedge core_clk);
  endtask

  task automatic read_register(input logic [11:0] index, output logic [63:0] value);
    int unsigned number;
    number = request(CONFIG_READ, BY_INDEX | UNCHECKED, 29'h0, 2'd0, index, 64'h0, 0);
    wait_done(number);
    value = '0;
    if (done_value.exists(number))
      value = done_value[number];
  endtask

  task automatic expect_register(input logic [11:0] index, input logic [63:0] mask, input logic [63:0] value,
                                 input string what);
    logic [63:0] got;
    read_register(index, got);
    if ((got & mask) != (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, index, got, value, mask));
  endtask

  task automatic wait_media_idle(input int limit = 20000);
    int waited;
    waited = 0;
    while (!u_media.idle() || media_out_valid === 1'b1) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail("media channel still busy");
        return;
      end
    end
  endtask

  task automatic wait_moves(input logic [31:0] count, input int limit = 20000);
    logic [63:0] moves;
    moves = '0;
    for (int waited = 0; waited < limit; waited += 40) begin
      read_register(GAP_MOVES, moves);
      if (moves[31:0] == count)
        return;
      cycles(40);
    end
    fail($sformatf("GAP_MOVES reads %0d, expected %0d", moves[31:0], count));
  endtask

  // flush completes only when every open block is in media
  task automatic flush(input string when);
    wait_done(config_write(FLUSH, 64'h0));
    service(CHECK_MEDIA, when);
    service(SNAPSHOT);
  endtask

  task automatic setup_slice(input logic [31:0] table_base, input logic [15:0] idle_limit);
    void'(config_write(TABLE_BASE, 64'(table_base)));
    void'(config_write(IDLE_LIMIT, 64'(idle_limit)));
  endtask

  task automatic define_region(input int region, input logic [31:0] base, input logic [27:0] size);
    void'(config_write(REGION_BASE + 12'(region), 64'(base)));
    void'(config_write(REGION_SIZE + 12'(region), 64'(size)));
  endtask

  // The pending table's depth is a parameter of the slice, so it is found
  // here: the number of open blocks that fit before the first eviction
  // reaches the media port. The blocks must be mapped and in the cache.
  int pending_depth = 16;

  function automatic int media_data_frames();
    return u_media.frame_count(1) + u_media.frame_count(2) + u_media.frame_count(3);
  endfunction

  task automatic find_depth(input logic [28:0] first);
    logic [15:0] limit;
    int frames;
    limit = shadow_idle_limit;
    wait_done(config_write(IDLE_LIMIT, 64'hFFFF));
    wait_media_idle();
    frames = media_data_frames();
    pending_depth = 0;
    for (int i = 0; i < 17; i++) begin
      wait_done(write(first + 29'(i), 2'd0));
      cycles(40);
      if (media_data_frames() != frames)
        break;
      pending_depth = i + 1;
    end
    $display("pending table depth %0d", pending_depth);
    if (pending_depth < 10 || pending_depth > 16)
      fail($sformatf("%0d open blocks fit in the pending table", pending_depth));
    flush("after finding the pending table depth");
    wait_done(config_write(IDLE_LIMIT, 64'(limit)));
  endtask

  task automatic warm(input logic [28:0] first, input int count);
    for (int i = 0; i < count; i++)
      void'(read(first + 29'(i), 2'd0));
    drain();
  endtask

  // resets

  task automatic core_reset(input logic [28:0] probe_block);
    int unsigned probe;
    #(((rand32() % 900) + 20) * 1ps);
    core_rst_n = 1'b0;
    model_reset();
    cycles(8);
    void'(read(probe_block, 2'd0));
    probe = config_read(SLICE_ID);
    cycles(4);
    #(((rand32() % 900) + 20) * 1ps);
    core_rst_n = 1'b1;
    wait_done(probe, 5000);
    if (first_send_cycle != first_credit_cycle)
      fail($sformatf("first request after reset sent %0d cycles after the first credit",
                     first_send_cycle - first_credit_cycle));
    $display("core reset: first credit %0d cycles after release", first_credit_since);
  endtask

  task automatic media_reset(input int hold);
    #(((rand32() % 900) + 20) * 1ps);
    media_rst_n = 1'b0;
    repeat (hold) @(posedge media_clk);
    #(((rand32() % 900) + 20) * 1ps);
    media_rst_n = 1'b1;
  endtask

  // both resets fall before the first clock edge, so that their
  // asynchronous assertion acts from any start state
  initial begin
    #1ps;
    core_rst_n = 1'b0;
    media_rst_n = 1'b0;
  end

  task automatic start_run();
    model_reset();
    cycles(8);
    if (seed % 2 == 0) begin
      media_rst_n = 1'b1;
      cycles(3);
      core_rst_n = 1'b1;
    end else begin
      core_rst_n = 1'b1;
      cycles(3);
      media_rst_n = 1'b1;
    end
    while (credits < REQUEST_SLOTS) begin
      @(posedge core_clk);
      if (since_release > SWEEP_CYCLES + 100) begin
        fail($sformatf("only %0d request credits %0d cycles after reset", credits, since_release));
        break;
      end
    end
    cycles(2);
  endtask

  // background traffic

  bit traffic_on = 1'b0;
  bit traffic_reads_only = 1'b0;
  bit traffic_below_move = 1'b0;
  int traffic_write_percent = 50;
  int traffic_gap_max = 0;
  logic [28:0] traffic_blocks [$];

  task automatic traffic();
    logic [28:0] block;
    logic [31:0] entry;
    while (traffic_on) begin
      if (book.orders.size() < 6 && traffic_blocks.size() > 0) begin
        block = traffic_blocks[rand_below(traffic_blocks.size())];
        entry = model_entry(block);
        if (!traffic_reads_only && rand_below(100) < traffic_write_percent
            && !(traffic_below_move && shadow_region_writes[entry[30:28]] >= 48))
          void'(write(block, 2'(rand_below(4)), int'(rand_below(traffic_gap_max + 1))));
        else
          void'(read(block, 2'(rand_below(4)), int'(rand_below(traffic_gap_max + 1))));
      end
      @(posedge core_clk);
    end
  endtask

  task automatic start_traffic();
    traffic_on = 1'b1;
    fork
      traffic();
    join_none
  endtask

  // workload: credit loop, burst rate and sustained rate
  // The sustained part takes its blocks in turn, so that a block comes back
  // only after 63 others and never waits on its own pending entry.
  localparam int SUSTAINED_BLOCKS = 64;
  localparam int SUSTAINED_PICKS = 512;
  localparam int SUSTAINED_SETTLE = 32;

  // two thirds of the buffer port bound of 1/8.25 lines per cycle
  localparam real SUSTAINED_FLOOR = 0.081;

  task automatic test_workload();
    real interval;
    int unsigned start_cycle;
    int unsigned start_lines;
    int unsigned number;
    int loop_cycles;
    int worst_loop;
    logic [28:0] block;
    real rate;
    logic [63:0] misses_before;
    logic [63:0] misses_after;

    setup_slice(32'h0000_0100, 16'd64);
    define_region(0, 32'h0000_1000, 28'd2048);
    define_region(1, 32'h0001_0000, 28'd2048);
    for (int i = 0; i < 256; i++)
      map_block(29'h400 + 29'(i), i % 2, 28'(i / 2));
    warm(29'h400, SUSTAINED_BLOCKS);
    warm(29'h4C0, 17);
    find_depth(29'h4C0);

    // DR-03: credit loop of a lone write and a lone read
    worst_loop = 0;
    for (int kind = 0; kind < 2; kind++) begin
      cycles(20);
      number = kind == 0 ? write(29'h420, 2'd1) : read(29'h421, 2'd2);
      wait_done(number);
      while (credits < REQUEST_SLOTS)
        @(posedge core_clk);
      loop_cycles = int'(last_credit_cycle) - int'(sent_cycle[number]);
      if (loop_cycles > worst_loop)
        worst_loop = loop_cycles;
    end
    $display("FIGURE credit_loop_cycles %0d", worst_loop);
    if (worst_loop > CREDIT_LOOP_LIMIT)
      fail($sformatf("credit loop of %0d cycles, more than %0d", worst_loop, CREDIT_LOOP_LIMIT));
    flush("before the burst");
    wait_media_idle();
    expect_register(STATUS, 64'h11F, 64'h000, "pending table empty before the burst");
    cycles(20);

    // DR-04: burst of table hits to distinct blocks
    hold_sends = 1'b1;
    for (int i = 0; i < pending_depth; i++) begin
      if (i % 2 == 0)
        void'(read(29'h400 + 29'(i), 2'(i % 4)));
      else
        void'(write(29'h400 + 29'(i), 2'(i % 4)));
    end
    accept_log.delete();
    log_accepts = 1'b1;
    @(posedge core_clk);
    hold_sends = 1'b0;
    drain();
    log_accepts = 1'b0;
    interval = real'(accept_log[pending_depth - 1] - accept_log[0]) / real'(pending_depth - 1);
    $display("FIGURE issue_interval_cycles %0.2f", interval);

    // sustained: table hits only, reads and full-block writes
    flush("after the burst");
    read_register(TABLE_MISSES, misses_before);
    u_media.set_latency(40);
    start_lines = lines_accepted;
    for (int pick = 0; pick < SUSTAINED_PICKS; pick++) begin
      block = 29'h400 + 29'(pick % SUSTAINED_BLOCKS);
      if (rand_below(5) == 0)
        for (int line = 0; line < 4; line++)
          void'(write(block, 2'(line)));
      else
        void'(read(block, 2'(rand_below(4))));
    end
    while (lines_accepted < start_lines + SUSTAINED_SETTLE)
      @(posedge core_clk);
    start_cycle = cycle;
    start_lines = lines_accepted;
    $display("FIGURE sustained_start_ns %0.1f", $realtime);
    while (book.orders.size() > 0 || second_beat)
      @(posedge core_clk);
    rate = real'(lines_accepted - start_lines) / real'(cycle - start_cycle);
    $display("FIGURE sustained_end_ns %0.1f", $realtime);
    $display("FIGURE sustained_lines_per_cycle %0.3f", rate);
    if (rate < SUSTAINED_FLOOR)
      fail($sformatf("sustained rate %0.3f lines per cycle, below the floor of %0.3f", rate, SUSTAINED_FLOOR));
    drain();
    read_register(TABLE_MISSES, misses_after);
    if (misses_after != misses_before)
      fail($sformatf("%0d table misses in the sustained workload", misses_after - misses_before));
    flush("after the sustained workload");
  endtask

  // ordering cases of the pending table

  function automatic int fill_and_write_frames();
    return u_media.frame_count(MEDIA_BLOCK_READ) + u_media.frame_count(MEDIA_BLOCK_WRITE);
  endfunction

  // media block of the first header of a command since the log was cleared, else 0
  function automatic logic [31:0] first_header(input int command);
    foreach (u_media.header_log[i])
      if (u_media.header_log[i][3:0] == 4'(command))
        return u_media.header_log[i][39:8];
    return '0;
  endfunction

  task automatic wait_open_blocks(input int count);
    logic [63:0] status;
    status = '0;
    for (int waited = 0; waited < 5000; waited += 20) begin
      read_register(STATUS, status);
      if (int'(status[4:0]) == count)
        return;
      cycles(20);
    end
    fail($sformatf("%0d pending entries, expected %0d open blocks", status[4:0], count));
  endtask

  // Every entry but the ones from first to first + count - 1 holds an open
  // block, and count reads of new blocks arrive back to back. Each finds a
  // free entry, so no open block may be filled or written back.
  task automatic last_free_entries(input logic [28:0] base, input int first, input int count);
    int frames;

    // a new size restarts the write count, which keeps gap moves out
    wait_done(config_write(REGION_SIZE, 64'd512));
    for (int i = 0; i < pending_depth; i++)
      void'(write(base + 29'(i), 2'd0));
    for (int i = first; i < first + count; i++)
      for (int line = 1; line < 4; line++)
        void'(write(base + 29'(i), 2'(line)));
    drain();
    wait_open_blocks(pending_depth - count);
    frames = fill_and_write_frames();

    hold_sends = 1'b1;
    for (int i = 0; i < count; i++)
      void'(read(base + 29'(32 + i), 2'(first + i)));
    cycles(1);
    hold_sends = 1'b0;
    drain();
    wait_open_blocks(pending_depth - count);
    if (fill_and_write_frames() != frames)
      fail($sformatf("%0d reads into %0d free entries from entry %0d closed an open block", count, count, first));
    flush($sformatf("after reads into %0d free entries from entry %0d", count, first));
  endtask

  // Every entry holds an open block, and the blocks in entries 0 to busy - 1
  // wait for line reads that the device answers late, in entry order. A
  // read of a new block that finds no free entry must close the lowest open
  // block with no media command in flight, and with none such the block
  // whose line read ends first, without waiting for another.
  task automatic busy_open_entries(input logic [28:0] base, input int busy);
    logic [31:0] expected;
    logic [31:0] block;

    wait_done(config_write(REGION_SIZE, 64'd512));
    for (int i = 0; i < pending_depth; i++)
      void'(write(base + 29'(i), 2'd0));
    drain();
    wait_open_blocks(pending_depth);
    u_media.set_latency(400);
    u_media.header_log.delete();
    for (int i = 0; i < busy; i++)
      void'(read(base + 29'(i), 2'd2));
    cycles(40);
    void'(read(base + 29'd33, 2'd1));
    for (int waited = 0; waited < 2000 && first_header(MEDIA_BLOCK_READ) == 0; waited++)
      @(posedge core_clk);
    block = first_header(MEDIA_BLOCK_READ);
    expected = physical_block(0, 28'(busy < pending_depth ? busy : 0));
    if (block != expected)
      fail($sformatf("read into a full table with %0d entries waiting for line reads filled media block %h first, expected %h",
                     busy, block, expected));
    drain();
    u_media.set_latency(24);
    flush($sformatf("after closing an open block with %0d entries waiting for line reads", busy));
  endtask

  task automatic test_ordering();
    logic [28:0] base;
    logic [31:0] block;
    int started;
    int unsigned completed;

    setup_slice(32'h0000_0200, 16'd4000);
    define_region(0, 32'h0000_1000, 28'd512);
    base = 29'h800;
    for (int i = 0; i < 64; i++)
      map_block(base + 29'(i), 0, 28'(i));
    warm(base, 64);
    find_depth(base);

    // DR-01: back-to-back allocations with entries 0 to 4 taken
    for (int i = 0; i < 5; i++)
      void'(write(base + 29'(i), 2'd0));
    drain();
    hold_sends = 1'b1;
    for (int i = 10; i < 13; i++)
      void'(read(base + 29'(i), 2'd1));
    for (int i = 13; i < 16; i++)
      void'(write(base + 29'(i), 2'd3));
    for (int i = 10; i < 16; i++)
      void'(read(base + 29'(i), 2'(i % 4)));
    cycles(2);
    hold_sends = 1'b0;
    drain();
    for (int i = 0; i < 5; i++)
      void'(read(base + 29'(i), 2'd0));
    for (int i = 13; i < 16; i++)
      void'(read(base + 29'(i), 2'd3));
    drain();
    flush("after back-to-back allocations");

    // DR-01: one free entry left, then two allocations back to back
    for (int i = 16; i < 16 + pending_depth - 1; i++)
      void'(write(base + 29'(i), 2'(i % 4)));
    drain();
    expect_register(STATUS, 64'h01F, 64'(pending_depth - 1), "pending entries with one free");
    hold_sends = 1'b1;
    void'(read(base + 29'd40, 2'd0));
    void'(read(base + 29'd41, 2'd1));
    void'(write(base + 29'd16, 2'd1));
    void'(write(base + 29'd42, 2'd2));
    void'(read(base + 29'd42, 2'd2));
    cycles(2);
    hold_sends = 1'b0;
    drain();
    for (int i = 16; i < 16 + pending_depth - 1; i++)
      void'(read(base + 29'(i), 2'(i % 4)));
    drain();
    flush("after allocation into the last free entry");

    // DR-02: write during write-back, and read during write-back
    u_media.set_latency(150);
    for (int round = 0; round < 2; round++) begin
      block = physical_block(0, 28'(44 + round));
      started = u_media.write_frames_started(block);
      for (int line = 0; line < 4; line++)
        void'(write(base + 29'(44 + round), 2'(line)));
      for (int waited = 0; waited < 4000 && u_media.write_frames_started(block) == started; waited++)
        @(posedge media_clk);
      if (u_media.write_frames_started(block) == started)
        fail("a block with all four lines present was not written back");
      if (round == 0) begin
        void'(write(base + 29'd44, 2'd0));
        void'(read(base + 29'd44, 2'd0));
      end else begin
        void'(read(base + 29'd45, 2'd2));
        void'(write(base + 29'd45, 2'd2));
        void'(read(base + 29'd45, 2'd2));
      end
      drain();
    end
    flush("after writes during write-back");

    // DR-02: write after a read of an absent line, in a closed and in an open block
    hold_sends = 1'b1;
    void'(read(base + 29'd46, 2'd1));
    void'(write(base + 29'd46, 2'd1));
    void'(read(base + 29'd46, 2'd1));
    cycles(1);
    hold_sends = 1'b0;
    drain();
    void'(write(base + 29'd47, 2'd0));
    drain();
    hold_sends = 1'b1;
    void'(read(base + 29'd47, 2'd2));
    void'(write(base + 29'd47, 2'd2));
    void'(read(base + 29'd47, 2'd2));
    void'(write(base + 29'd47, 2'd3));
    cycles(1);
    hold_sends = 1'b0;
    drain();

    // DR-02: read after write of one line, and two writes to one line
    hold_sends = 1'b1;
    void'(write(base + 29'd48, 2'd2));
    void'(read(base + 29'd48, 2'd2));
    void'(read(base + 29'd48, 2'd3));
    void'(write(base + 29'd48, 2'd2));
    void'(write(base + 29'd48, 2'd2));
    void'(read(base + 29'd48, 2'd2));
    cycles(1);
    hold_sends = 1'b0;
    drain();
    flush("after read and write of one line");
    u_media.set_latency(24);

    // DR-08: completion grants withheld, then given
    grant_enable = 1'b0;
    completed = completions;
    for (int i = 0; i < 24; i++)
      void'(read(base + 29'(20 + i), 2'(i % 4)));
    for (int i = 0; i < 4; i++)
      void'(write(base + 29'(50 + i), 2'(i)));
    cycles(1500);
    if (completions != completed)
      fail("completions arrived while grants were withheld");
    $display("grants withheld: %0d requests in the slice, %0d still queued", outstanding.size(), book.orders.size());
    grant_enable = 1'b1;
    drain();
    grant_delay_max = 3;
    for (int i = 0; i < 16; i++)
      void'(read(base + 29'(20 + i), 2'((i + 1) % 4)));
    drain();
    grant_delay_max = 0;
    flush("after withheld grants");

    // DR-01: the last free entries at every position, one and two at a time
    wait_done(config_write(IDLE_LIMIT, 64'hFFFF));
    for (int count = 1; count <= 2; count++)
      for (int first = 0; first + count <= pending_depth; first++)
        last_free_entries(base, first, count);

    // Read entries below the open blocks wait for their withheld
    // completions. A read of a new block then finds no free entry and must
    // close the lowest open block, since no read entry can retire.
    for (int reads = 1; reads < pending_depth; reads++) begin
      wait_done(config_write(REGION_SIZE, 64'd512));
      grant_enable = 1'b0;
      for (int i = 0; i < reads; i++)
        void'(read(base + 29'(20 + i), 2'(i % 4)));
      for (int i = reads; i < pending_depth; i++)
        void'(write(base + 29'(i), 2'd0));
      cycles(300);
      block = physical_block(0, 28'(reads));
      started = u_media.write_frames_started(block);
      void'(read(base + 29'd33, 2'd1));
      for (int waited = 0; waited < 3000 && u_media.write_frames_started(block) == started; waited++)
        @(posedge core_clk);
      if (u_media.write_frames_started(block) == started)
        fail($sformatf("a read that found no free entry did not close the open block in entry %0d", reads));
      grant_enable = 1'b1;
      drain();
      flush("after closing the lowest open block");
    end

    // two reads of absent lines of one block back to back, with the block
    // in each entry in turn
    wait_done(config_write(REGION_SIZE, 64'd512));
    for (int i = 0; i < pending_depth; i++) begin
      hold_sends = 1'b1;
      void'(read(base + 29'(40 + i), 2'd0));
      void'(read(base + 29'(40 + i), 2'd3));
      cycles(1);
      hold_sends = 1'b0;
      drain();
      wait_done(write(base + 29'(i), 2'd1));
    end
    flush("after back-to-back reads of absent lines");

    busy_open_entries(base, 1);
    busy_open_entries(base, pending_depth);
    wait_done(config_write(IDLE_LIMIT, 64'd4000));
  endtask

  // gap moves: a full rotation of a small region, and a move with the table full

  // a block of the wide region, counted on from the moving one, so that the
  // blocks of a test never meet the moving block whatever the pointers
  function automatic logic [27:0] beside(input logic [27:0] moving, input int step);
    return 28'((int'(moving) + 1 + step) % 32);
  endfunction

  task automatic test_gap();
    logic [28:0] small_blocks;
    logic [28:0] wide_blocks;
    logic [27:0] moving;
    int planned;
    int prefill;
    int others [3];
    int spacing [12] = '{0, 3, 7, 12, 18, 25, 33, 42, 2, 9, 15, 28};

    setup_slice(32'h0000_0300, 16'd1500);
    define_region(1, 32'h0000_2000, 28'd2);
    define_region(2, 32'h0000_3000, 28'd32);
    small_blocks = 29'hC00;
    wide_blocks = 29'hC40;
    for (int i = 0; i < 2; i++)
      map_block(small_blocks + 29'(i), 1, 28'(i));
    for (int i = 0; i < 32; i++)
      map_block(wide_blocks + 29'(i), 2, 28'(i));
    define_region(3, 32'h0000_4000, 28'd32);
    for (int i = 0; i < 17; i++)
      map_block(29'hC80 + 29'(i), 3, 28'(i));
    warm(small_blocks, 2);
    warm(wide_blocks, 32);
    warm(29'hC80, 17);
    find_depth(29'hC80);

    // DR-06: twelve moves of a two-block region pass the wrap at gap 0
    // four times, so that the start pointer wraps too. A write to the
    // moving block follows the move's trigger by 0 to 42 cycles, so that
    // some land before the move's decision and some after it. In odd moves
    // the trigger is itself a write to the moving block, which the move
    // must then wait for.
    u_media.set_latency(80);
    planned = 0;
    for (int move = 0; move < 12; move++) begin
      while (planned % MOVE_WRITES != MOVE_WRITES - 1) begin
        if (rand_below(4) == 0)
          void'(read(small_blocks + 29'(rand_below(2)), 2'(rand_below(4))));
        void'(write(small_blocks + 29'(rand_below(2)), 2'(rand_below(4))));
        planned++;
        while (book.orders.size() > 8)
          @(posedge core_clk);
      end
      drain();
      cycles(400);
      expect_register(STATUS, 64'h100, 64'h000, "gap move active before the 64th write");
      expect_register(GAP_MOVES, 64'hFFFF_FFFF, 64'(shadow_gap_moves), "gap moves before the 64th write");
      moving = moving_offset(1);
      hold_sends = 1'b1;
      if (move % 2 == 1)
        void'(write(small_blocks + 29'(moving), 2'd3));
      else
        void'(write(small_blocks + 29'((moving + 28'd1) % 28'd2), 2'd1));
      void'(write(small_blocks + 29'(moving), 2'(move % 4), spacing[move]));
      void'(read(small_blocks + 29'(moving), 2'(move % 4)));
      void'(read(small_blocks + 29'(moving), 2'((move + 2) % 4)));
      planned += 2;
      cycles(1);
      hold_sends = 1'b0;
      drain();
      wait_moves(shadow_gap_moves);
      void'(config_read(REGION_START + 12'd1));
      void'(config_read(REGION_GAP + 12'd1));
      drain();
      $display("gap move %0d: start %0d gap %0d", move + 1, shadow_region_start[1], shadow_region_gap[1]);
    end
    u_media.set_latency(24);
    for (int i = 0; i < 8; i++)
      void'(read(small_blocks + 29'(i / 4), 2'(i % 4)));
    drain();
    flush("after a full gap rotation");

    // DR-05: the move's trigger arrives with every pending entry open
    prefill = (MOVE_WRITES - int'(shadow_region_writes[2] + pending_depth) % MOVE_WRITES) % MOVE_WRITES;
    for (int i = 0; i < prefill; i++)
      void'(write(wide_blocks + 29'(i / 4), 2'(i % 4)));
    flush("before the move with the table full");
    moving = moving_offset(2);
    hold_sends = 1'b1;
    for (int i = 0; i < pending_depth; i++)
      void'(write(wide_blocks + 29'(i == 4 ? moving : beside(moving, i)), 2'(i % 4)));
    void'(read(wide_blocks + 29'(moving), 2'd0));
    void'(read(wide_blocks + 29'(beside(moving, 0)), 2'd0));
    void'(read(wide_blocks + 29'(beside(moving, 1)), 2'd1));
    cycles(1);
    hold_sends = 1'b0;
    cycles(400);
    flush("with the move waiting for an entry");
    wait_moves(shadow_gap_moves);
    void'(config_read(REGION_START + 12'd2));
    void'(config_read(REGION_GAP + 12'd2));
    expect_register(STATUS, 64'h100, 64'h000, "no gap move active after the move");
    for (int i = 0; i < 32; i++)
      void'(read(wide_blocks + 29'(i), 2'(i % 4)));
    drain();
    flush("after the move with the table full");

    // DR-05 with DR-06: the table is full of other blocks when the move is
    // decided, and a write to the moving block comes right behind it, then
    // reads of closed blocks that need entries
    prefill = (MOVE_WRITES - int'(shadow_region_writes[2] + pending_depth) % MOVE_WRITES) % MOVE_WRITES;
    for (int i = 0; i < prefill; i++)
      void'(write(wide_blocks + 29'(i / 4), 2'(i % 4)));
    flush("before the second move with the table full");
    moving = moving_offset(2);
    hold_sends = 1'b1;
    for (int i = 0; i < pending_depth; i++)
      void'(write(wide_blocks + 29'(beside(moving, i)), 2'(i % 4)));
    void'(write(wide_blocks + 29'(moving), 2'd1));
    void'(read(wide_blocks + 29'(moving), 2'd1));
    for (int i = 0; i < 4; i++)
      void'(read(wide_blocks + 29'(beside(moving, pending_depth + i)), 2'd0));
    cycles(1);
    hold_sends = 1'b0;
    cycles(1500);
    flush("with the second move waiting for an entry");
    wait_moves(shadow_gap_moves);
    void'(config_read(REGION_GAP + 12'd2));
    for (int i = 0; i < 32; i++)
      void'(read(wide_blocks + 29'(i), 2'((i + 1) % 4)));
    drain();
    flush("after the second move with the table full");

    // The source of the next move lies below the start pointer, so its
    // logical offset wraps. That block is open, as are three others. The
    // move must close the block it wants and no other, and finish long
    // before the longest idle limit could close anything.
    define_region(4, 32'h0000_5000, 28'd32);
    void'(config_write(REGION_START + 12'd4, 64'd15));
    void'(config_write(REGION_GAP + 12'd4, 64'd5));
    for (int i = 0; i < 32; i++)
      map_block(29'hD00 + 29'(i), 4, 28'(i));
    warm(29'hD00, 32);
    wait_done(config_write(IDLE_LIMIT, 64'hFFFF));
    for (int i = 0; i < MOVE_WRITES - 4; i++)
      void'(write(29'hD00 + 29'(10 + (i / 4) % 5), 2'(i % 4)));
    flush("before the move below the start pointer");
    moving = moving_offset(4);
    for (int i = 1; i < 4; i++)
      others[i - 1] = u_media.write_frames_started(physical_block(4, 28'(i)));
    void'(write(29'hD00 + 29'(moving), 2'd1));
    for (int i = 1; i < 4; i++)
      void'(write(29'hD00 + 29'(i), 2'(i)));
    drain();
    wait_moves(shadow_gap_moves, 4000);
    for (int i = 1; i < 4; i++)
      if (u_media.write_frames_started(physical_block(4, 28'(i))) != others[i - 1])
        fail($sformatf("the move of offset %0d wrote back offset %0d", moving, i));
    expect_register(STATUS, 64'h11F, 64'd3, "open blocks after the move below the start pointer");
    void'(config_read(REGION_START + 12'd4));
    void'(config_read(REGION_GAP + 12'd4));
    flush("after the move below the start pointer");
    for (int i = 0; i < 32; i++)
      void'(read(29'hD00 + 29'(i), 2'(i % 4)));
    drain();

    // the same with the moving block open in the last entry and the table full
    for (int i = 0; i < MOVE_WRITES - 11; i++)
      void'(write(29'hD00 + 29'((i / 4) % 4), 2'(i % 4)));
    flush("before the move with the moving block in the last entry");
    moving = moving_offset(4);
    for (int i = 10; i < 19; i++)
      void'(write(29'hD00 + 29'(i), 2'd0));
    void'(write(29'hD00 + 29'(moving), 2'd2));
    void'(write(29'hD00 + 29'd10, 2'd1));
    drain();
    wait_moves(shadow_gap_moves, 4000);
    flush("after the move with the moving block in the last entry");
    for (int i = 0; i < 32; i++)
      void'(read(29'hD00 + 29'(i), 2'((i + 2) % 4)));
    drain();
    wait_done(config_write(IDLE_LIMIT, 64'd1500));
  endtask

  // core reset in mid-traffic, with and without a flush, and during a write-back frame

  task automatic configure_reset_test();
    setup_slice(32'h0000_0400, 16'd200);
    define_region(0, 32'h0000_1000, 28'd256);
    define_region(3, 32'h0000_4000, 28'd64);
    drain();
  endtask

  task automatic read_all_lines();
    foreach (traffic_blocks[i])
      for (int line = 0; line < 4; line++)
        void'(read(traffic_blocks[i], 2'(line)));
    drain();
  endtask

  task automatic test_core_reset();
    int unsigned number;
    logic [28:0] block;
    int aborts;

    configure_reset_test();
    traffic_blocks.delete();
    for (int i = 0; i < 40; i++) begin
      map_block(29'h1000 + 29'(i), 0, 28'(i));
      traffic_blocks.push_back(29'h1000 + 29'(i));
    end
    for (int i = 0; i < 20; i++) begin
      map_block(29'h1040 + 29'(i), 3, 28'(i));
      traffic_blocks.push_back(29'h1040 + 29'(i));
    end
    warm(29'h1000, 40);
    warm(29'h1040, 20);
    traffic_below_move = 1'b1;
    traffic_write_percent = 60;

    // DR-07: flush in mid-traffic, core reset as it completes, with reads
    // still in flight whose responses come after the sweep
    u_media.set_latency(300);
    traffic_reads_only = 1'b0;
    start_traffic();
    cycles(600);
    traffic_reads_only = 1'b1;
    number = config_write(FLUSH, 64'h0);
    wait_done(number, 30000);
    traffic_on = 1'b0;
    service(CHECK_MEDIA, "at the flush before a core reset");
    service(SNAPSHOT);
    core_reset(29'h1000);
    u_media.set_latency(24);
    configure_reset_test();
    service(RECONCILE);
    service(CHECK_MEDIA, "after a core reset that followed a flush");
    read_all_lines();

    // DR-07: core reset in mid-traffic without a flush, with some blocks
    // written back by their idle limit and others still open
    u_media.set_latency(60);
    traffic_reads_only = 1'b0;
    start_traffic();
    cycles(900 + int'(rand_below(300)));
    traffic_on = 1'b0;
    core_reset(29'h1041);
    u_media.set_latency(24);
    configure_reset_test();
    service(RECONCILE);
    service(CHECK_MEDIA, "after a core reset without a flush");
    read_all_lines();
    flush("after a core reset without a flush");

    // DR-11: core reset while a write-back frame is on the media port
    u_media.set_ready_pattern(16'h1111);
    block = 29'h1005;
    for (int line = 0; line < 4; line++)
      void'(write(block, 2'(line)));
    for (int waited = 0; waited < 4000 && !(u_media.in_frame && u_media.frame_beats >= 5); waited++)
      @(posedge media_clk);
    if (!(u_media.in_frame && u_media.frame_beats >= 5))
      fail("no write-back frame on the media port to cut");
    aborts = u_media.aborts;
    core_reset(29'h1006);
    if (u_media.aborts != aborts + 1)
      fail($sformatf("write-back frame cut by a core reset ended with %0d abort beats", u_media.aborts - aborts));
    if (u_media.in_frame)
      fail("media device still inside the cut write-back frame");
    u_media.set_ready_pattern(16'hFFFF);
    configure_reset_test();
    service(RECONCILE);
    service(CHECK_MEDIA, "after a core reset during a write-back frame");
    read_all_lines();
    for (int line = 0; line < 4; line++)
      void'(write(block, 2'(line)));
    void'(read(block, 2'd2));
    drain();
    flush("after the frame cut by a core reset");
  endtask

  // media reset alone, in mid-traffic and while idle

  task automatic test_media_reset();
    int unsigned number;

    setup_slice(32'h0000_0500, 16'd300);
    define_region(0, 32'h0000_1000, 28'd256);
    define_region(4, 32'h0000_5000, 28'd128);
    traffic_blocks.delete();
    for (int i = 0; i < 48; i++) begin
      map_block(29'h1400 + 29'(i), 0, 28'(i));
      traffic_blocks.push_back(29'h1400 + 29'(i));
    end
    for (int i = 0; i < 24; i++) begin
      map_block(29'h1440 + 29'(i), 4, 28'(i));
      traffic_blocks.push_back(29'h1440 + 29'(i));
    end
    warm(29'h1400, 48);
    warm(29'h1440, 24);
    u_media.set_latency(60);
    traffic_write_percent = 50;
    traffic_reads_only = 1'b0;
    traffic_below_move = 1'b0;

    // in a write frame, while responses are sent, and at any time
    for (int round = 0; round < 3; round++) begin
      start_traffic();
      cycles(200 + int'(rand_below(300)));
      if (round == 0)
        for (int waited = 0; waited < 3000 && !u_media.in_frame; waited++)
          @(posedge media_clk);
      if (round == 1)
        for (int waited = 0; waited < 3000 && !u_media.sending; waited++)
          @(posedge media_clk);
      media_reset(10);
      traffic_on = 1'b0;
      cycles(100);
    end

    // while idle, with STATUS read during it and a request in the first core
    // cycle after it ends
    drain();
    #(((rand32() % 900) + 20) * 1ps);
    media_rst_n = 1'b0;
    cycles(40);
    expect_register(STATUS, 64'h200, 64'h000, "media channel in reset");
    hold_in_media_reset = 1'b1;
    number = read(29'h1400 + 29'(rand_below(48)), 2'(rand_below(4)));
    cycles(10);
    #(((rand32() % 900) + 20) * 1ps);
    media_rst_n = 1'b1;
    wait_done(number);
    hold_in_media_reset = 1'b0;
    cycles(20);
    expect_register(STATUS, 64'h200, 64'h200, "media channel out of reset");
    drain();
    flush("after media resets");
  endtask

  // table misses, status 2 cases and the (144,128) code

  task automatic test_table_ecc();
    logic [28:0] blocks [10];
    int table_reads;
    int replacement_order [10] = '{8, 9, 6, 7, 4, 10, 11, 8, 5, 6};

    service(CODE_VECTORS);
    setup_slice(32'h00AB_C000, 16'd64);
    define_region(0, 32'h0000_1000, 28'd128);
    define_region(2, 32'h0000_2000, 28'd0);
    define_region(5, 32'h0000_6000, 28'd8);
    blocks = '{29'h0000005, 29'h1FFFFFFF, 29'h00000C3, 29'h0123456, 29'h0000006,
               29'h0000040, 29'h0000041, 29'h0000042, 29'h0000043, 29'h0000007};
    map_block(blocks[0], 0, 28'd5);
    map_block(blocks[1], 0, 28'd6);
    map_block(blocks[2], 0, 28'd7);
    map_block(blocks[3], 0, 28'd8);
    map_block(blocks[4], 0, 28'd9, 1'b0);
    map_block(blocks[5], 2, 28'd0);
    map_block(blocks[6], 5, 28'd8);
    map_block(blocks[7], 5, 28'd7);
    map_block(blocks[8], 7, 28'd0);
    map_block(blocks[9], 0, 28'd127);
    for (int i = 0; i < 16; i++)
      map_block(29'h00F_0000 + 29'(i), 0, 28'(20 + i));
    drain();

    // misses: four blocks never looked up, then the same four again
    wait_done(config_write(TABLE_MISSES, 64'h0));
    table_reads = u_media.frame_count(MEDIA_TABLE_READ);
    for (int i = 0; i < 4; i++)
      void'(read(blocks[i], 2'(i)));
    drain();
    for (int i = 0; i < 4; i++)
      void'(read(blocks[i], 2'(3 - i)));
    drain();
    expect_register(TABLE_MISSES, 64'hFFFF_FFFF, 64'd4, "table misses of four new blocks");
    if (u_media.frame_count(MEDIA_TABLE_READ) - table_reads != 4)
      fail($sformatf("%0d table reads for four misses", u_media.frame_count(MEDIA_TABLE_READ) - table_reads));

    // invalid entry, region of size zero, offset beyond the region, unused region
    for (int i = 4; i < 10; i++) begin
      void'(read(blocks[i], 2'd1));
      void'(write(blocks[i], 2'd1));
      void'(read(blocks[i], 2'd1));
    end
    drain();

    // six blocks in one set of four ways, read twice round
    for (int i = 0; i < 6; i++)
      map_block(29'h0040_0037 + 29'(i << 8), 0, 28'(40 + i));
    for (int i = 0; i < 12; i++)
      void'(read(29'h0040_0037 + 29'((i % 6) << 8), 2'(i % 4)));
    drain();

    // Replacement in one set: four fills into empty ways, four into full
    // ones that take the ways in counter order, the latest four again, and
    // then a counter that wraps. Requests wait for each other at first, and
    // then arrive back to back behind their misses.
    for (int i = 0; i < 12; i++)
      map_block(29'h0000_015A + 29'(i << 8), 0, 28'(60 + i));
    drain();
    wait_done(config_write(TABLE_MISSES, 64'h0));
    for (int i = 0; i < 8; i++)
      wait_done(read(29'h0000_015A + 29'(i << 8), 2'(i % 4)));
    for (int i = 4; i < 8; i++)
      wait_done(read(29'h0000_015A + 29'(i << 8), 2'((i + 1) % 4)));
    expect_register(TABLE_MISSES, 64'hFFFF_FFFF, 64'(shadow_table_misses), "table misses in a full set");
    foreach (replacement_order[i])
      wait_done(read(29'h0000_015A + 29'(replacement_order[i] << 8), 2'(i % 4)));
    expect_register(TABLE_MISSES, 64'hFFFF_FFFF, 64'(shadow_table_misses), "table misses as the counter wraps");
    hold_sends = 1'b1;
    foreach (replacement_order[i])
      void'(read(29'h0000_015A + 29'(replacement_order[i] << 8), 2'((i + 2) % 4)));
    cycles(1);
    hold_sends = 1'b0;
    drain();
    expect_register(TABLE_MISSES, 64'hFFFF_FFFF, 64'(shadow_table_misses), "table misses back to back");

    // back-to-back misses, one of them a write
    hold_sends = 1'b1;
    void'(write(29'h00F_0000, 2'd1));
    void'(read(29'h00F_0001, 2'd0));
    void'(read(29'h00F_0002, 2'd3));
    void'(write(29'h00F_0003, 2'd0));
    void'(read(29'h00F_0003, 2'd0));
    void'(read(29'h00F_0000, 2'd1));
    cycles(1);
    hold_sends = 1'b0;
    drain();
    flush("after table misses");

    // the writes answered with status 2 reached no media block
    if (u_media.write_frames_started(32'h0000_6008) + u_media.write_frames_started(32'h0000_2000)
        + u_media.write_frames_started(32'h0000_1009) + u_media.write_frames_started(32'h0000_0000) != 0)
      fail("a write answered with status 2 reached media");
    for (int i = 4; i < 16; i++)
      void'(read(29'h00F_0000 + 29'(i), 2'd2));
    drain();
    wait_media_idle();

    // corrected words at every symbol position, data and check symbols
    wait_done(config_write(ERR_CORRECTED, 64'hFFFF));
    wait_done(config_write(ERR_UNCORRECTED, 64'h1));
    for (int i = 0; i < 9; i++) begin
      wait_media_idle();
      u_media.inject_errors(1, 4);
      wait_done(read(29'h00F_0004 + 29'(i), 2'd0));
      if (u_media.inject_count != 0)
        fail("the slice did not read the corrupted words");
    end
    shadow_err_corrected = 16'd36;
    void'(config_read(ERR_CORRECTED));
    void'(config_read(ERR_UNCORRECTED));
    drain();

    // an uncorrectable word gives status 1 and the word as read
    wait_media_idle();
    u_media.inject_errors(2, 1);
    wait_done(request(READ, UNCORRECTABLE, 29'h00F_000A, 2'd0, 12'h0, 64'h0, 0));
    shadow_err_uncorrected = 16'd1;
    void'(config_read(ERR_UNCORRECTED));
    void'(read(29'h00F_000A, 2'd0));
    drain();
    void'(config_write(ERR_CORRECTED, 64'h1234));
    void'(config_write(ERR_UNCORRECTED, 64'h0));
    void'(config_read(ERR_CORRECTED));
    void'(config_read(ERR_UNCORRECTED));
    drain();
    flush("after code errors");
  endtask

  // configuration registers

  task automatic read_every_register();
    void'(config_read(SLICE_ID));
    void'(config_read(TABLE_BASE));
    void'(config_read(IDLE_LIMIT));
    void'(config_read(FLUSH));
    void'(config_read(ERR_CORRECTED));
    void'(config_read(ERR_UNCORRECTED));
    void'(config_read(GAP_MOVES));
    for (int r = 0; r < 8; r++) begin
      void'(config_read(REGION_BASE + 12'(r)));
      void'(config_read(REGION_SIZE + 12'(r)));
      void'(config_read(REGION_START + 12'(r)));
      void'(config_read(REGION_GAP + 12'(r)));
    end
    drain();
  endtask

  task automatic write_every_register(input logic [63:0] value);
    void'(config_write(TABLE_BASE, value));
    void'(config_write(IDLE_LIMIT, value));
    void'(config_write(ERR_CORRECTED, value));
    void'(config_write(ERR_UNCORRECTED, value));
    void'(config_write(GAP_MOVES, value));
    void'(config_write(TABLE_MISSES, value));
    for (int r = 0; r < 8; r++) begin
      void'(config_write(REGION_BASE + 12'(r), value ^ 64'(r)));
      void'(config_write(REGION_SIZE + 12'(r), value ^ 64'(r << 4)));
      void'(config_write(REGION_START + 12'(r), value ^ 64'(r << 8)));
      void'(config_write(REGION_GAP + 12'(r), value ^ 64'(r << 12)));
    end
    drain();
  endtask

  task automatic test_config();
    logic [11:0] unsupported [12];
    logic [11:0] reserved [5];
    logic [31:0] physical;
    int started;
    int unsigned written;
    int unsigned waited;
    logic [511:0] kept;

    // values after reset
    read_every_register();
    expect_register(STATUS, 64'h31F, 64'h200, "STATUS after reset");
    expect_register(TABLE_MISSES, 64'hFFFF_FFFF, 64'h0, "TABLE_MISSES after reset");

    // widths and side effects
    write_every_register('1);
    read_every_register();
    write_every_register(64'hA5C3_5A3C_96E1_0F78);
    read_every_register();
    void'(config_write(REGION_START + 12'd3, 64'd5));
    void'(config_write(REGION_GAP + 12'd3, 64'd7));
    void'(config_write(REGION_SIZE + 12'd3, 64'd16));
    void'(config_read(REGION_START + 12'd3));
    void'(config_read(REGION_GAP + 12'd3));
    drain();
    expect_register(TABLE_MISSES, 64'hFFFF_FFFF, 64'h0, "TABLE_MISSES after a write");

    // key window, unsupported indices, read-only registers
    reserved = '{12'h100, 12'h101, 12'h17F, 12'h180, 12'h1FF};
    foreach (reserved[i]) begin
      void'(config_write(reserved[i], {rand32(), rand32()}));
      void'(config_read(reserved[i]));
    end
    unsupported = '{12'h009, 12'h00A, 12'h00F, 12'h030, 12'h031, 12'h0FF, 12'h200, 12'h2FF, 12'h800,
                    12'hFFF, 12'h038, 12'h0F0};
    foreach (unsupported[i]) begin
      void'(config_write(unsupported[i], {rand32(), rand32()}));
      void'(config_read(unsupported[i]));
    end
    void'(config_write(SLICE_ID, 64'h0));
    void'(config_write(STATUS, 64'hFFFF));
    void'(config_write(FLUSH, 64'hFFFF));
    read_every_register();

    // reserved opcodes, with a line address and with a register address
    for (int opcode = 4; opcode < 8; opcode++) begin
      void'(request(3'(opcode), 4'b0, 29'h40 + 29'(opcode), 2'(opcode), 12'h0, 64'h0, 0));
      void'(request(3'(opcode), BY_INDEX, 29'h0, 2'd0, TABLE_BASE, 64'h0, 0));
    end
    drain();
    read_every_register();

    // an open block is written back after IDLE_LIMIT idle cycles, not before
    write_every_register('0);
    setup_slice(32'h0000_0600, 16'd40);
    define_region(0, 32'h0000_1000, 28'd64);
    for (int i = 0; i < 8; i++)
      map_block(29'h1800 + 29'(i), 0, 28'(i));
    warm(29'h1800, 8);
    wait_media_idle();
    physical = physical_block(0, 28'd1);
    started = u_media.write_frames_started(physical);
    wait_done(write(29'h1801, 2'd2));
    written = cycle;
    waited = 0;
    while (u_media.write_frames_started(physical) == started && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    $display("open block written back %0d cycles after its write completed, idle limit 40", cycle - written);
    if (u_media.write_frames_started(physical) == started)
      fail("open block not written back after the idle limit");
    else if (cycle - written < 32)
      fail($sformatf("open block written back after %0d idle cycles, limit 40", cycle - written));

    // the longest limit keeps blocks open, and the flush writes them back
    wait_done(config_write(IDLE_LIMIT, 64'hFFFF));
    for (int i = 2; i < 5; i++)
      void'(write(29'h1800 + 29'(i), 2'(i)));
    drain();
    cycles(500);
    expect_register(STATUS, 64'h01F, 64'd3, "three open blocks");
    for (int i = 2; i < 5; i++)
      if (u_media.write_frames_started(physical_block(0, 28'(i))) != 0)
        fail($sformatf("block %0d written back before its idle limit", i));
    written = cycle;
    flush("at the flush of three open blocks");
    if (cycle - written > 2000)
      fail($sformatf("flush of three open blocks took %0d cycles", cycle - written));
    expect_register(STATUS, 64'h01F, 64'd0, "no entries after the flush");

    // A write whose intake runs with test_mode high completes, but the
    // buffer's enable is held low, so the open block keeps the line written
    // before it. test_mode rises only after the table read, because a lookup
    // with the table SRAMs held idle gives unknown data.
    physical = physical_block(0, 28'd5);
    wait_done(write(29'h1805, 2'd1));
    kept = model_line(physical, 2'd1);
    test_mode_order = write(29'h1805, 2'd1);
    test_mode_armed = 1'b1;
    wait_done(test_mode_order);
    if (test_mode !== 1'b1)
      fail("test_mode did not rise during the write");
    @(posedge core_clk);
    test_mode <= 1'b0;
    model_set_line(physical, 2'd1, kept);
    cycles(4);
    wait_done(read(29'h1805, 2'd1));
    flush("after a write taken in test mode");
  endtask

  // random traffic from the reference model

  task automatic test_random();
    logic [7:0] kind;

    u_media.set_latency(8 + int'(seed * 13 % 60));
    u_media.set_ready_random(100 - int'(seed * 7 % 40));
    u_media.set_gap_percent(int'(seed * 11 % 25));
    grant_delay_max = int'(seed % 4);
    $readmemh("tests/cases/random_traffic.hex", records);
    for (int i = 0; i < RECORDS; i++) begin
      kind = records[i][7:0];
      if (kind == 8'd0)
        break;
      case (kind)
        8'd1: begin
          void'(request(READ, FROM_RECORD, 29'h0, 2'd0, 12'h0, 64'(i), int'(rand_below(3))));
          while (book.orders.size() > 12)
            @(posedge core_clk);
        end
        8'd2: begin
          void'(book.add(ORDER_TABLE, 3'd0, 4'b0, records[i][92:64], 2'd0, 12'h0, 64'(records[i][159:128]), 0));
        end
        8'd3: drain();
        8'd4: begin
          drain();
          wait_moves(records[i][63:32]);
        end
        8'd5: begin
          drain();
          service(RECORD_CHECK, "", i);
        end
        default: fail($sformatf("record %0d has an unknown kind %0d", i, kind));
      endcase
    end
    drain();
    service(CHECK_MEDIA, "after random traffic");
  endtask

  // core reset with no request until the slice is configured again
  task automatic core_reset_alone();
    #(((rand32() % 900) + 20) * 1ps);
    core_rst_n = 1'b0;
    model_reset();
    cycles(8);
    #(((rand32() % 900) + 20) * 1ps);
    core_rst_n = 1'b1;
    cycles(2);
    while (credits < REQUEST_SLOTS) begin
      @(posedge core_clk);
      if (since_release > SWEEP_CYCLES + 100) begin
        fail($sformatf("only %0d request credits %0d cycles after core reset", credits, since_release));
        break;
      end
    end
  endtask

  // start and gap pointers kept over a core reset by the firmware

  task automatic test_pointer_restore();
    localparam logic [31:0] TABLE_AT = 32'h0000_0700;
    localparam logic [31:0] BASE = 32'h0000_7000;
    localparam logic [27:0] SIZE = 28'd4;
    logic [28:0] first;
    logic [63:0] value;
    logic [27:0] saved_start;
    logic [27:0] saved_gap;
    logic [511:0] line_value;
    logic [63:0] right [16];
    int unsigned numbers [16];
    int wrong;

    first = 29'h1C00;
    setup_slice(TABLE_AT, 16'd100);
    define_region(2, BASE, SIZE);
    for (int i = 0; i < 4; i++)
      map_block(first + 29'(i), 2, 28'(i));
    warm(first, 4);

    // six moves: the gap from 4 down to 0, the wrap to gap 4 with start 1, and one more
    for (int i = 0; i < 6 * MOVE_WRITES; i++) begin
      void'(write(first + 29'(rand_below(4)), 2'(rand_below(4))));
      while (book.orders.size() > 8)
        @(posedge core_clk);
    end
    drain();
    if (shadow_region_start[2] == 0)
      fail("no gap move wrapped and advanced the start pointer");

    // flush, then read the pointers once no move is active. Media is checked
    // only then, because the last move may still run after the flush.
    wait_done(config_write(FLUSH, 64'h0));
    value = '1;
    for (int waited = 0; waited < 5000 && value[8]; waited += 20) begin
      read_register(STATUS, value);
      if (value[8])
        cycles(20);
    end
    if (value[8])
      fail("STATUS bit 8 still high after the flush");
    service(CHECK_MEDIA, "once the flush is done and no move is active");
    service(SNAPSHOT);
    expect_register(GAP_MOVES, 64'hFFFF_FFFF, 64'(shadow_gap_moves), "gap moves before the core reset");
    read_register(REGION_START + 12'd2, value);
    saved_start = value[27:0];
    read_register(REGION_GAP + 12'd2, value);
    saved_gap = value[27:0];
    $display("pointers saved after %0d gap moves: start %0d gap %0d", shadow_gap_moves, saved_start, saved_gap);
    if (saved_start != shadow_region_start[2] || saved_gap != shadow_region_gap[2])
      fail($sformatf("pointers read as start %0d gap %0d, expected start %0d gap %0d", saved_start, saved_gap,
                     shadow_region_start[2], shadow_region_gap[2]));
    for (int i = 0; i < 16; i++) begin
      line_value = model_line(physical_block(2, 28'(i / 4)), 2'(i % 4));
      right[i] = line_value[63:0];
    end

    // core reset, then the table, the region and the kept pointers before any memory request
    core_reset_alone();
    setup_slice(TABLE_AT, 16'd100);
    void'(config_write(REGION_BASE + 12'd2, 64'(BASE)));
    void'(config_write(REGION_SIZE + 12'd2, 64'(SIZE)));
    void'(config_write(REGION_START + 12'd2, 64'(saved_start)));
    void'(config_write(REGION_GAP + 12'd2, 64'(saved_gap)));
    drain();
    service(CHECK_MEDIA, "after the pointers are restored");
    for (int i = 0; i < 16; i++)
      numbers[i] = read(first + 29'(i / 4), 2'(i % 4));
    drain();
    for (int i = 0; i < 16; i++)
      if (!done_value.exists(numbers[i]) || done_value[numbers[i]] != right[i])
        fail($sformatf("line %0d of logical block %0d reads other data than before the core reset", i % 4, i / 4));

    // without the restore the mapping is the one before any move
    core_reset_alone();
    setup_slice(TABLE_AT, 16'd100);
    void'(config_write(REGION_BASE + 12'd2, 64'(BASE)));
    void'(config_write(REGION_SIZE + 12'd2, 64'(SIZE)));
    for (int i = 0; i < 16; i++)
      numbers[i] = request(READ, UNCHECKED, first + 29'(i / 4), 2'(i % 4), 12'h0, 64'h0, 0);
    drain();
    wrong = 0;
    for (int i = 0; i < 16; i++)
      if (!done_value.exists(numbers[i]) || done_value[numbers[i]] != right[i])
        wrong++;
    $display("note: without the pointer restore, %0d of 16 lines read back wrong", wrong);
  endtask

  // media reset in the middle of a response and of a block write frame

  int replay_mark = 0;
  logic [39:0] replay_dropped [$];

  task automatic media_reset_down();
    u_media.dropped_frames.delete();
    #200ps;
    media_rst_n = 1'b0;
    @(posedge media_clk);
    replay_mark = u_media.header_log.size();
    replay_dropped = u_media.dropped_frames;
  endtask

  task automatic media_reset_up(input int hold);
    repeat (hold - 1) @(posedge media_clk);
    #300ps;
    media_rst_n = 1'b1;
  endtask

  // The frames that the device dropped are sent again first and in order.
  // A few older frames may come ahead of them, whose responses were still
  // in the slice's inbound FIFO when the reset cleared it.
  function automatic void check_replay(input string when);
    int size;
    int sent;
    int from;
    bit matched;
    size = replay_dropped.size();
    sent = u_media.header_log.size() - replay_mark;
    if (size == 0) begin
      fail($sformatf("%s: the media reset dropped no frame", when));
      return;
    end
    for (int i = 0; i < size; i++)
      if (replay_dropped[i] != u_media.header_log[replay_mark - size + i])
        fail($sformatf("%s: dropped frame %0d is not among the last frames taken", when, i));
    matched = 1'b0;
    for (int extra = 0; extra <= 4 && !matched; extra++) begin
      from = replay_mark - size - extra;
      if (from < 0 || sent < size + extra)
        continue;
      matched = 1'b1;
      for (int i = 0; i < size + extra; i++)
        if (u_media.header_log[replay_mark + i] != u_media.header_log[from + i])
          matched = 1'b0;
      if (matched)
        $display("%s: %0d frames dropped by the media device, %0d sent again in order", when, size, size + extra);
    end
    if (!matched)
      fail($sformatf("%s: the %0d dropped frames were not sent again first and in order", when, size));
  endfunction

  task automatic test_media_reset_cut();
    logic [28:0] first;
    logic [31:0] filled;
    logic [31:0] written;
    int mark;
    bit found;
    int unsigned released;
    int unsigned first_read;
    int unsigned first_write;

    first = 29'h1E00;
    setup_slice(32'h0000_0800, 16'd40);
    define_region(5, 32'h0000_8000, 28'd64);
    for (int i = 0; i < 32; i++)
      map_block(first + 29'(i), 5, 28'(i));
    warm(first, 32);
    wait_media_idle();

    // an open block closed by its idle limit is filled by a block read
    filled = physical_block(5, 28'd3);
    mark = u_media.header_log.size();
    wait_done(write(first + 29'd3, 2'd1));
    found = 1'b0;
    for (int waited = 0; waited < 3000 && !found; waited++) begin
      @(posedge core_clk);
      for (int i = mark; i < u_media.header_log.size(); i++)
        if (u_media.header_log[i] == {filled, 8'(MEDIA_BLOCK_READ)})
          found = 1'b1;
    end
    if (!found)
      fail("the idle limit started no fill");

    // line reads of other blocks behind the fill, and a read that waits for it
    hold_sends = 1'b1;
    for (int i = 0; i < 3; i++)
      void'(read(first + 29'(8 + i), 2'(i)));
    void'(read(first + 29'd3, 2'd2));
    cycles(1);
    hold_sends = 1'b0;

    // reset once the slice has taken the fourth beat of the fill
    for (int waited = 0; waited < 2000 && !(u_media.sending && u_media.current.command == 3'(MEDIA_BLOCK_READ)
                                            && u_media.beat >= 4); waited++)
      @(negedge media_clk);
    if (!(u_media.sending && u_media.current.command == 3'(MEDIA_BLOCK_READ) && u_media.beat == 4)
        || u_media.current.header[39:8] != filled)
      fail("the fill's fourth beat was not seen");
    @(posedge media_clk);
    media_reset_down();
    media_reset_up(6);
    drain();
    check_replay("fill cut after four beats");
    wait_media_idle();
    flush("after a fill cut by a media reset");
    for (int line = 0; line < 4; line++)
      void'(read(first + 29'd3, 2'(line)));
    drain();

    // a block write frame cut after six data beats, with line reads behind it
    u_media.set_ready_pattern(16'h1111);
    written = physical_block(5, 28'd5);
    for (int line = 0; line < 4; line++)
      void'(write(first + 29'd5, 2'(line)));
    for (int i = 0; i < 3; i++)
      void'(read(first + 29'(12 + i), 2'(i + 1)));
    for (int waited = 0; waited < 4000 && !(u_media.in_frame && u_media.frame_block == written
                                            && u_media.frame_beats >= 6); waited++)
      @(negedge media_clk);
    if (!(u_media.in_frame && u_media.frame_block == written && u_media.frame_beats == 6))
      fail("no block write frame on the media port to cut");
    media_reset_down();

    // a read and a write sent in the first core cycle after the reset ends
    hold_in_media_reset = 1'b1;
    first_read = read(first + 29'd20, 2'd1);
    first_write = write(first + 29'd21, 2'd2);
    media_reset_up(6);
    released = cycle;
    u_media.set_ready_pattern(16'hFFFF);
    drain();
    hold_in_media_reset = 1'b0;
    if (sent_cycle[first_read] != released + 1)
      fail($sformatf("the read held in the media reset was sent %0d cycles after it ended",
                     sent_cycle[first_read] - released));
    check_replay("block write frame cut after six data beats");
    wait_media_idle();
    flush("after a block write frame cut by a media reset");
    for (int line = 0; line < 4; line++)
      void'(read(first + 29'd5, 2'(line)));
    void'(read(first + 29'd21, 2'd2));
    drain();
  endtask

  // core reset in a block write frame, ended by the abort beat

  task automatic test_abort_frame();
    logic [28:0] first;
    logic [31:0] target;
    logic [2047:0] old_block;
    int aborts;
    int writes;

    first = 29'h2000;
    setup_slice(32'h0000_0900, 16'd300);
    define_region(6, 32'h0000_9000, 28'd64);
    for (int i = 0; i < 16; i++)
      map_block(first + 29'(i), 6, 28'(i));
    warm(first, 16);
    for (int i = 0; i < 8; i++)
      void'(write(first + 29'(i), 2'(i % 4)));
    flush("before the frame cut by a core reset");
    wait_media_idle();

    // whole block written, its frame slowed by the media so that it can be cut
    u_media.set_ready_pattern(16'h1111);
    target = physical_block(6, 28'd2);
    old_block = u_media.read_block(target);
    aborts = u_media.aborts;
    writes = u_media.frame_count(MEDIA_BLOCK_WRITE);
    for (int line = 0; line < 4; line++)
      void'(write(first + 29'd2, 2'(line)));
    for (int waited = 0; waited < 4000 && !(u_media.in_frame && u_media.frame_block == target
                                            && u_media.frame_beats >= 5); waited++)
      @(negedge media_clk);
    if (!(u_media.in_frame && u_media.frame_block == target && u_media.frame_beats == 5))
      fail("no block write frame at its fifth data beat to cut");
    core_reset(first + 29'd3);
    u_media.set_ready_pattern(16'hFFFF);
    if (u_media.aborts != aborts + 1)
      fail($sformatf("the cut frame ended with %0d abort beats", u_media.aborts - aborts));
    if (u_media.in_frame)
      fail("the media device is still inside the cut frame");
    if (u_media.frame_count(MEDIA_BLOCK_WRITE) != writes)
      fail("the cut frame was taken as a whole block write");
    if (u_media.read_block(target) != old_block)
      fail("the cut frame changed the block in media");

    // the slice carries out what follows the reset
    setup_slice(32'h0000_0900, 16'd300);
    define_region(6, 32'h0000_9000, 28'd64);
    drain();
    service(RECONCILE);
    service(CHECK_MEDIA, "after a core reset in a block write frame");
    for (int i = 0; i < 8; i++)
      void'(read(first + 29'(i), 2'((i + 1) % 4)));
    for (int line = 0; line < 4; line++)
      void'(write(first + 29'd2, 2'(line)));
    void'(read(first + 29'd2, 2'd3));
    void'(write(first + 29'd9, 2'd0));
    drain();
    flush("after the frame cut by a core reset");
    for (int line = 0; line < 4; line++)
      void'(read(first + 29'd2, 2'(line)));
    drain();
  endtask

  // REGION_SIZE takes zero or a power of two, and nothing else

  task automatic test_region_size();
    logic [63:0] refused [12];
    logic [63:0] accepted [7];
    logic [28:0] first;

    refused = '{64'd3, 64'd12, 64'd1000, 64'd5, 64'd6, 64'd7, 64'd24, 64'h7FF_FFFF, 64'h800_0001, 64'hC00_0000,
                64'hFFF_FFFF, 64'hFFFF_FFFF_F000_0003};
    accepted = '{64'd0, 64'd1, 64'd2, 64'd4, 64'h800_0000, 64'hFFFF_FFFF_F000_0040, 64'd64};
    first = 29'h2200;
    setup_slice(32'h0000_0A00, 16'd200);
    define_region(1, 32'h0000_A000, 28'd64);
    for (int i = 0; i < 8; i++)
      map_block(first + 29'(i), 1, 28'(i));
    warm(first, 8);

    // refused sizes leave size, start, gap and base as they were
    void'(config_write(REGION_START + 12'd1, 64'd5));
    void'(config_write(REGION_GAP + 12'd1, 64'd9));
    foreach (refused[i]) begin
      void'(config_write(REGION_SIZE + 12'd1, refused[i]));
      void'(config_write(REGION_SIZE + 12'(i % 8), refused[i]));
      void'(config_read(REGION_SIZE + 12'd1));
      void'(config_read(REGION_START + 12'd1));
      void'(config_read(REGION_GAP + 12'd1));
      void'(config_read(REGION_BASE + 12'd1));
      void'(config_read(REGION_SIZE + 12'(i % 8)));
    end

    // two adjacent bits, at every place of the size field
    for (int k = 1; k < 28; k++) begin
      void'(config_write(REGION_SIZE + 12'd1, (64'd3 << (k - 1))));
      void'(config_read(REGION_SIZE + 12'd1));
    end
    drain();

    // a refused size keeps the write count, so the move comes at the 64th write
    void'(config_write(REGION_SIZE + 12'd1, 64'd64));
    void'(config_write(GAP_MOVES, 64'd0));
    for (int i = 0; i < 40; i++)
      void'(write(first + 29'(rand_below(8)), 2'(rand_below(4))));
    foreach (refused[i])
      void'(config_write(REGION_SIZE + 12'd1, refused[i]));
    for (int i = 0; i < 23; i++)
      void'(write(first + 29'(rand_below(8)), 2'(rand_below(4))));
    drain();
    cycles(300);
    expect_register(GAP_MOVES, 64'hFFFF_FFFF, 64'd0, "gap moves after 63 writes and refused sizes");
    void'(write(first + 29'(rand_below(8)), 2'(rand_below(4))));
    drain();
    wait_moves(1);
    void'(config_read(REGION_START + 12'd1));
    void'(config_read(REGION_GAP + 12'd1));
    flush("after a move behind refused sizes");

    // an accepted size restarts the count
    for (int i = 0; i < 40; i++)
      void'(write(first + 29'(rand_below(8)), 2'(rand_below(4))));
    flush("before an accepted size");
    void'(config_write(REGION_SIZE + 12'd1, 64'd64));
    for (int i = 0; i < 63; i++)
      void'(write(first + 29'(rand_below(8)), 2'(rand_below(4))));
    drain();
    cycles(300);
    expect_register(GAP_MOVES, 64'hFFFF_FFFF, 64'd1, "gap moves after an accepted size and 63 writes");
    void'(write(first + 29'(rand_below(8)), 2'(rand_below(4))));
    drain();
    wait_moves(2);
    flush("after a move behind an accepted size");

    // accepted sizes set start 0 and gap N
    foreach (accepted[i]) begin
      void'(config_write(REGION_START + 12'd2, 64'd1));
      void'(config_write(REGION_GAP + 12'd2, 64'd1));
      void'(config_write(REGION_SIZE + 12'd2, accepted[i]));
      void'(config_read(REGION_SIZE + 12'd2));
      void'(config_read(REGION_START + 12'd2));
      void'(config_read(REGION_GAP + 12'd2));
    end
    drain();
    for (int i = 0; i < 8; i++)
      void'(read(first + 29'(i), 2'(i % 4)));
    drain();
  endtask

  // uncorrectable words stored in media

  localparam logic [15:0] POISON_SYNDROME = 16'hFF01;

  function automatic void damage_word(input logic [31:0] block, input logic [3:0] word);
    logic [143:0] mask;
    mask = u_media.uncorrectable_mask();
    u_media.damage_word(block, word, mask);
    shadow.poke(block, word, shadow.peek(block, word) ^ mask[127:0]);
    shadow_poisoned[{block, word[3:2]}] = 1'b1;
  endfunction

  // after the slice has written the block, the words of each line that the
  // model holds as uncorrectable carry the poison syndrome, and all others
  // are codewords
  function automatic void check_syndromes(input logic [31:0] block, input string when);
    logic [15:0] expected;
    logic [15:0] held;
    string first;
    int wrong;
    wrong = 0;
    for (int k = 0; k < 16; k++) begin
      expected = shadow_poisoned.exists({block, 2'(k / 4)}) ? POISON_SYNDROME : 16'h0000;
      held = u_media.syndrome_of(block, 4'(k));
      if (held != expected) begin
        if (wrong == 0)
          first = $sformatf("first word %0d with %h, expected %h", k, held, expected);
        wrong++;
      end
    end
    if (wrong != 0)
      fail($sformatf("%s: %0d words of media block %h stored with the wrong syndrome, %s", when, wrong, block, first));
  endfunction

  task automatic expect_uncorrected_growth(input logic [63:0] previous, input int growth, input string what);
    logic [63:0] after;
    read_register(ERR_UNCORRECTED, after);
    if (after[15:0] != previous[15:0] + 16'(growth))
      fail($sformatf("%s: ERR_UNCORRECTED grew by %0d, expected %0d", what, after[15:0] - previous[15:0], growth));
  endtask

  // A line that entered its block slot with an uncorrectable word, through a
  // fill, a line read into an open block or a gap move, is written back with
  // the poison syndrome in each of its words, and reads with status 1 later.
  // A line that the host wrote over is written back clean.
  task automatic test_poisoned_line();
    localparam int REGION = 7;
    logic [28:0] first;
    logic [27:0] moving;
    logic [27:0] filled;
    logic [27:0] opened;
    logic [27:0] others [$];
    logic [31:0] block;
    logic [63:0] previous;
    int writes;

    first = 29'h2400;
    u_media.set_latency(24);
    setup_slice(32'h0000_0B00, 16'hFFFF);
    void'(config_write(GAP_MOVES, 64'h0));
    define_region(REGION, 32'h0000_B000, 28'd16);
    for (int i = 0; i < 16; i++)
      map_block(first + 29'(i), REGION, 28'(i));
    warm(first, 16);
    wait_media_idle();
    moving = moving_offset(REGION);
    filled = 28'((moving + 28'd1) % 28'd16);
    opened = 28'((moving + 28'd2) % 28'd16);
    for (int i = 3; i < 16; i++)
      others.push_back(28'((moving + 28'(i)) % 28'd16));

    // fill: line 1 absent and damaged, line 2 damaged and written by the host
    block = physical_block(REGION, filled);
    damage_word(block, 4'd5);
    damage_word(block, 4'd9);
    void'(write(first + 29'(filled), 2'd0));
    void'(write(first + 29'(filled), 2'd2));
    flush("after a fill that read an uncorrectable word");
    check_syndromes(block, "block written back after its fill");
    read_register(ERR_UNCORRECTED, previous);
    void'(read(first + 29'(filled), 2'd1));
    void'(read(first + 29'(filled), 2'd2));
    drain();
    expect_uncorrected_growth(previous, 4, "read of a line written back poisoned after a fill");

    // line read into an open block
    block = physical_block(REGION, opened);
    damage_word(block, 4'd6);
    wait_done(write(first + 29'(opened), 2'd0));
    wait_done(read(first + 29'(opened), 2'd1));
    flush("after a line read of an uncorrectable word into an open block");
    check_syndromes(block, "block written back after a line read into it");
    read_register(ERR_UNCORRECTED, previous);
    wait_done(read(first + 29'(opened), 2'd1));
    expect_uncorrected_growth(previous, 4, "read of a line written back poisoned after a line read");

    // gap move of a block that was never written, asked for by writes to other blocks
    block = physical_block(REGION, moving);
    damage_word(block, 4'd5);
    writes = (MOVE_WRITES - int'(shadow_region_writes[REGION] % MOVE_WRITES)) % MOVE_WRITES;
    for (int i = 0; i < writes; i++)
      void'(write(first + 29'(others[(i / 4) % others.size()]), 2'(i % 4)));
    drain();
    wait_moves(shadow_gap_moves);
    flush("after the move of a block with an uncorrectable word");
    block = physical_block(REGION, moving);
    check_syndromes(block, "block written by a gap move");
    read_register(ERR_UNCORRECTED, previous);
    void'(read(first + 29'(moving), 2'd1));
    void'(read(first + 29'(moving), 2'd0));
    drain();
    expect_uncorrected_growth(previous, 4, "read of a line moved poisoned");
    wait_done(config_write(ERR_UNCORRECTED, 64'h0));
  endtask

  // With IDLE_LIMIT 0 a write to one line of a block opens its entry and
  // starts the fill of the other lines at once. A second write to the block
  // follows after a number of idle cycles swept one at a time across the end
  // of the fill, at each of six media latencies, since the fill's end moves
  // with the phase of the media clock. Line 3 holds an uncorrectable word in
  // media, so in every round the block is written back with line 3 poisoned
  // and a read of line 3 gets status 1; a write of line 3 then clears it for
  // the next round.
  task automatic test_fill_merge_poison();
    localparam int REGION = 3;
    logic [28:0] first;
    logic [31:0] block;
    logic [63:0] previous;

    first = 29'h2C00;
    u_media.set_latency(1);
    setup_slice(32'h0000_0F00, 16'hFFFF);
    define_region(REGION, 32'h0000_F000, 28'd1);
    map_block(first, REGION, 28'd0);
    warm(first, 1);
    wait_media_idle();
    wait_done(config_write(IDLE_LIMIT, 64'h0));
    block = physical_block(REGION, 28'd0);
    for (int round = 0; round < 6 * 49; round++) begin
      int delay;
      delay = 16 + round % 49;
      if (delay == 16)
        u_media.set_latency(1 + round / 49);
      damage_word(block, 4'd12);
      void'(write(first, 2'd2));
      void'(write(first, 2'd1, delay));
      drain();
      flush($sformatf("after the second write, %0d idle cycles after the first, media latency %0d", delay, 1 + round / 49));
      check_syndromes(block, $sformatf("block written back, second write %0d idle cycles after the first, media latency %0d",
                                       delay, 1 + round / 49));
      read_register(ERR_UNCORRECTED, previous);
      wait_done(read(first, 2'd3));
      expect_uncorrected_growth(previous, 4, $sformatf("read of line 3, second write %0d idle cycles after the first, media latency %0d",
                                                        delay, 1 + round / 49));
      wait_done(write(first, 2'd3));
      flush($sformatf("after line 3 was written, round %0d", round));
    end
    u_media.set_latency(24);
  endtask

  // media reset in a read response
  task automatic wait_first_beat(input int command);
    for (int waited = 0; waited < 4000; waited++) begin
      @(negedge media_clk);
      if (media_in_valid === 1'b1 && u_media.beat == 1 && u_media.current.command == 3'(command))
        return;
    end
    fail($sformatf("no response to command %0d began", command));
  endtask

  task automatic cut_response();
    cycles(8);
    media_rst_n = 1'b0;
    #6ns;
    media_rst_n = 1'b1;
  endtask

  // A media reset cuts a read response whose first beat took two symbol
  // errors on the channel, and the response received again is clean. The
  // errors of the cut beat must reach neither the read nor the block.
  task automatic test_cut_read_error();
    localparam int REGION = 5;
    logic [28:0] first;
    logic [31:0] block;
    int unsigned number;

    first = 29'h2600;
    u_media.set_latency(24);
    setup_slice(32'h0000_0C00, 16'hFFFF);
    define_region(REGION, 32'h0000_C000, 28'd64);
    for (int i = 0; i < 8; i++)
      map_block(first + 29'(i), REGION, 28'(i));
    warm(first, 8);
    wait_media_idle();

    // line read of a closed block
    u_media.inject_errors(2, 1);
    u_media.pause_response(1, 24);
    number = read(first + 29'd1, 2'd2);
    wait_first_beat(MEDIA_LINE_READ);
    cut_response();
    wait_done(number);
    wait_done(read(first + 29'd1, 2'd2));

    // line read into an open block, then a read of that line from its slot
    block = physical_block(REGION, 28'd5);
    wait_done(write(first + 29'd5, 2'd0));
    wait_media_idle();
    u_media.inject_errors(2, 1);
    u_media.pause_response(1, 24);
    number = read(first + 29'd5, 2'd2);
    wait_first_beat(MEDIA_LINE_READ);
    cut_response();
    wait_done(number);
    wait_done(read(first + 29'd5, 2'd2));
    flush("after a line read into an open block cut by a media reset");
    check_syndromes(block, "block written back after a line read cut by a media reset");

    // fill started by the idle limit, with a read of an absent line waiting for it
    wait_done(config_write(IDLE_LIMIT, 64'd40));
    wait_media_idle();
    block = physical_block(REGION, 28'd3);
    u_media.inject_errors(2, 1);
    u_media.pause_response(1, 24);
    wait_done(write(first + 29'd3, 2'd1));
    wait_first_beat(MEDIA_BLOCK_READ);
    number = read(first + 29'd3, 2'd0);
    cut_response();
    wait_done(number);
    flush("after a fill cut by a media reset");
    check_syndromes(block, "block filled again after a media reset");
    wait_done(read(first + 29'd3, 2'd0));
  endtask

  // A request right behind a TABLE_BASE write is looked up after the sweep,
  // so its entry is read from media once and stays in the cache.
  task automatic test_table_base_sweep();
    localparam int REGION = 3;
    localparam logic [31:0] TABLE_AT = 32'h0000_0D00;
    localparam logic [31:0] OTHER_TABLE = 32'h0000_0D80;
    logic [28:0] first;
    logic [28:0] block;
    int unsigned base_write;
    int unsigned number;
    int frames;

    first = 29'h2800;
    u_media.set_latency(24);
    setup_slice(TABLE_AT, 16'd64);
    define_region(REGION, 32'h0000_D000, 28'd64);
    for (int i = 0; i < 3; i++) begin
      map_block(first + 29'(i), REGION, 28'(i));
      map_entry_in(OTHER_TABLE, first + 29'(i), {1'b1, 3'(REGION), 28'(8 + i)});
    end
    drain();
    wait_done(config_write(TABLE_MISSES, 64'h0));

    // the request follows on the next spine cycle, then one and two cycles later
    for (int spacing = 0; spacing < 3; spacing++) begin
      block = first + 29'(spacing);
      wait_done(read(block, 2'd3));
      frames = u_media.frame_count(MEDIA_TABLE_READ);
      hold_sends = 1'b1;
      base_write = config_write(TABLE_BASE, 64'(spacing == 1 ? OTHER_TABLE : TABLE_AT));
      number = read(block, 2'(spacing), spacing);
      cycles(1);
      hold_sends = 1'b0;
      wait_done(base_write);
      while (cycle < sent_cycle[base_write] + SWEEP_CYCLES - 40 && u_media.frame_count(MEDIA_TABLE_READ) == frames)
        @(posedge core_clk);
      if (u_media.frame_count(MEDIA_TABLE_READ) != frames)
        fail($sformatf("table read taken by media %0d cycles after a TABLE_BASE write, during its sweep (%0d idle cycles between them)",
                       cycle - sent_cycle[base_write], spacing));
      wait_done(number);
      while (cycle < sent_cycle[base_write] + SWEEP_CYCLES + 40)
        @(posedge core_clk);
      wait_done(read(block, 2'(spacing + 1)));
      if (u_media.frame_count(MEDIA_TABLE_READ) - frames != 1)
        fail($sformatf("%0d table reads of one block's entry with %0d idle cycles after a TABLE_BASE write, expected 1",
                       u_media.frame_count(MEDIA_TABLE_READ) - frames, spacing));
      expect_register(TABLE_MISSES, 64'hFFFF_FFFF, 64'(shadow_table_misses),
                      $sformatf("table misses with %0d idle cycles between a TABLE_BASE write and a read", spacing));
    end
  endtask

  // Sustained block writes to one region with slow media responses ask for
  // a gap move every 64 writes, faster than moves can run. Every move asked
  // for must run.
  task automatic wait_no_move(input string when);
    logic [63:0] value;
    value = '1;
    for (int waited = 0; waited < 20000 && value[8]; waited += 20) begin
      read_register(STATUS, value);
      if (value[8])
        cycles(20);
    end
    if (value[8])
      fail($sformatf("%s: STATUS bit 8 still high", when));
  endtask

  task automatic move_backlog(input logic [28:0] first, input int region, input int writes, input int low,
                              input int high);
    string when;
    when = $sformatf("%0d writes with responses %0d to %0d media cycles late", writes, low, high);
    wait_done(config_write(GAP_MOVES, 64'h0));
    u_media.set_latency_range(low, high);
    for (int i = 0; i < writes; i++) begin
      void'(write(first + 29'((i / 4) % 16), 2'(i % 4)));
      while (book.orders.size() > 8)
        @(posedge core_clk);
    end
    wait_done(config_write(FLUSH, 64'h0), 40000);
    wait_no_move(when);
    u_media.set_latency(24);
    service(CHECK_MEDIA, when);
    service(SNAPSHOT);
    expect_register(GAP_MOVES, 64'hFFFF_FFFF, 64'(shadow_gap_moves), when);
    expect_register(REGION_START + 12'(region), 64'h0FFF_FFFF, 64'(shadow_region_start[region]), when);
    expect_register(REGION_GAP + 12'(region), 64'h0FFF_FFFF, 64'(shadow_region_gap[region]), when);
  endtask

  task automatic test_move_backlog();
    localparam int REGION = 6;
    localparam logic [31:0] BASE = 32'h1000_0000;
    localparam logic [27:0] SIZE = 28'h800_0000;
    logic [28:0] first;

    first = 29'h2A00;
    setup_slice(32'h0000_0E00, 16'd256);
    define_region(REGION, BASE, SIZE);
    for (int i = 0; i < 16; i++)
      map_block(first + 29'(i), REGION, 28'(i));
    warm(first, 16);
    move_backlog(first, REGION, 2048, 250, 350);

    // a new size sets the pointers and the write count back
    define_region(REGION, BASE, SIZE);
    move_backlog(first, REGION, 1024, 80, 120);
  endtask

  // each test runs from its own initial block, which keeps the compiled
  // processes apart
  int running = 0;

  int test_queue [$];

  task automatic next_test();
    if (test_queue.size() == 0)
      finish_run();
    running = test_queue.pop_front();
  endtask

  task automatic finish_run();
    drain();
    wait_media_idle();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin
    string names [$];
    int first;
    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed) == 0)
      seed = 1;
    random_state ^= seed * 32'h9E3779B9;
    if (random_state == 0)
      random_state = 1;
    u_media.random_state ^= seed * 32'h85EBCA77;
    $display("media_slice_tb: test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);
    start_run();

    // tests joined by '+' run in turn after one start
    first = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == "+") begin
        names.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end
    end

    foreach (names[n]) begin
      case (names[n])
        "workload": running = 1;
        "ordering": running = 2;
        "gap": running = 3;
        "core_reset": running = 4;
        "media_reset": running = 5;
        "table_ecc": running = 6;
        "config": running = 7;
        "random": running = 8;
        "pointer_restore": running = 9;
        "media_reset_cut": running = 10;
        "abort_frame": running = 11;
        "region_size": running = 12;
        "poisoned_line": running = 13;
        "cut_read_error": running = 14;
        "table_base_sweep": running = 15;
        "move_backlog": running = 16;
        "fill_merge_poison": running = 17;
        default: begin
          fail($sformatf("unknown test %s", names[n]));
          finish_run();
        end
      endcase
      test_queue.push_back(running);
    end
    running = 0;
    next_test();
  end

  initial begin
    wait (running == 1);
    test_workload();
    next_test();
  end

  initial begin
    wait (running == 2);
    test_ordering();
    next_test();
  end

  initial begin
    wait (running == 3);
    test_gap();
    next_test();
  end

  initial begin
    wait (running == 4);
    test_core_reset();
    next_test();
  end

  initial begin
    wait (running == 5);
    test_media_reset();
    next_test();
  end

  initial begin
    wait (running == 6);
    test_table_ecc();
    next_test();
  end

  initial begin
    wait (running == 7);
    test_config();
    next_test();
  end

  initial begin
    wait (running == 8);
    test_random();
    next_test();
  end

  initial begin
    wait (running == 9);
    test_pointer_restore();
    next_test();
  end

  initial begin
    wait (running == 10);
    test_media_reset_cut();
    next_test();
  end

  initial begin
    wait (running == 11);
    test_abort_frame();
    next_test();
  end

  initial begin
    wait (running == 12);
    test_region_size();
    next_test();
  end

  initial begin
    wait (running == 13);
    test_poisoned_line();
    next_test();
  end

  initial begin
    wait (running == 14);
    test_cut_read_error();
    next_test();
  end

  initial begin
    wait (running == 15);
    test_table_base_sweep();
    next_test();
  end

  initial begin
    wait (running == 16);
    test_move_backlog();
    next_test();
  end

  initial begin
    wait (running == 17);
    test_fill_merge_poison();
    next_test();
  end

  // watchdog
  initial begin
    #300us;
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
