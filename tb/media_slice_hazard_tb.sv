// Allocations of the pending table, watched inside order_unit, because the
// alignment that free_retire sweeps for shows at no port. A netlist without
// order_unit drops the bind, and free_retire then fails for want of it.
package allocation_count;
  bit bound = 1'b0;
  int unsigned alignments = 0;
  int retired_entry = -1;
  int first_pick = -1;
  int second_pick = -1;
endpackage

module allocation_watch #(
  parameter int DEPTH = 16,
  parameter int ENTRY_BITS = 4
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic [DEPTH-1:0]      entry_free,
  input logic                  allocate,
  input logic [ENTRY_BITS-1:0] entry_pick
);

  logic [DEPTH-1:0]      free_last = '0;
  logic [DEPTH-1:0]      free_earlier = '0;
  logic                  allocate_last = 1'b0;
  logic                  allocate_earlier = 1'b0;
  logic [ENTRY_BITS-1:0] pick_last = '0;
  logic [DEPTH-1:0]      retired;

  initial allocation_count::bound = 1'b1;

  // cycle 0 is two cycles back: two entries free and no allocation, then one
  // entry below the next pick retired at its end
  assign retired = free_last & ~free_earlier;

  always @(posedge clk) begin
    if (rst_n && allocate && allocate_last && !allocate_earlier && $countones(free_earlier) == 2
        && $countones(retired) == 1 && (free_earlier & ~free_last) == '0 && retired < (DEPTH'(1) << pick_last)) begin
      allocation_count::alignments++;
      allocation_count::retired_entry = $clog2(retired);
      allocation_count::first_pick = int'(pick_last);
      allocation_count::second_pick = int'(entry_pick);
    end
    free_earlier <= free_last;
    free_last <= entry_free;
    allocate_earlier <= allocate_last;
    allocate_last <= rst_n & allocate;
    pick_last <= entry_pick;
  end

  allocation_free : assert property (@(posedge clk) disable iff (!rst_n) allocate |-> entry_free[entry_pick]);
  allocation_distinct : assert property (@(posedge clk) disable iff (!rst_n)
                                         allocate && allocate_last |-> entry_pick != pick_last);

endmodule

bind order_unit allocation_watch #(
  .DEPTH      (DEPTH),
  .ENTRY_BITS (ENTRY_BITS)
) u_allocation_watch (
  .clk        (clk),
  .rst_n      (rst_n),
  .entry_free (entry_free),
  .allocate   (allocate),
  .entry_pick (entry_pick)
);

