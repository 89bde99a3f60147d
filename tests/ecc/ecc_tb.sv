module ecc_tb;

  logic [127:0] data;
  logic [143:0] codeword;
  logic [143:0] received;
  logic [15:0]  syndrome;
  logic [127:0] decoded;
  logic         corrected;
  logic         uncorrectable;

  ecc_encode u_encode (
    .data     (data),
    .codeword (codeword)
  );

  ecc_syndrome u_syndrome (
    .codeword (received),
    .syndrome (syndrome)
  );

  ecc_correct u_correct (
    .codeword      (received),
    .syndrome      (syndrome),
    .data          (decoded),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  int passed = 0;
  int failed = 0;

  // reference arithmetic, shift and add modulo 0x11D
  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = a;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (b[bit_index]) begin
        product ^= shifted;
      end
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [143:0] reference_encode(input logic [127:0] value);
    logic [7:0] check0;
    logic [7:0] check1;
    logic [7:0] power;
    check0 = 8'h00;
    check1 = 8'h00;
    power = 8'h01;
    for (int symbol = 0; symbol < 16; symbol++) begin
      check0 ^= value[8*symbol +: 8];
      check1 ^= gf_multiply(power, value[8*symbol +: 8]);
      power = gf_multiply(power, 8'h02);
    end
    return {check1, check0, value};
  endfunction

  function automatic logic [127:0] random_data();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) begin
        $display("FAIL %s: data %h received %h syndrome %h corrected %b uncorrectable %b",
                 what, data, received, syndrome, corrected, uncorrectable);
      end
    end
  endtask

  task automatic apply(input logic [127:0] value, input logic [143:0] error);
    data = value;
    #1;
    received = codeword ^ error;
    #1;
  endtask

  // clean words
  task automatic clean_word(input logic [127:0] value);
    apply(value, '0);
    check(codeword === reference_encode(value), "encode");
    check(syndrome === 16'h0000 && decoded === value && !corrected && !uncorrectable, "clean");
  endtask

  // every symbol position with every nonzero error value
  task automatic single_errors(input logic [127:0] value);
    logic [143:0] error;
    for (int symbol = 0; symbol < 18; symbol++) begin
      for (int pattern = 1; pattern < 256; pattern++) begin
        error = '0;
        error[8*symbol +: 8] = 8'(pattern);
        apply(value, error);
        check(syndrome !== 16'h0000 && decoded === value && corrected === 1'b1 && uncorrectable === 1'b0,
              $sformatf("single symbol %0d pattern %02h", symbol, pattern));
      end
    end
  endtask

  int miscorrected = 0;
  int detected = 0;

  // two symbols in error are never taken for a clean word
  task automatic double_error(input logic [127:0] value);
    logic [143:0] error;
    int first;
    int second;
    first = $urandom_range(17);
    do second = $urandom_range(17); while (second == first);
    error = '0;
    error[8*first +: 8] = 8'($urandom_range(255, 1));
    error[8*second +: 8] = 8'($urandom_range(255, 1));
    apply(value, error);
    check(syndrome !== 16'h0000 && (corrected ^ uncorrectable) === 1'b1,
          $sformatf("double symbols %0d and %0d", first, second));
    if (uncorrectable) begin
      detected++;
      check(decoded === received[127:0], "uncorrectable word returned as read");
    end else begin
      miscorrected++;
    end
  endtask

  // The abort beat must be at least two symbols from every codeword: its
  // syndrome matches no single-symbol error, by the decoder and by the
  // reference arithmetic. A beat of all ones would decode as an error in d9.
  localparam logic [143:0] ABORT_BEAT = {8'h00, {136{1'b1}}};

  task automatic abort_beat();
    logic [143:0] reference;
    logic [7:0] reference_s0;
    logic [7:0] reference_s1;
    logic [7:0] power;
    bit single;
    data = ABORT_BEAT[127:0];
    received = ABORT_BEAT;
    #1;
    reference = reference_encode(received[127:0]);
    reference_s0 = received[135:128] ^ reference[135:128];
    reference_s1 = received[143:136] ^ reference[143:136];
    single = reference_s0 == 8'h00 || reference_s1 == 8'h00;
    power = 8'h01;
    for (int symbol = 0; symbol < 16; symbol++) begin
      if (gf_multiply(power, reference_s0) == reference_s1)
        single = 1'b1;
      power = gf_multiply(power, 8'h02);
    end
    check(syndrome === {reference_s1, reference_s0} && syndrome === 16'h6AFF, "abort beat syndrome");
    check(!single, "abort beat two symbols from every codeword");
    check(uncorrectable === 1'b1 && corrected === 1'b0 && decoded === received[127:0], "abort beat uncorrectable");
    $display("abort beat: syndrome %h corrected %b uncorrectable %b", syndrome, corrected, uncorrectable);
  endtask

  initial begin
    received = '0;
    clean_word('0);
    clean_word('1);
    for (int trial = 0; trial < 400; trial++) begin
      clean_word(random_data());
    end

    single_errors('0);
    single_errors('1);
    for (int trial = 0; trial < 4; trial++) begin
      single_errors(random_data());
    end

    for (int trial = 0; trial < 300; trial++) begin
      double_error(random_data());
    end
    $display("double symbol errors: %0d flagged uncorrectable, %0d miscorrected", detected, miscorrected);

    abort_beat();

    $display("ecc: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("ecc code check failed");
    end
    $finish;
  end

endmodule
