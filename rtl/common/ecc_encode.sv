module ecc_encode (
  input  logic [127:0] data,
  output logic [143:0] codeword
);

  // multiply by alpha^power in GF(2^8) mod 0x11D
  function automatic logic [7:0] times_alpha_power(input logic [7:0] value, input int power);
    logic [7:0] product;
    product = value;
    for (int step = 0; step < power; step++) begin
      product = {product[6:0], 1'b0} ^ (product[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  logic [7:0] check0;
  logic [7:0] check1;

  always_comb begin
    check0 = 8'h00;
    check1 = 8'h00;
    for (int symbol = 0; symbol < 16; symbol++) begin
      check0 ^= data[8*symbol +: 8];
      check1 ^= times_alpha_power(data[8*symbol +: 8], symbol);
    end
  end

  assign codeword = {check1, check0, data};

endmodule