module media_slice_hazard_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int REQUEST_SLOTS = 3;
  localparam int SWEEP_CYCLES = 256;
  localparam int MOVE_WRITES = 64;
  localparam logic [3:0] SLICE = 4'd5;
  localparam real MEDIA_PERIOD = 1.25;
  localparam logic [31:0] TABLE_AT = 32'h0000_0100;

  localparam logic [2:0] READ = 3'd0;
  localparam logic [2:0] WRITE = 3'd1;
  localparam logic [2:0] CONFIG_READ = 3'd2;
  localparam logic [2:0] CONFIG_WRITE = 3'd3;

  localparam logic [1:0] SUCCESS = 2'd0;

  localparam logic [11:0] TABLE_BASE = 12'h001;
  localparam logic [11:0] IDLE_LIMIT = 12'h002;
  localparam logic [11:0] FLUSH = 12'h003;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] GAP_MOVES = 12'h008;
  localparam logic [11:0] REGION_BASE = 12'h010;
  localparam logic [11:0] REGION_SIZE = 12'h018;

  localparam logic [3:0] MEDIA_BLOCK_READ = 4'd1;
  localparam logic [3:0] MEDIA_LINE_READ = 4'd2;
  localparam logic [3:0] MEDIA_BLOCK_WRITE = 4'd3;
  localparam logic [143:0] ABORT_BEAT = {8'h00, {136{1'b1}}};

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

  media_device u_media (
    .clk       (media_clk),
    .rst_n     (media_rst_n),
    .out_valid (media_out_valid),
    .out_ready (media_out_ready),
    .out_data  (media_out_data),
    .in_valid  (media_in_valid),
    .in_data   (media_in_data)
  );

  // run control
  string test_name = "spare_select";
  int unsigned seed = 1;
  int errors = 0;
  int unsigned random_state = 32'h7F4A7C15;

  function automatic int unsigned rand32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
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

  /* verilator lint_off ZERODLY */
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
    #((phase_seed % 97) * 10ps + 3ps);
    forever #(MEDIA_PERIOD / 2.0) media_clk = ~media_clk;
  end
  /* verilator lint_on ZERODLY */

  // reference state: media contents by physical block, regions and table

  media_store shadow = new();
  logic [31:0]  region_base [8] = '{default: '0};
  logic [27:0]  region_size [8] = '{default: '0};
  logic [27:0]  region_start [8] = '{default: '0};
  logic [27:0]  region_gap [8] = '{default: '0};
  int unsigned  region_writes [8] = '{default: 0};
  int unsigned  gap_moves = 0;
  logic [31:0]  table_entries [bit [28:0]];

  function automatic logic [31:0] physical_block(input logic [28:0] local_block);
    logic [31:0] entry;
    int r;
    logic [63:0] position;
    entry = table_entries[local_block];
    r = int'(entry[30:28]);
    position = (64'(entry[27:0]) + 64'(region_start[r])) % 64'(region_size[r]);
    if (position >= 64'(region_gap[r]))
      position++;
    return region_base[r] + 32'(position);
  endfunction

  function automatic void model_move(input int r);
    logic [31:0] base;
    base = region_base[r];
    if (region_gap[r] != 0) begin
      for (int k = 0; k < 16; k++)
        shadow.poke(base + 32'(region_gap[r]), 4'(k), shadow.peek(base + 32'(region_gap[r]) - 1, 4'(k)));
      region_gap[r]--;
    end else begin
      for (int k = 0; k < 16; k++)
        shadow.poke(base, 4'(k), shadow.peek(base + 32'(region_size[r]), 4'(k)));
      region_gap[r] = region_size[r];
      region_start[r] = 28'((64'(region_start[r]) + 1) % 64'(region_size[r]));
    end
    gap_moves++;
  endfunction

  // logical offset held at the source of the next move
  function automatic logic [27:0] moving_offset(input int r);
    logic [63:0] position;
    logic [63:0] size;
    size = 64'(region_size[r]);
    position = (region_gap[r] != 0) ? 64'(region_gap[r]) - 1 : size - 1;
    return 28'((position + size - 64'(region_start[r])) % size);
  endfunction

  function automatic void map_block(input logic [28:0] local_block, input int r, input logic [27:0] offset);
    logic [31:0] entry;
    entry = {1'b1, 3'(r), offset};
    table_entries[local_block] = entry;
    u_media.preload_entry(TABLE_AT, local_block, entry);
  endfunction

  function automatic logic [33:0] line_address(input logic [28:0] local_block, input logic [1:0] line);
    logic [2:0] select;
    select = SLICE[2:0] ^ local_block[7:5] ^ local_block[15:13];
    return {local_block, select, line};
  endfunction

  function automatic logic [33:0] config_address(input logic [11:0] index);
    return {18'(rand32()), SLICE, index};
  endfunction

  // spine side, acting as the top

  int unsigned since_release = 0;
  int unsigned credits_returned = 0;
  int unsigned credits_spent = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      since_release <= 0;
    end else begin
      since_release <= since_release + 1;
      if (req_credit === 1'b1) begin
        if (since_release <= SWEEP_CYCLES)
          fail("request credit before the table sweep ended");
        if (credits_returned >= credits_spent + REQUEST_SLOTS)
          fail("more request credits than request slots");
        credits_returned <= credits_returned + 1;
      end
    end
  end

  typedef struct packed {
    logic [2:0] opcode;
    logic [33:0] addr;
    logic check_data;
    logic [511:0] expected;
    int unsigned number;
  } pending_t;

  pending_t outstanding [bit [15:0]];
  logic [15:0] next_tag = '0;
  int unsigned request_count = 0;
  int unsigned finish_cycle [int unsigned];
  logic [63:0] finish_value [int unsigned];

  function automatic bit has_credit();
    return credits_returned != credits_spent;
  endfunction

  // books a request and spends its credit; the caller drives its beats
  function automatic int unsigned book(input logic [2:0] opcode, input logic [33:0] addr, input logic check_data,
                                       input logic [511:0] expected, output logic [15:0] tag);
    pending_t pending;
    if (!has_credit())
      fail("request sent without a credit");
    credits_spent++;
    while (outstanding.exists(next_tag))
      next_tag++;
    tag = next_tag;
    next_tag++;
    pending.opcode = opcode;
    pending.addr = addr;
    pending.check_data = check_data;
    pending.expected = expected;
    pending.number = request_count;
    outstanding[tag] = pending;
    request_count++;
    return pending.number;
  endfunction

  typedef struct packed {
    logic [2:0] opcode;
    logic [15:0] tag;
    logic [33:0] addr;
    logic [255:0] data;
    logic last;
  } beat_t;

  beat_t beats [$];

  function automatic void queue_beat(input logic [2:0] opcode, input logic [15:0] tag, input logic [33:0] addr,
                                     input logic [255:0] data, input logic last);
    beat_t beat;
    beat.opcode = opcode;
    beat.tag = tag;
    beat.addr = addr;
    beat.data = data;
    beat.last = last;
    beats.push_back(beat);
  endfunction

  // requests are staged in spine order and driven later
  typedef struct packed {
    logic [2:0] opcode;
    logic [15:0] tag;
    logic [33:0] addr;
    logic [511:0] data;
    int unsigned number;
  } staged_t;

  // Staging is done in tasks, because Verilator 5.046 ran both arms of an if
  // whose arms assigned the results of such functions.
  task automatic stage_read(input logic [28:0] local_block, input logic [1:0] line, output staged_t request);
    request.opcode = READ;
    request.addr = line_address(local_block, line);
    request.data = random_line();
    request.number = book(READ, request.addr, 1'b1, shadow.line(physical_block(local_block), line), request.tag);
  endtask

  task automatic stage_write(input logic [28:0] local_block, input logic [1:0] line, output staged_t request);
    logic [31:0] entry;
    int r;
    request.opcode = WRITE;
    request.addr = line_address(local_block, line);
    request.data = random_line();
    request.number = book(WRITE, request.addr, 1'b0, '0, request.tag);
    shadow.set_line(physical_block(local_block), line, request.data);
    entry = table_entries[local_block];
    r = int'(entry[30:28]);
    region_writes[r]++;
    if (region_writes[r] % MOVE_WRITES == 0 && region_size[r] > 1)
      model_move(r);
  endtask

  task automatic stage_config(input logic [2:0] opcode, input logic [11:0] index, input logic [63:0] value,
                              output staged_t request);
    request.opcode = opcode;
    request.addr = config_address(index);
    request.data = {448'(rand32()), value};
    request.number = book(opcode, request.addr, 1'b0, '0, request.tag);
  endtask

  function automatic void queue_request(input staged_t request);
    queue_beat(request.opcode, request.tag, request.addr, request.data[255:0], request.opcode != WRITE);
    if (request.opcode == WRITE)
      queue_beat(request.opcode, request.tag, request.addr, request.data[511:256], 1'b1);
  endfunction

  // Beats queued after a rising edge are driven at the falling edge, so
  // that every run lines up the same way. A send returns after the edge
  // that takes its last beat.
  task automatic send(input staged_t request);
    queue_request(request);
    while (beats.size() > 0)
      @(posedge core_clk);
  endtask

  task automatic wait_credit();
    while (!has_credit())
      @(posedge core_clk);
  endtask

  task automatic read(input logic [28:0] local_block, input logic [1:0] line, output int unsigned number);
    staged_t request;
    wait_credit();
    stage_read(local_block, line, request);
    number = request.number;
    send(request);
  endtask

  task automatic write(input logic [28:0] local_block, input logic [1:0] line, output int unsigned number);
    staged_t request;
    wait_credit();
    stage_write(local_block, line, request);
    number = request.number;
    send(request);
  endtask

  task automatic config_write(input logic [11:0] index, input logic [63:0] value);
    staged_t request;
    wait_credit();
    stage_config(CONFIG_WRITE, index, value, request);
    send(request);
    wait_done(request.number);
  endtask

  task automatic config_read(input logic [11:0] index, output logic [63:0] value);
    staged_t request;
    wait_credit();
    stage_config(CONFIG_READ, index, '0, request);
    send(request);
    wait_done(request.number);
    value = finish_value.exists(request.number) ? finish_value[request.number] : '0;
  endtask

  // completions: a one-cycle grant, beats from exactly two cycles later. With
  // automatic grants off, a grant that a test asks for after an edge is
  // taken at the next edge.

  bit auto_grant = 1'b1;
  int unsigned grants_asked = 0;
  int unsigned grants_given = 0;
  int unsigned edge_count = 0;
  bit cpl_active = 1'b0;
  bit req_seen_low = 1'b1;
  int unsigned grant_edge = 0;
  int beat_count = 0;
  logic [15:0] beat_tag = '0;
  logic [1:0] beat_status = '0;
  logic [511:0] beat_line = '0;

  function automatic void finish_completion();
    pending_t pending;
    int expected_beats;
    if (!outstanding.exists(beat_tag)) begin
      fail($sformatf("completion with tag %h that is not outstanding", beat_tag));
      return;
    end
    pending = outstanding[beat_tag];
    if (beat_status != SUCCESS)
      fail($sformatf("tag %h opcode %0d addr %h: status %0d", beat_tag, pending.opcode, pending.addr, beat_status));
    expected_beats = pending.opcode == READ ? 4 : 1;
    if (beat_count != expected_beats)
      fail($sformatf("tag %h opcode %0d: %0d beats, expected %0d", beat_tag, pending.opcode, beat_count,
                     expected_beats));
    if (pending.check_data && beat_line != pending.expected)
      fail($sformatf("tag %h read of %h: data\n  got      %h\n  expected %h", beat_tag, pending.addr, beat_line,
                     pending.expected));
    finish_cycle[pending.number] = edge_count;
    finish_value[pending.number] = beat_line[63:0];
    outstanding.delete(beat_tag);
  endfunction

  always @(posedge core_clk) begin
    edge_count++;
    if (!core_rst_n) begin
      cpl_active = 1'b0;
      req_seen_low = 1'b1;
    end else begin
      if (cpl_grant) begin
        cpl_active = 1'b1;
        grant_edge = edge_count;
        beat_count = 0;
        req_seen_low = 1'b0;
      end
      if (cpl_active && edge_count > grant_edge && cpl_req)
        fail("cpl_req high while its completion is being sent");
      if (!cpl_req && !cpl_grant)
        req_seen_low = 1'b1;

      if (cpl_active && edge_count >= grant_edge + 2) begin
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
    end
  end

  always @(negedge core_clk) begin
    beat_t beat;
    logic [511:0] noise;
    if (beats.size() > 0) begin
      beat = beats.pop_front();
      req_valid = 1'b1;
      req_opcode = beat.opcode;
      req_tag = beat.tag;
      req_addr = beat.addr;
      req_data = beat.data;
      req_last = beat.last;
    end else begin
      noise = random_line();
      req_valid = 1'b0;
      req_opcode = noise[2:0];
      req_tag = noise[31:16];
      req_addr = noise[97:64];
      req_data = noise[511:256];
      req_last = noise[3];
    end

    cpl_grant = 1'b0;
    if (core_rst_n && cpl_req === 1'b1 && !cpl_active && req_seen_low) begin
      if (auto_grant) begin
        cpl_grant = 1'b1;
      end else if (grants_asked != grants_given) begin
        cpl_grant = 1'b1;
        grants_given++;
      end
    end
  end

  // media port: headers and the data of block write frames, with the time
  // of the edge that took each header

  typedef struct packed {
    logic [3:0] command;
    logic [1:0] line;
    logic [31:0] block;
  } header_t;

  header_t headers [$];
  real header_times [$];
  logic [31:0] written_blocks [$];
  logic [2047:0] written_data [$];
  int frame_left = 0;
  logic [31:0] frame_block = '0;
  logic [2047:0] frame_data = '0;

  always @(posedge media_clk) begin
    header_t header;
    if (!media_rst_n) begin
      frame_left = 0;
    end else if (media_out_valid === 1'b1 && media_out_ready === 1'b1) begin
      if (frame_left > 0) begin
        if (media_out_data == ABORT_BEAT) begin
          frame_left = 0;
        end else begin
          frame_data[128*(16 - frame_left) +: 128] = media_out_data[127:0];
          frame_left--;
          if (frame_left == 0) begin
            written_blocks.push_back(frame_block);
            written_data.push_back(frame_data);
          end
        end
      end else begin
        header.command = media_out_data[3:0];
        header.line = media_out_data[5:4];
        header.block = media_out_data[39:8];
        headers.push_back(header);
        header_times.push_back($realtime);
        if (header.command == MEDIA_BLOCK_WRITE) begin
          frame_left = 16;
          frame_block = header.block;
        end
      end
    end
  end

  function automatic int find_header(input logic [3:0] command, input logic [31:0] block, input int from = 0);
    for (int i = from; i < headers.size(); i++)
      if (headers[i].command == command && headers[i].block == block)
        return i;
    return -1;
  endfunction

  function automatic int find_line_read(input logic [31:0] block, input logic [1:0] line, input int from = 0);
    for (int i = from; i < headers.size(); i++)
      if (headers[i].command == MEDIA_LINE_READ && headers[i].block == block && headers[i].line == line)
        return i;
    return -1;
  endfunction

  function automatic int find_written(input logic [31:0] block, input int from = 0);
    for (int i = from; i < written_blocks.size(); i++)
      if (written_blocks[i] == block)
        return i;
    return -1;
  endfunction

  // waiting

  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_done(input int unsigned number, input int limit = 20000);
    for (int waited = 0; !finish_cycle.exists(number); waited++) begin
      if (waited > limit) begin
        fail($sformatf("no completion for request %0d after %0d cycles", number, limit));
        return;
      end
      @(posedge core_clk);
    end
  endtask

  task automatic drain(input int limit = 20000);
    for (int waited = 0; outstanding.size() > 0; waited++) begin
      if (waited > limit) begin
        fail($sformatf("%0d requests outstanding after %0d cycles", outstanding.size(), limit));
        outstanding.delete();
        return;
      end
      @(posedge core_clk);
    end
  endtask

  task automatic wait_media_idle(input int limit = 20000);
    for (int waited = 0; !u_media.idle() || media_out_valid === 1'b1; waited++) begin
      if (waited > limit) begin
        fail("media channel still busy");
        return;
      end
      @(posedge core_clk);
    end
  endtask

  task automatic wait_header(input logic [3:0] command, input logic [31:0] block, input int from,
                             output int index, input int limit = 4000);
    index = find_header(command, block, from);
    for (int waited = 0; index < 0 && waited < limit; waited++) begin
      @(posedge core_clk);
      index = find_header(command, block, from);
    end
    if (index < 0)
      fail($sformatf("no header of command %0d for media block %h", command, block));
  endtask

  task automatic wait_written(input logic [31:0] block, input int from, output int index, input int limit = 4000);
    index = find_written(block, from);
    for (int waited = 0; index < 0 && waited < limit; waited++) begin
      @(posedge core_clk);
      index = find_written(block, from);
    end
    if (index < 0)
      fail($sformatf("no block write of media block %h", block));
  endtask

  // every line of the given blocks, once nothing is open
  task automatic check_blocks(input logic [28:0] first, input int count, input string when);
    logic [31:0] block;
    for (int i = 0; i < count; i++) begin
      block = physical_block(first + 29'(i));
      for (int line = 0; line < 4; line++)
        if (u_media.read_line(block, 2'(line)) != shadow.line(block, 2'(line)))
          fail($sformatf("%s: media block %h line %0d holds\n  %h\n  expected %h", when, block, line,
                         u_media.read_line(block, 2'(line)), shadow.line(block, 2'(line))));
    end
  endtask

  task automatic flush(input logic [28:0] first, input int count, input string when);
    config_write(FLUSH, 64'h0);
    drain();
    wait_media_idle();
    check_blocks(first, count, when);
  endtask

  task automatic setup_region(input int r, input logic [31:0] base, input logic [27:0] size, input logic [28:0] first,
                              input int count);
    config_write(REGION_BASE + 12'(r), 64'(base));
    config_write(REGION_SIZE + 12'(r), 64'(size));
    region_base[r] = base;
    region_size[r] = size;
    region_start[r] = '0;
    region_gap[r] = size;
    region_writes[r] = 0;
    for (int i = 0; i < count; i++)
      map_block(first + 29'(i), r, 28'(i));
  endtask

  task automatic set_idle_limit(input logic [15:0] limit);
    config_write(IDLE_LIMIT, 64'(limit));
  endtask

  // table entries into the cache, one read of each block
  task automatic warm(input logic [28:0] first, input int count);
    int unsigned number;
    for (int i = 0; i < count; i++)
      read(first + 29'(i), 2'(i % 4), number);
    drain();
  endtask

  // The depth of the pending table is a parameter of the slice, so it is
  // found at the ports: the number of open blocks that fit before an
  // allocation evicts one.
  int pending_depth = 16;

  function automatic int media_data_frames();
    return u_media.frame_count(1) + u_media.frame_count(2) + u_media.frame_count(3);
  endfunction

  task automatic find_depth(input logic [28:0] first);
    int unsigned number;
    int frames;
    wait_media_idle();
    frames = media_data_frames();
    pending_depth = 0;
    for (int i = 0; i < 17; i++) begin
      write(first + 29'(i), 2'd0, number);
      wait_done(number);
      cycles(40);
      if (media_data_frames() != frames)
        break;
      pending_depth = i + 1;
    end
    $display("pending table depth %0d", pending_depth);
    if (pending_depth < 10 || pending_depth > 16)
      fail($sformatf("%0d open blocks fit in the pending table", pending_depth));
  endtask

  // resets fall before the first clock edge and rise in the order the seed gives
  initial begin
    #1ps;
    core_rst_n = 1'b0;
    media_rst_n = 1'b0;
  end

  task automatic start_run();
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
    while (credits_returned < REQUEST_SLOTS) begin
      @(posedge core_clk);
      if (since_release > SWEEP_CYCLES + 100) begin
        fail("request credits missing after reset");
        break;
      end
    end
    cycles(2);
    config_write(TABLE_BASE, 64'(TABLE_AT));
  endtask

  // Spare select after a retirement. A read holds the entry just above the
  // open blocks until its completion is granted. Two reads of other blocks
  // then reach match-and-issue in consecutive cycles, and the grant is swept
  // so that the held entry retires in each cycle around their decisions,
  // including the cycle before the first. The second allocation must not
  // take the entry that the first took.

  task automatic test_spare_select();
    logic [28:0] first;
    logic [28:0] next_block;
    logic [28:0] held;
    int open_count;
    int unsigned number;
    int unsigned held_number;
    staged_t pair [2];
    int send_edge;
    int grant_at;

    first = 29'h100;
    set_idle_limit(16'hFFFF);
    setup_region(0, 32'h0000_1000, 28'd64, first, 64);
    warm(first, 64);
    find_depth(first);
    flush(first, 17, "after finding the depth");

    next_block = first + 29'd20;
    for (int shape = 0; shape < 3; shape++) begin
      open_count = shape == 0 ? 0 : (shape == 1 ? 2 : pending_depth - 2);
      for (int offset = -12; offset <= 6; offset++) begin
        for (int i = 0; i < open_count; i++)
          write(first + 29'(i), 2'(offset & 3), number);
        drain();

        held = next_block;
        auto_grant = 1'b0;
        read(held, 2'(shape), held_number);
        while (cpl_req !== 1'b1)
          @(posedge core_clk);
        while (credits_returned - credits_spent < 2)
          @(posedge core_clk);

        // edges counted from here; the pair's beats at edges 14 and 15
        send_edge = 14;
        grant_at = send_edge + offset;
        for (int step = 0; step < 24; step++) begin
          if (step + 1 == send_edge) begin
            stage_read(next_block + 29'd1, 2'(step & 3), pair[0]);
            queue_request(pair[0]);
          end else if (step + 1 == send_edge + 1) begin
            stage_read(next_block + 29'd2, 2'((step + 1) & 3), pair[1]);
            queue_request(pair[1]);
          end
          if (step + 1 == grant_at)
            grants_asked++;
          @(posedge core_clk);
        end
        auto_grant = 1'b1;
        drain();
        wait_done(held_number);
        next_block = next_block + 29'd3;
        if (next_block > first + 29'd60)
          next_block = first + 29'd20;
      end
      flush(first, 64, $sformatf("after spare select with %0d open blocks", open_count));
    end
  endtask

  // Fill response against a request. An open block is filled by its idle
  // limit. From the header of the fill, the edge that samples the last
  // response beat at the media port is known, and a request to the block is
  // sent a swept number of core edges before or after it, so that the fill
  // ends in each cycle around the request's decision.

  task automatic test_fill_response();
    logic [28:0] first;
    logic [28:0] block;
    logic [31:0] media_block;
    int latencies [3] = '{24, 27, 31};
    int unsigned number;
    int header_index;
    int written_from;
    int written_index;
    real last_beat;
    int edges_left;
    staged_t request;
    logic [1:0] line;
    int merged_count;
    int waited_count;

    first = 29'h140;
    set_idle_limit(16'd20);
    setup_region(1, 32'h0000_2000, 28'd64, first, 64);
    warm(first, 64);

    block = first;
    for (int kind = 0; kind < 4; kind++) begin
      for (int pass = 0; pass < 3; pass++) begin
        u_media.set_latency(latencies[pass]);
        merged_count = 0;
        waited_count = 0;
        for (int lead = -10; lead <= 6; lead++) begin
          media_block = physical_block(block);
          wait_media_idle();
          written_from = written_blocks.size();
          header_index = headers.size();
          write(block, 2'd0, number);
          wait_header(MEDIA_BLOCK_READ, media_block, header_index, header_index);
          if (header_index < 0)
            break;
          last_beat = header_times[header_index] + real'(latencies[pass] + 16) * MEDIA_PERIOD;

          // kinds: read of an absent line, write of an absent line, write of
          // the written line, read of the written line
          line = (kind == 0) ? 2'd1 : ((kind == 1) ? 2'd2 : 2'd0);
          do begin
            @(posedge core_clk);
            edges_left = $rtoi($ceil((last_beat - $realtime) / core_period - 0.001));
          end while (edges_left > lead + 1);
          if (edges_left != lead + 1)
            fail($sformatf("request %0d edges from the last fill beat missed its edge", lead));
          if (!has_credit())
            fail("no credit for the request against the fill");
          if (kind == 0 || kind == 3)
            stage_read(block, line, request);
          else
            stage_write(block, line, request);
          send(request);
          drain();
          wait_media_idle();

          // a write merged into the filling entry is in its write-back
          if (kind == 1 || kind == 2) begin
            wait_written(media_block, written_from, written_index);
            if (written_index >= 0 && written_data[written_index][512*line +: 512] == request.data)
              merged_count++;
            else
              waited_count++;
          end
          flush(block, 1, $sformatf("after a request %0d edges from the end of a fill", lead));
          block = (block == first + 29'd63) ? first : block + 29'd1;
        end
        if (kind == 1 || kind == 2) begin
          $display("fill response, kind %0d, latency %0d: %0d writes merged into the fill, %0d after it", kind,
                   latencies[pass], merged_count, waited_count);
          if (merged_count == 0 || waited_count == 0)
            fail("the sweep did not cross the end of the fill");
        end
      end
    end
    u_media.set_latency(24);
  endtask

  // Write-back or fill start against a decision on the same entry.
  //
  // First, a block is opened and held just short of its idle limit, and a
  // write or a read of a missing line follows the opening write by a swept
  // number of cycles, so that the decision falls in each cycle around the
  // fill's start.
  //
  // Second, the fourth line of a block is written behind a table miss, so
  // that the write and the request behind it are decided in consecutive
  // cycles, and the write-back that the full block starts meets the second
  // decision.

  task automatic test_write_back_start();
    logic [28:0] first;
    logic [28:0] block;
    logic [28:0] missing;
    logic [31:0] media_block;
    int unsigned number;
    int header_index;
    int fill_index;
    int line_index;
    int written_from;
    int written_index;
    int before_count;
    int after_count;
    staged_t opening;
    staged_t request;
    real opened_at;
    logic [1:0] line;
    localparam int LIMIT = 40;

    first = 29'h180;
    set_idle_limit(16'(LIMIT));
    setup_region(2, 32'h0000_3000, 28'd128, first, 64);
    for (int i = 0; i < 64; i++)
      map_block(29'h1200 + 29'(i * 256), 2, 28'(64 + i));
    warm(first, 64);

    block = first;
    for (int kind = 0; kind < 3; kind++) begin
      before_count = 0;
      after_count = 0;
      for (int spacing = LIMIT - 8; spacing <= LIMIT + 10; spacing++) begin
        media_block = physical_block(block);
        wait_media_idle();
        header_index = headers.size();
        // kinds: write of a missing line, write of the written line, read of a missing line
        line = (kind == 0) ? 2'd1 : ((kind == 1) ? 2'd0 : 2'd2);
        while (credits_returned - credits_spent < 2)
          @(posedge core_clk);
        stage_write(block, 2'd0, opening);
        opened_at = $realtime;
        send(opening);
        cycles(spacing - 2);
        if (kind == 2)
          stage_read(block, line, request);
        else
          stage_write(block, line, request);
        send(request);
        drain();
        wait_media_idle();

        // before the fill started, a write moves the idle limit on, and a
        // read issues its line read ahead of the fill
        wait_header(MEDIA_BLOCK_READ, media_block, header_index, fill_index);
        if (fill_index < 0) begin
          fail("no fill of the block");
        end else if (kind == 2) begin
          line_index = find_line_read(media_block, line, header_index);
          if (line_index >= 0 && line_index < fill_index)
            before_count++;
          else
            after_count++;
        end else begin
          if (header_times[fill_index] - opened_at > 1.5 * real'(LIMIT) * core_period)
            before_count++;
          else
            after_count++;
        end
        flush(block, 1, $sformatf("after a request %0d cycles behind the opening write", spacing));
        block = (block == first + 29'd63) ? first : block + 29'd1;
      end
      $display("idle limit, kind %0d: %0d requests decided before the fill started, %0d after", kind, before_count,
               after_count);
      if (before_count == 0 || after_count == 0)
        fail("the sweep did not cross the start of the fill");
    end

    // full block behind a table miss
    missing = 29'h1200;
    for (int kind = 0; kind < 2; kind++) begin
      before_count = 0;
      after_count = 0;
      for (int delay = 0; delay < 156; delay += 6) begin
        media_block = physical_block(block);
        for (int i = 0; i < 3; i++)
          write(block, 2'(i), number);
        drain();
        wait_media_idle();
        written_from = written_blocks.size();
        while (credits_returned - credits_spent < 3)
          @(posedge core_clk);
        read(missing, 2'(delay & 3), number);
        write(block, 2'd3, number);
        cycles(delay);
        if (kind == 0)
          stage_write(block, 2'd1, request);
        else
          stage_read(block, 2'd0, request);
        wait_credit();
        send(request);
        drain();
        wait_media_idle();
        if (kind == 0) begin
          wait_written(media_block, written_from, written_index);
          if (written_index >= 0 && written_data[written_index][1023:512] == request.data)
            before_count++;
          else
            after_count++;
        end
        flush(block, 1, $sformatf("after a request %0d cycles behind the write that filled the block", delay));
        missing = missing + 29'd256;
        block = (block == first + 29'd63) ? first : block + 29'd1;
      end
      if (kind == 0) begin
        $display("full block: %0d writes merged into the write-back, %0d after it", before_count, after_count);
        if (before_count == 0 || after_count == 0)
          fail("the sweep did not cross the start of the write-back");
      end
    end
  endtask

  // Gap move against an entry that holds the moving block. The move is
  // triggered while an entry holds the block, open or with a line read in
  // flight, and requests to the block follow the trigger by a swept number
  // of cycles, so that some are decided before the move and some wait
  // behind it in the lookup register.

  task automatic test_gap_move();
    logic [28:0] first;
    logic [28:0] moving;
    logic [28:0] other;
    logic [63:0] value;
    int unsigned number;
    int header_index;
    int spacing [12] = '{0, 2, 5, 9, 14, 20, 27, 35, 1, 4, 12, 44};
    int unsigned expected_moves;

    first = 29'h1C0;
    set_idle_limit(16'd3000);
    setup_region(3, 32'h0000_4000, 28'd4, first, 4);
    warm(first, 4);

    for (int round = 0; round < 12; round++) begin
      while (region_writes[3] % MOVE_WRITES != MOVE_WRITES - 1) begin
        write(first + 29'(rand32() % 4), 2'(rand32() % 4), number);
        if (region_writes[3] % 8 == 0)
          drain();
      end
      flush(first, 4, "before a gap move");
      expected_moves = gap_moves + 1;
      moving = first + 29'(moving_offset(3));
      other = first + 29'((moving_offset(3) + 28'd1) % 28'd4);

      if (round % 2 == 0) begin
        // the trigger opens the moving block
        write(moving, 2'(round % 4), number);
      end else begin
        // a line read of the moving block is in flight when the trigger comes
        u_media.set_latency(250);
        header_index = headers.size();
        read(moving, 2'((round + 1) % 4), number);
        wait_header(MEDIA_LINE_READ, physical_block(moving), header_index, header_index);
        write(other, 2'(round % 4), number);
      end
      cycles(spacing[round]);
      read(moving, 2'(round % 4), number);
      write(moving, 2'((round + 2) % 4), number);
      read(moving, 2'((round + 2) % 4), number);
      read(moving, 2'((round + 3) % 4), number);
      drain(40000);
      u_media.set_latency(24);

      config_read(GAP_MOVES, value);
      for (int waited = 0; waited < 40 && value[31:0] != 32'(expected_moves); waited++) begin
        cycles(50);
        config_read(GAP_MOVES, value);
      end
      if (value[31:0] != 32'(expected_moves))
        fail($sformatf("GAP_MOVES reads %0d, expected %0d", value[31:0], expected_moves));
      config_read(STATUS, value);
      if (value[8])
        fail("gap move still active after its count");
      flush(first, 4, $sformatf("after gap move %0d", round + 1));
      for (int i = 0; i < 16; i++)
        read(first + 29'(i / 4), 2'(i % 4), number);
      drain();
      $display("gap move %0d: start %0d gap %0d", round + 1, region_start[3], region_gap[3]);
    end
  endtask

  // Free retire. With two entries free in cycle 0, a third retires at the
  // end of it, and allocations follow in cycles 1 and 2. The table is
  // filled with open blocks, entry e holding block first + e, and entries 2,
  // 5 and 7 are closed by writing their blocks whole. A read then takes
  // entry 2 and holds it until its completion is granted, and two reads of
  // other blocks reach match-and-issue back to back while the grant is swept
  // around them. The watch inside order_unit counts the sweeps that met the
  // alignment.

  task automatic test_free_retire();
    localparam int CLOSED [3] = '{2, 5, 7};
    logic [28:0] first;
    logic [28:0] next_block;
    logic [63:0] value;
    int unsigned number;
    int unsigned held_number;
    int unsigned counted;
    int sweeps;
    int hits;
    staged_t pair [2];
    int send_edge;
    int grant_at;

    first = 29'h200;
    set_idle_limit(16'hFFFF);
    setup_region(4, 32'h0000_5000, 28'd64, first, 64);
    warm(first, 64);
    find_depth(first);
    flush(first, 17, "after finding the depth");
    if (!allocation_count::bound)
      fail("the allocation watch is not bound into order_unit, so alignments cannot be counted");

    for (int e = 0; e < pending_depth; e++) begin
      write(first + 29'(e), 2'd0, number);
      wait_done(number);
    end
    foreach (CLOSED[k])
      for (int line = 1; line < 4; line++)
        write(first + 29'(CLOSED[k]), 2'(line), number);
    drain();
    wait_media_idle();
    cycles(20);
    config_read(STATUS, value);
    if (int'(value[4:0]) != pending_depth - 3)
      fail($sformatf("%0d valid pending entries, expected %0d open blocks", value[4:0], pending_depth - 3));

    counted = allocation_count::alignments;
    sweeps = 0;
    next_block = first + 29'd20;
    for (int offset = -13; offset <= 12; offset++) begin
      auto_grant = 1'b0;
      read(next_block, 2'd1, held_number);
      while (cpl_req !== 1'b1)
        @(posedge core_clk);
      while (credits_returned - credits_spent < 2)
        @(posedge core_clk);

      // edges counted from here; the pair's beats at edges 14 and 15
      send_edge = 14;
      grant_at = send_edge + offset;
      for (int step = 0; step < 30; step++) begin
        if (step + 1 == send_edge) begin
          stage_read(next_block + 29'd1, 2'(step & 3), pair[0]);
          queue_request(pair[0]);
        end else if (step + 1 == send_edge + 1) begin
          stage_read(next_block + 29'd2, 2'((step + 1) & 3), pair[1]);
          queue_request(pair[1]);
        end
        if (step + 1 == grant_at)
          grants_asked++;
        @(posedge core_clk);
      end
      auto_grant = 1'b1;
      drain();
      wait_done(held_number);
      sweeps++;
      next_block = next_block + 29'd3;
      if (next_block > first + 29'd60)
        next_block = first + 29'd20;
    end
    hits = int'(allocation_count::alignments - counted);
    $display("free retire: %0d of %0d sweeps met the alignment", hits, sweeps);
    if (hits > 0)
      $display("free retire: entry %0d retired, then entries %0d and %0d were allocated",
               allocation_count::retired_entry, allocation_count::first_pick, allocation_count::second_pick);
    else
      fail("the sweep did not meet a retirement just before two allocations");
    flush(first, 64, "after free retire");
  endtask

  // each test runs from its own initial block

  int running = 0;

  task automatic finish_run();
    drain();
    wait_media_idle();
    $display("%0d requests in %0d core cycles", request_count, edge_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin
    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "spare_select";
    if ($value$plusargs("seed=%d", seed) == 0)
      seed = 1;
    random_state ^= seed * 32'h9E3779B9;
    if (random_state == 0)
      random_state = 1;
    $display("media_slice_hazard_tb: test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);
    start_run();
    case (test_name)
      "spare_select": running = 1;
      "fill_response": running = 2;
      "write_back_start": running = 3;
      "gap_move": running = 4;
      "free_retire": running = 5;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  initial begin
    wait (running == 1);
    test_spare_select();
    finish_run();
  end

  initial begin
    wait (running == 2);
    test_fill_response();
    finish_run();
  end

  initial begin
    wait (running == 3);
    test_write_back_start();
    finish_run();
  end

  initial begin
    wait (running == 4);
    test_gap_move();
    finish_run();
  end

  initial begin
    wait (running == 5);
    test_free_retire();
    finish_run();
  end

  // watchdog
  initial begin
    #400us;
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
