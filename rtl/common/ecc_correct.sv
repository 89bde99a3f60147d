module ecc_correct (
  /* verilator lint_off UNUSEDSIGNAL */
  // check symbols are not corrected, only located
  input  logic [143:0] codeword,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]  syndrome,
  output logic [127:0] data,
  output logic         corrected,
  output logic         uncorrectable
);

  logic [7:0] syndrome0;
  logic [7:0] syndrome1;

  assign syndrome0 = syndrome[7:0];
  assign syndrome1 = syndrome[15:8];

  // syndrome0 times alpha^i for every data symbol i
  logic [7:0] scaled [16];

  assign scaled[0] = syndrome0;

  for (genvar symbol = 1; symbol < 16; symbol++) begin : g_scale
    assign scaled[symbol] = {scaled[symbol-1][6:0], 1'b0} ^ (scaled[symbol-1][7] ? 8'h1D : 8'h00);
  end

  // error locator
  logic [15:0] data_error;
  logic        check0_error;
  logic        check1_error;

  for (genvar symbol = 0; symbol < 16; symbol++) begin : g_locate
    assign data_error[symbol] = (syndrome0 != 8'h00) && (syndrome1 == scaled[symbol]);
  end

  assign check0_error = (syndrome0 != 8'h00) && (syndrome1 == 8'h00);
  assign check1_error = (syndrome0 == 8'h00) && (syndrome1 != 8'h00);

  for (genvar symbol = 0; symbol < 16; symbol++) begin : g_fix
    assign data[8*symbol +: 8] = codeword[8*symbol +: 8] ^ (data_error[symbol] ? syndrome0 : 8'h00);
  end

  // an error in a check symbol also counts as corrected
  assign corrected = (|data_error) | check0_error | check1_error;
  assign uncorrectable = (syndrome != 16'h0000) && !corrected;

endmodule
