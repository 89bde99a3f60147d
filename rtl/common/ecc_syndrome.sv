module ecc_syndrome (
  input  logic [143:0] codeword,
  output logic [15:0]  syndrome
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [143:0] recoded;
  /* verilator lint_on UNUSEDSIGNAL */

  ecc_encode u_encode (
    .data     (codeword[127:0]),
    .codeword (recoded)
  );

  assign syndrome = codeword[143:128] ^ recoded[143:128];

endmodule
