// RS(36,32) decoder lane that corrects up to two symbol errors in a sector.
module rrp_decode_lane
  import rrp_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [SECTOR_W-1:0] in_data,
  input  logic [CHECK_W-1:0]  in_check,
  input  logic [META_W-1:0]   in_meta,
  output logic                out_valid,
  output logic [SECTOR_W-1:0] out_data,
  output logic [META_W-1:0]   out_meta,
  output logic                out_corrected,
  output logic                out_uncorrectable
);

  localparam int SYMBOLS = 36;
  localparam int DATA_SYMBOLS = 32;
  localparam int CHECK_SYMBOLS = 4;

  // FIELD CONSTANTS
  function automatic logic [7:0] gf_times_alpha(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1d : 8'h00);
  endfunction

  function automatic logic [254:0][7:0] alpha_table();
    logic [254:0][7:0] power;
    power[0] = 8'h01;
    for (int e = 1; e < 255; e++) begin
      power[e] = gf_times_alpha(power[e - 1]);
    end
    return power;
  endfunction

  localparam logic [254:0][7:0] ALPHA = alpha_table();

  // Product with a constant, so only the XOR network of the constant remains.
  function automatic logic [7:0] gf_scale(input logic [7:0] value, input logic [7:0] constant);
    logic [7:0] product;
    logic [7:0] shifted;
    product = '0;
    shifted = constant;
    for (int i = 0; i < 8; i++) begin
      product = product ^ ({8{value[i]}} & shifted);
      shifted = gf_times_alpha(shifted);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_square(input logic [7:0] value);
    logic [7:0] product;
    product = '0;
    for (int i = 0; i < 8; i++) begin
      product = product ^ ({8{value[i]}} & ALPHA[2 * i]);
    end
    return product;
  endfunction

  // Saturating count of set bits as {two or more, one or more}.
  function automatic logic [1:0] count_hits(input logic [SYMBOLS-1:0] hits);
    logic [SYMBOLS-1:0][1:0] node;
    int width;
    for (int p = 0; p < SYMBOLS; p++) begin
      node[p] = {1'b0, hits[p]};
    end
    width = SYMBOLS;
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < SYMBOLS / 2; i++) begin
        if (2 * i + 1 < width) begin
          node[i] = {node[2 * i][1] | node[2 * i + 1][1] | (node[2 * i][0] & node[2 * i + 1][0]),
                     node[2 * i][0] | node[2 * i + 1][0]};
        end else if (2 * i < width) begin
          node[i] = node[2 * i];
        end
      end
      width = (width + 1) / 2;
    end
    return node[0];
  endfunction

  // STAGE 1: SYNDROMES
  logic [SYMBOLS-1:0][7:0] symbol;   // symbol[p] is the coefficient of x^p
  logic [3:0][7:0] syndrome;

  always_comb begin
    for (int p = 0; p < SYMBOLS; p++) begin
      if (p < CHECK_SYMBOLS) begin
        symbol[p] = in_check[8 * (CHECK_SYMBOLS - 1 - p) +: 8];
      end else begin
        symbol[p] = in_data[8 * (SYMBOLS - 1 - p) +: 8];
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      syndrome[m] = '0;
      for (int p = 0; p < SYMBOLS; p++) begin
        syndrome[m] = syndrome[m] ^ gf_scale(symbol[p], ALPHA[(m * p) % 255]);
      end
    end
  end

  logic                stage1_valid;
  logic [SECTOR_W-1:0] stage1_data;
  logic [META_W-1:0]   stage1_meta;
  logic [3:0][7:0]     stage1_syndrome;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_data <= in_data;
    stage1_meta <= in_meta;
    stage1_syndrome <= syndrome;
  end

  // STAGE 2: KEY EQUATION TERMS
  // The two-error locator is (N1 / D) x + (N2 / D) x^2 + 1 with D = S1^2 + S0 S2,
  // N1 = S1 S2 + S0 S3 and N2 = S2^2 + S1 S3.
  logic [7:0] product_s0_s2;
  logic [7:0] product_s1_s2;
  logic [7:0] product_s0_s3;
  logic [7:0] product_s1_s3;
  logic [7:0] determinant;
  logic [7:0] numerator_linear;
  logic [7:0] numerator_square;

  rrp_gf_mul u_mul_s0_s2 (
    .a       (stage1_syndrome[0]),
    .b       (stage1_syndrome[2]),
    .product (product_s0_s2)
  );

  rrp_gf_mul u_mul_s1_s2 (
    .a       (stage1_syndrome[1]),
    .b       (stage1_syndrome[2]),
    .product (product_s1_s2)
  );

  rrp_gf_mul u_mul_s0_s3 (
    .a       (stage1_syndrome[0]),
    .b       (stage1_syndrome[3]),
    .product (product_s0_s3)
  );

  rrp_gf_mul u_mul_s1_s3 (
    .a       (stage1_syndrome[1]),
    .b       (stage1_syndrome[3]),
    .product (product_s1_s3)
  );

  assign determinant = gf_square(stage1_syndrome[1]) ^ product_s0_s2;
  assign numerator_linear = product_s1_s2 ^ product_s0_s3;
  assign numerator_square = gf_square(stage1_syndrome[2]) ^ product_s1_s3;

  logic                stage2_valid;
  logic [SECTOR_W-1:0] stage2_data;
  logic [META_W-1:0]   stage2_meta;
  logic [1:0][7:0]     stage2_syndrome;   // S0 and S1
  logic [7:0]          stage2_determinant;
  logic [7:0]          stage2_numerator_linear;
  logic [7:0]          stage2_numerator_square;
  logic                stage2_clean;
  logic                stage2_fail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_data <= stage1_data;
    stage2_meta <= stage1_meta;
    stage2_syndrome <= stage1_syndrome[1:0];
    stage2_determinant <= determinant;
    stage2_numerator_linear <= numerator_linear;
    stage2_numerator_square <= numerator_square;
    stage2_clean <= stage1_syndrome == '0;
    stage2_fail <= stage1_meta[META_FAIL_LSB +: 2] != FAIL_NONE;
  end

  // STAGE 3: CHIEN SEARCH AND INVERSE
  // With two errors the search tests D X^2 + N1 X + N2 = 0, and with one error S0 X + S1 = 0,
  // so neither needs a division.
  logic             two_errors;
  logic             one_error;
  logic [7:0]       chien_square;
  logic [7:0]       chien_linear;
  logic [7:0]       chien_constant;
  logic [SYMBOLS-1:0][7:0] locator_value;
  logic [SYMBOLS-1:0] hit;
  logic [7:0]       numerator_inverse;
  logic [7:0]       product_s0_d;
  logic [7:0]       product_s1_d;

  assign two_errors = stage2_determinant != 8'h00;
  assign one_error = !two_errors && stage2_numerator_linear == 8'h00 && stage2_numerator_square == 8'h00 && stage2_syndrome[0] != 8'h00;

  assign chien_square = two_errors ? stage2_determinant : 8'h00;
  assign chien_linear = two_errors ? stage2_numerator_linear : stage2_syndrome[0];
  assign chien_constant = two_errors ? stage2_numerator_square : stage2_syndrome[1];

  always_comb begin
    for (int p = 0; p < SYMBOLS; p++) begin
      locator_value[p] = gf_scale(chien_square, ALPHA[2 * p]) ^ gf_scale(chien_linear, ALPHA[p]) ^ chien_constant;
      hit[p] = locator_value[p] == 8'h00;
    end
  end

  rrp_gf_inv u_inverse (
    .value   (stage2_numerator_linear),
    .inverse (numerator_inverse)
  );

  rrp_gf_mul u_mul_s0_d (
    .a       (stage2_syndrome[0]),
    .b       (stage2_determinant),
    .product (product_s0_d)
  );

  rrp_gf_mul u_mul_s1_d (
    .a       (stage2_syndrome[1]),
    .b       (stage2_determinant),
    .product (product_s1_d)
  );

  logic                stage3_valid;
  logic [SECTOR_W-1:0] stage3_data;
  logic [META_W-1:0]   stage3_meta;
  logic [SYMBOLS-1:0]  stage3_hit;
  logic [7:0]          stage3_s0;
  logic [7:0]          stage3_numerator_inverse;
  logic [7:0]          stage3_s0_d;
  logic [7:0]          stage3_s1_d;
  logic                stage3_two_errors;
  logic                stage3_one_error;
  logic                stage3_clean;
  logic                stage3_fail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_data <= stage2_data;
    stage3_meta <= stage2_meta;
    stage3_hit <= hit;
    stage3_s0 <= stage2_syndrome[0];
    stage3_numerator_inverse <= numerator_inverse;
    stage3_s0_d <= product_s0_d;
    stage3_s1_d <= product_s1_d;
    stage3_two_errors <= two_errors;
    stage3_one_error <= one_error;
    stage3_clean <= stage2_clean;
    stage3_fail <= stage2_fail;
  end

  // STAGE 4: ERROR VALUE TERMS AND DECISION
  // The error value at a root X is A + B X with A = S0 + S1 D / N1 and B = S0 D / N1,
  // and with one error it is S0.
  logic [7:0] product_a;
  logic [7:0] product_b;
  logic [7:0] value_constant;
  logic [7:0] value_linear;
  logic [1:0] hit_count;
  logic       fixable;
  logic [DATA_SYMBOLS-1:0] fix_byte;

  rrp_gf_mul u_mul_a (
    .a       (stage3_s1_d),
    .b       (stage3_numerator_inverse),
    .product (product_a)
  );

  rrp_gf_mul u_mul_b (
    .a       (stage3_s0_d),
    .b       (stage3_numerator_inverse),
    .product (product_b)
  );

  assign value_constant = stage3_two_errors ? (stage3_s0 ^ product_a) : stage3_s0;
  assign value_linear = stage3_two_errors ? product_b : 8'h00;

  // A locator of degree two has at most two roots and one of degree one at most one,
  // so reaching the degree is the same as matching it.
  assign hit_count = count_hits(stage3_hit);
  assign fixable = !stage3_fail && ((stage3_two_errors && hit_count[1]) || (stage3_one_error && hit_count[0]));

  always_comb begin
    for (int j = 0; j < DATA_SYMBOLS; j++) begin
      fix_byte[j] = fixable && stage3_hit[SYMBOLS - 1 - j];
    end
  end

  logic                    stage4_valid;
  logic [SECTOR_W-1:0]     stage4_data;
  logic [META_W-1:0]       stage4_meta;
  logic [DATA_SYMBOLS-1:0] stage4_fix_byte;
  logic [7:0]              stage4_value_constant;
  logic [7:0]              stage4_value_linear;
  logic                    stage4_corrected;
  logic                    stage4_uncorrectable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage4_data <= stage3_data;
    stage4_meta <= stage3_meta;
    stage4_fix_byte <= fix_byte;
    stage4_value_constant <= value_constant;
    stage4_value_linear <= value_linear;
    stage4_corrected <= fixable;
    stage4_uncorrectable <= !stage3_fail && !stage3_clean && !fixable;
  end

  // STAGE 5: CORRECTION
  logic [SECTOR_W-1:0] corrected_data;

  always_comb begin
    for (int j = 0; j < DATA_SYMBOLS; j++) begin
      corrected_data[8 * j +: 8] = stage4_data[8 * j +: 8] ^ ({8{stage4_fix_byte[j]}} & (stage4_value_constant ^ gf_scale(stage4_value_linear, ALPHA[SYMBOLS - 1 - j])));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage4_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= corrected_data;
    out_meta <= stage4_meta;
    out_corrected <= stage4_corrected;
    out_uncorrectable <= stage4_uncorrectable;
  end

endmodule
