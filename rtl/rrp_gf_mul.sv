// Product of two GF(2^8) elements under the field polynomial 0x11D.
module rrp_gf_mul (
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] product
);

  // x^8 .. x^14 reduced by the field polynomial
  localparam logic [6:0][7:0] REDUCE = {8'h13, 8'h87, 8'hcd, 8'he8, 8'h74, 8'h3a, 8'h1d};

  logic [14:0] wide;

  // CARRY-FREE PRODUCT
  always_comb begin
    wide = '0;
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        wide[i + j] = wide[i + j] ^ (a[i] & b[j]);
      end
    end
  end

  // REDUCTION
  always_comb begin
    product = wide[7:0];
    for (int k = 0; k < 7; k++) begin
      product = product ^ ({8{wide[k + 8]}} & REDUCE[k]);
    end
  end

endmodule
