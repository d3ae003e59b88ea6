// Multiplicative inverse in GF(2^8) under the field polynomial 0x11D, with zero mapped to zero.
module rrp_gf_inv (
  input  logic [7:0] value,
  output logic [7:0] inverse
);

  // The table walks alpha^e and alpha^-e together, alpha^-1 being 0x8E.
  function automatic logic [255:0][7:0] inverse_table();
    logic [255:0][7:0] table_value;
    logic [7:0] power;
    logic [7:0] inverse_power;
    table_value = '0;
    power = 8'h01;
    inverse_power = 8'h01;
    for (int e = 0; e < 255; e++) begin
      table_value[power] = inverse_power;
      power = {power[6:0], 1'b0} ^ (power[7] ? 8'h1d : 8'h00);
      inverse_power = inverse_power[0] ? ({1'b0, inverse_power[7:1]} ^ 8'h8e) : {1'b0, inverse_power[7:1]};
    end
    return table_value;
  endfunction

  localparam logic [255:0][7:0] INVERSE = inverse_table();

  assign inverse = INVERSE[value];

endmodule
