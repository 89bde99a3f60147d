// The (144,128) code and the contents of media never written. A class
// keeps each use a call, which holds down the size of compiled benches.
class media_code;

  // Multiplication by alpha is written out in the loops below, because a
  // call inside a loop of a class function lost the loop's other
  // assignments in the simulator's code. p1 follows Horner's rule.
  static function logic [15:0] check_symbols(input logic [127:0] data);
    logic [7:0] p0;
    logic [7:0] p1;
    p0 = 8'h00;
    p1 = 8'h00;
    for (int i = 15; i >= 0; i--) begin
      p0 = p0 ^ data[8*i +: 8];
      p1 = {p1[6:0], 1'b0} ^ (p1[7] ? 8'h1D : 8'h00) ^ data[8*i +: 8];
    end
    return {p1, p0};
  endfunction

  static function logic [143:0] encode(input logic [127:0] data);
    return {check_symbols(data), data};
  endfunction

  // 0 clean, 1 corrected, 2 uncorrectable
  static function int decode(input logic [143:0] word, output logic [127:0] data);
    logic [15:0] checks;
    logic [7:0] s0;
    logic [7:0] s1;
    logic [7:0] scaled;
    checks = check_symbols(word[127:0]);
    s0 = checks[7:0] ^ word[135:128];
    s1 = checks[15:8] ^ word[143:136];
    data = word[127:0];
    if (s0 == 8'h00 && s1 == 8'h00)
      return 0;
    if (s0 == 8'h00 || s1 == 8'h00)
      return 1;
    scaled = s0;
    for (int i = 0; i < 16; i++) begin
      if (scaled == s1) begin
        data[8*i +: 8] = data[8*i +: 8] ^ s0;
        return 1;
      end
      scaled = {scaled[6:0], 1'b0} ^ (scaled[7] ? 8'h1D : 8'h00);
    end
    return 2;
  endfunction

  static function logic [127:0] pattern_word(input logic [31:0] block, input logic [3:0] word);
    logic [127:0] value;
    logic [31:0] mixed;
    for (int field = 0; field < 4; field++) begin
      mixed = block * 32'h9E3779B1 + 32'(word) * 32'h85EBCA77 + 32'(field) * 32'hC2B2AE3D + 32'h27D4EB2F;
      mixed ^= mixed >> 15;
      value[32*field +: 32] = mixed;
    end
    return value;
  endfunction

endclass

class media_store;

  logic [127:0] words [bit [35:0]];

  function bit holds(input logic [31:0] block, input logic [3:0] word);
    return words.exists({block, word});
  endfunction

  function logic [127:0] peek(input logic [31:0] block, input logic [3:0] word);
    if (words.exists({block, word}))
      return words[{block, word}];
    return media_code::pattern_word(block, word);
  endfunction

  function void poke(input logic [31:0] block, input logic [3:0] word, input logic [127:0] value);
    words[{block, word}] = value;
  endfunction

  function logic [511:0] line(input logic [31:0] block, input logic [1:0] index);
    logic [511:0] value;
    for (int k = 0; k < 4; k++)
      value[128*k +: 128] = peek(block, {index, 2'(k)});
    return value;
  endfunction

  function void set_line(input logic [31:0] block, input logic [1:0] index, input logic [511:0] value);
    for (int k = 0; k < 4; k++)
      poke(block, {index, 2'(k)}, value[128*k +: 128]);
  endfunction

endclass

module media_device #(parameter int SEED = 1) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         out_valid,
  output logic         out_ready,
  input  logic [143:0] out_data,
  output logic         in_valid,
  output logic [143:0] in_data
);

  timeunit 1ns;
  timeprecision 1ps;

  // p1 is low, so that the abort beat is two symbols from every codeword
  localparam logic [143:0] ABORT_BEAT = {8'h00, {136{1'b1}}};
  // syndrome {S1, S0} of every word of a line written back with an uncorrectable word
  localparam logic [15:0] POISON_SYNDROME = 16'hFF01;
  localparam int BLOCK_READ = 1;
  localparam int LINE_READ = 2;
  localparam int BLOCK_WRITE = 3;
  localparam int TABLE_READ = 4;
  localparam int CORRECTABLE = 1;
  localparam int UNCORRECTABLE = 2;

  function automatic logic [143:0] encode(input logic [127:0] data);
    return media_code::encode(data);
  endfunction

  function automatic int decode(input logic [143:0] word, output logic [127:0] data);
    return media_code::decode(word, data);
  endfunction

  function automatic logic [127:0] pattern_word(input logic [31:0] block, input logic [3:0] word);
    return media_code::pattern_word(block, word);
  endfunction

  // two data symbols in error, which no single-symbol syndrome matches
  function automatic logic [143:0] uncorrectable_mask();
    return 144'h0201;
  endfunction

  function automatic logic [143:0] correctable_mask(input int number);
    logic [143:0] mask;
    mask = '0;
    mask[8*(number % 18) +: 8] = 8'((number * 37) % 255 + 1);
    return mask;
  endfunction

  // storage, keyed by {block, word}, with the syndrome of each word whose
  // check symbols are not those of its data
  media_store store = new();
  logic [15:0] stored_syndrome [bit [35:0]];

  function automatic logic [127:0] peek(input logic [31:0] block, input logic [3:0] word);
    return store.peek(block, word);
  endfunction

  function automatic void poke(input logic [31:0] block, input logic [3:0] word, input logic [127:0] value);
    store.poke(block, word, value);
    stored_syndrome.delete({block, word});
  endfunction

  function automatic logic [15:0] syndrome_of(input logic [31:0] block, input logic [3:0] word);
    if (stored_syndrome.exists({block, word}))
      return stored_syndrome[{block, word}];
    return '0;
  endfunction

  // a stored word that has taken the error pattern since it was written
  function automatic void damage_word(input logic [31:0] block, input logic [3:0] word, input logic [143:0] mask);
    logic [15:0] syndrome;
    syndrome = syndrome_of(block, word) ^ media_code::check_symbols(mask[127:0]) ^ mask[143:128];
    store.poke(block, word, peek(block, word) ^ mask[127:0]);
    if (syndrome == '0)
      stored_syndrome.delete({block, word});
    else
      stored_syndrome[{block, word}] = syndrome;
  endfunction

  function automatic logic [511:0] read_line(input logic [31:0] block, input logic [1:0] line);
    return store.line(block, line);
  endfunction

  function automatic logic [2047:0] read_block(input logic [31:0] block);
    logic [2047:0] value;
    for (int k = 0; k < 16; k++)
      value[128*k +: 128] = peek(block, 4'(k));
    return value;
  endfunction

  function automatic void preload_block(input logic [31:0] block, input logic [2047:0] value);
    for (int k = 0; k < 16; k++)
      poke(block, 4'(k), value[128*k +: 128]);
  endfunction

  // a table block first written here starts all zero
  function automatic void preload_entry(input logic [31:0] table_base, input logic [28:0] local_block,
                                        input logic [31:0] entry);
    logic [31:0] block;
    logic [127:0] word;
    block = table_base + 32'(local_block[28:6]);
    if (!store.holds(block, 4'd0))
      for (int k = 0; k < 16; k++)
        poke(block, 4'(k), '0);
    word = peek(block, local_block[5:2]);
    word[32*local_block[1:0] +: 32] = entry;
    poke(block, local_block[5:2], word);
  endfunction

  function automatic logic [31:0] table_entry(input logic [31:0] table_base, input logic [28:0] local_block);
    logic [127:0] word;
    word = peek(table_base + 32'(local_block[28:6]), local_block[5:2]);
    return word[32*local_block[1:0] +: 32];
  endfunction

  // settings
  int latency = 24;
  logic [15:0] ready_pattern = 16'hFFFF;
  int ready_percent = 100;
  int gap_percent = 0;
  int latency_spread = 0;
  int inject_kind = 0;
  int inject_count = 0;
  int injected = 0;
  int pause_after = 0;
  int pause_cycles = 0;
  int pause_left = 0;

  function automatic void set_latency(input int cycles);
    latency = cycles;
    latency_spread = 0;
  endfunction

  // each response due from low to high cycles after its frame ends
  function automatic void set_latency_range(input int low, input int high);
    latency = low;
    latency_spread = high - low;
  endfunction

  function automatic void set_ready_pattern(input logic [15:0] pattern);
    ready_pattern = pattern;
    ready_percent = 100;
  endfunction

  function automatic void set_ready_random(input int percent);
    ready_percent = percent;
  endfunction

  function automatic void set_gap_percent(input int percent);
    gap_percent = percent;
  endfunction

  function automatic void inject_errors(input int kind, input int count);
    inject_kind = kind;
    inject_count = count;
  endfunction

  // the next read response stops for some cycles after its first beats
  function automatic void pause_response(input int beats, input int cycles);
    pause_after = beats;
    pause_cycles = cycles;
  endfunction

  // counts
  int frames [8] = '{default: 0};
  int headers [8] = '{default: 0};
  int aborts = 0;
  int block_writes [bit [31:0]];
  int unsigned cycle = 0;

  function automatic int frame_count(input int command);
    return frames[command & 7];
  endfunction

  function automatic int write_frames_started(input logic [31:0] block);
    if (block_writes.exists(block))
      return block_writes[block];
    return 0;
  endfunction

  function automatic int beats_of(input logic [2:0] command);
    case (command)
      BLOCK_READ: return 16;
      LINE_READ: return 4;
      default: return 1;
    endcase
  endfunction

  // responses, in frame order
  typedef struct packed {
    logic [39:0] header;
    logic [2:0] command;
    int unsigned due;
    logic [2047:0] data;
    logic [255:0] syndromes;
  } response_t;

  response_t responses [$];
  response_t current;
  bit sending = 0;
  int beat = 0;

  bit in_frame = 0;
  int frame_beats = 0;
  logic [31:0] frame_block = '0;
  logic [2047:0] frame_data = '0;
  logic [255:0] frame_syndromes = '0;

  // headers as taken, and the frames that a reset dropped, oldest first
  logic [39:0] header_log [$];
  logic [39:0] dropped_frames [$];

  int unsigned random_state = 32'h6A09E667 ^ (SEED * 32'h9E3779B9);

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit idle();
    return !in_frame && !sending && responses.size() == 0;
  endfunction

  function automatic int unsigned due_cycle();
    if (latency_spread > 0)
      return cycle + latency + next_random() % (latency_spread + 1);
    return cycle + latency;
  endfunction

  function automatic void take_header(input logic [143:0] header);
    response_t response;
    logic [3:0] command;
    logic [3:0] field;
    logic [31:0] block;
    command = header[3:0];
    field = header[7:4];
    block = header[39:8];
    if (header == ABORT_BEAT) begin
      $error("media: abort beat outside a block write frame");
      return;
    end
    if (header[143:40] != '0)
      $error("media: header %h has reserved bits set", header);
    header_log.push_back(header[39:0]);
    response = '0;
    response.header = header[39:0];
    response.command = command[2:0];
    response.due = due_cycle();
    headers[command[2:0]]++;
    case (command)
      BLOCK_READ: begin
        if (field != 4'd0)
          $error("media: block read header %h has a nonzero line field", header);
        response.data = read_block(block);
        for (int k = 0; k < 16; k++)
          response.syndromes[16*k +: 16] = syndrome_of(block, 4'(k));
        responses.push_back(response);
        frames[BLOCK_READ]++;
      end
      LINE_READ: begin
        if (field[3:2] != 2'd0)
          $error("media: line read header %h has bits [7:6] set", header);
        response.data[511:0] = read_line(block, field[1:0]);
        for (int k = 0; k < 4; k++)
          response.syndromes[16*k +: 16] = syndrome_of(block, {field[1:0], 2'(k)});
        responses.push_back(response);
        frames[LINE_READ]++;
      end
      TABLE_READ: begin
        response.data[127:0] = peek(block, field);
        response.syndromes[15:0] = syndrome_of(block, field);
        responses.push_back(response);
        frames[TABLE_READ]++;
      end
      BLOCK_WRITE: begin
        if (field != 4'd0)
          $error("media: block write header %h has a nonzero word field", header);
        block_writes[block] = write_frames_started(block) + 1;
        in_frame = 1;
        frame_beats = 0;
        frame_block = block;
      end
      default:
        $error("media: header %h has an unknown command", header);
    endcase
  endfunction

  // a data beat is a codeword, or a word written back uncorrectable
  function automatic void take_data(input logic [143:0] word);
    logic [15:0] syndrome;
    response_t response;
    if (word == ABORT_BEAT) begin
      aborts++;
      in_frame = 0;
      return;
    end
    syndrome = media_code::check_symbols(word[127:0]) ^ word[143:128];
    if (syndrome != '0 && syndrome != POISON_SYNDROME)
      $error("media: data beat %0d of the write to block %h is neither a codeword nor poisoned: %h", frame_beats,
             frame_block, word);
    frame_data[128*frame_beats +: 128] = word[127:0];
    frame_syndromes[16*frame_beats +: 16] = syndrome;
    frame_beats++;
    if (frame_beats == 16) begin
      preload_block(frame_block, frame_data);
      for (int k = 0; k < 16; k++)
        if (frame_syndromes[16*k +: 16] != '0)
          stored_syndrome[{frame_block, 4'(k)}] = frame_syndromes[16*k +: 16];
      response = '0;
      response.header = {frame_block, 8'(BLOCK_WRITE)};
      response.command = 3'(BLOCK_WRITE);
      response.due = due_cycle();
      responses.push_back(response);
      frames[BLOCK_WRITE]++;
      in_frame = 0;
    end
  endfunction

  function automatic logic [143:0] response_beat(input response_t response, input int index);
    logic [143:0] word;
    if (response.command == 3'(BLOCK_WRITE))
      return '0;
    word = encode(response.data[128*index +: 128]) ^ {response.syndromes[16*index +: 16], 128'd0};
    if (inject_count > 0 && (response.command == 3'(BLOCK_READ) || response.command == 3'(LINE_READ))) begin
      word ^= (inject_kind == UNCORRECTABLE) ? uncorrectable_mask() : correctable_mask(injected);
      inject_count--;
      injected++;
    end
    return word;
  endfunction

  // out_ready is high in the first cycle after reset
  logic ready_now = 1'b1;
  int pattern_phase = 0;
  int reset_edges = 0;

  assign out_ready = rst_n && ready_now;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      if (sending)
        dropped_frames.push_back(current.header);
      foreach (responses[i])
        dropped_frames.push_back(responses[i].header);
      if (in_frame)
        dropped_frames.push_back({frame_block, 8'(BLOCK_WRITE)});
      in_frame = 0;
      sending = 0;
      responses.delete();
      pause_left = 0;
      pattern_phase = 0;
      in_valid <= 1'b0;
      in_data <= '0;
      ready_now <= 1'b1;
    end else begin
      cycle++;
      if (out_valid && out_ready) begin
        if (in_frame)
          take_data(out_data);
        else
          take_header(out_data);
      end

      if (ready_percent < 100)
        ready_now <= (next_random() % 100) < ready_percent;
      else
        ready_now <= ready_pattern[(pattern_phase + 1) % 16];
      pattern_phase = (pattern_phase + 1) % 16;

      if (!sending && responses.size() > 0 && responses[0].due <= cycle) begin
        current = responses.pop_front();
        sending = 1;
        beat = 0;
      end
      if (pause_left > 0) begin
        pause_left--;
        in_valid <= 1'b0;
        in_data <= '0;
      end else if (sending && (gap_percent == 0 || (next_random() % 100) >= gap_percent)) begin
        in_valid <= 1'b1;
        in_data <= response_beat(current, beat);
        beat++;
        if (beat == beats_of(current.command))
          sending = 0;
        else if (pause_after > 0 && beat == pause_after && current.command != 3'(BLOCK_WRITE)) begin
          pause_left = pause_cycles;
          pause_after = 0;
        end
      end else begin
        in_valid <= 1'b0;
        in_data <= {next_random(), next_random(), next_random(), next_random(), next_random()};
      end
    end
  end

  // nothing may leave the slice while its media side is in reset
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges <= reset_edges + 1;
      if (reset_edges >= 2 && out_valid === 1'b1)
        $error("media: out_valid high during media reset");
    end else begin
      reset_edges <= 0;
    end
  end

  initial begin
    logic [127:0] data;
    if (decode(encode(128'h0123_4567_89AB_CDEF_0011_2233_4455_6677) ^ uncorrectable_mask(), data) != 2)
      $error("media: the uncorrectable error pattern is correctable");
    if (decode(ABORT_BEAT, data) != UNCORRECTABLE)
      $error("media: the abort beat decodes as a codeword or a correctable word");
    if (decode(encode('0) ^ {POISON_SYNDROME, 128'd0}, data) != UNCORRECTABLE)
      $error("media: the poison syndrome is that of a codeword or of a correctable word");
  end

endmodule
