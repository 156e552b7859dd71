// GF(2^12) multiplier, field polynomial x^12 + x^3 + 1, combinational
module kgen_gf_mul (
  input  logic [11:0] a,
  input  logic [11:0] b,
  output logic [11:0] product
);

  logic [22:0] full;
  logic [13:0] folded;
  logic [1:0]  overflow;

  // carry-less product
  always_comb begin
    full = '0;
    for (int i = 0; i < 12; i++) begin
      full = full ^ (({11'b0, a} << i) & {23{b[i]}});
    end
  end

  // reduce with x^12 = x^3 + 1, twice for the bits that spill over x^11
  assign folded = {2'b00, full[11:0]} ^ {3'b000, full[22:12]} ^ {full[22:12], 3'b000};
  assign overflow = folded[13:12];
  assign product = folded[11:0] ^ {10'b0, overflow} ^ {7'b0, overflow, 3'b000};

endmodule
