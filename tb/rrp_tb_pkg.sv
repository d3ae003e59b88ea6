`timescale 1ns/1fs
// Bench-side codes of the read-return block: GF(2^8), link CRC, RS(36,32) and test data.
package rrp_tb_pkg;

  // DECODE RESULTS
  localparam int CLEAN         = 0;
  localparam int CORRECTED     = 1;
  localparam int UNCORRECTABLE = 2;

  // READ KINDS
  localparam logic [1:0] NEW_CHECK    = 2'd0;
  localparam logic [1:0] NEW_DATA     = 2'd1;
  localparam logic [1:0] REPLAY_CHECK = 2'd2;
  localparam logic [1:0] REPLAY_DATA  = 2'd3;

  // GALOIS FIELD
  logic [7:0] gf_exp [0:511];
  logic [7:0] gf_log [0:255];

  function automatic void gf_init();
    logic [8:0] value;
    value = 9'd1;
    for (int power = 0; power < 255; power++) begin
      gf_exp[power] = value[7:0];
      gf_log[value[7:0]] = power[7:0];
      value = value << 1;
      if (value[8]) value = value ^ 9'h11D;
    end
    for (int power = 255; power < 512; power++) gf_exp[power] = gf_exp[power - 255];
    gf_log[0] = 8'd0;
  endfunction

  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    if (a == 0 || b == 0) return 8'd0;
    return gf_exp[int'(gf_log[a]) + int'(gf_log[b])];
  endfunction

  function automatic logic [7:0] gf_div(logic [7:0] a, logic [7:0] b);
    if (a == 0 || b == 0) return 8'd0;
    return gf_exp[int'(gf_log[a]) + 255 - int'(gf_log[b])];
  endfunction

  function automatic logic [7:0] gf_pow(int power);
    return gf_exp[power % 255];
  endfunction

  // LINK CRC
  function automatic logic [7:0] crc8_lane(logic [255:0] data, int lane);
    logic [7:0] crc;
    logic feedback;
    crc = 8'd0;
    for (int beat = 0; beat < 16; beat++)
      for (int i = 0; i < 8; i++) begin
        feedback = crc[7] ^ data[16*beat + 8*lane + i];
        crc = {crc[6:0], 1'b0};
        if (feedback) crc = crc ^ 8'h07;
      end
    return crc;
  endfunction

  function automatic logic [15:0] burst_edc(logic [255:0] data);
    return {crc8_lane(data, 1), crc8_lane(data, 0)};
  endfunction

  // RS(36,32) ENCODE
  // Check symbol i of the returned vector is in bits 8i+7:8i.
  function automatic logic [31:0] rs_parity(logic [255:0] data);
    logic [7:0] generator [0:4];
    logic [7:0] remainder [0:3];
    logic [7:0] feedback;
    logic [7:0] product [0:4];
    generator[0] = 8'd1;
    for (int i = 1; i < 5; i++) generator[i] = 8'd0;
    for (int root = 0; root < 4; root++) begin
      for (int i = 0; i < 5; i++) product[i] = 8'd0;
      for (int i = 0; i <= root; i++) begin
        product[i]     = product[i] ^ generator[i];
        product[i + 1] = product[i + 1] ^ gf_mul(generator[i], gf_pow(root));
      end
      for (int i = 0; i < 5; i++) generator[i] = product[i];
    end
    for (int i = 0; i < 4; i++) remainder[i] = 8'd0;
    for (int j = 0; j < 32; j++) begin
      feedback = data[8*j +: 8] ^ remainder[0];
      for (int i = 0; i < 3; i++) remainder[i] = remainder[i + 1];
      remainder[3] = 8'd0;
      for (int i = 0; i < 4; i++) remainder[i] = remainder[i] ^ gf_mul(feedback, generator[i + 1]);
    end
    return {remainder[3], remainder[2], remainder[1], remainder[0]};
  endfunction

  // RS(36,32) DECODE
  // Codeword symbol p (0 to 35) is in bits 8p+7:8p, data bytes first, and its locator is alpha^(35-p).
  function automatic logic [7:0] locator(int position);
    return gf_pow(35 - position);
  endfunction

  function automatic int rs_decode(logic [287:0] word, output logic [255:0] data);
    logic [7:0] syndrome [0:3];
    logic [7:0] x, x1, x2, e1, e2, det, sigma1, sigma2;
    int roots [0:1];
    int found;
    logic [287:0] fixed;
    for (int j = 0; j < 4; j++) begin
      syndrome[j] = 8'd0;
      for (int p = 0; p < 36; p++) syndrome[j] = syndrome[j] ^ gf_mul(word[8*p +: 8], gf_pow(j * (35 - p)));
    end
    data = word[255:0];
    if ({syndrome[0], syndrome[1], syndrome[2], syndrome[3]} == 32'd0) return CLEAN;

    // single error
    if (syndrome[0] != 0 && syndrome[1] != 0) begin
      x = gf_div(syndrome[1], syndrome[0]);
      if (gf_mul(syndrome[1], x) == syndrome[2] && gf_mul(syndrome[2], x) == syndrome[3]
          && int'(gf_log[x]) < 36) begin
        fixed = word;
        fixed[8*(35 - int'(gf_log[x])) +: 8] = fixed[8*(35 - int'(gf_log[x])) +: 8] ^ syndrome[0];
        data = fixed[255:0];
        return CORRECTED;
      end
    end

    // two errors
    det = gf_mul(syndrome[1], syndrome[1]) ^ gf_mul(syndrome[0], syndrome[2]);
    if (det == 0) return UNCORRECTABLE;
    sigma1 = gf_div(gf_mul(syndrome[0], syndrome[3]) ^ gf_mul(syndrome[1], syndrome[2]), det);
    sigma2 = gf_div(gf_mul(syndrome[2], syndrome[2]) ^ gf_mul(syndrome[1], syndrome[3]), det);
    found = 0;
    roots[0] = 0;
    roots[1] = 0;
    for (int p = 0; p < 36; p++) begin
      x = locator(p);
      if ((gf_mul(x, x) ^ gf_mul(sigma1, x) ^ sigma2) == 0) begin
        if (found < 2) roots[found] = p;
        found++;
      end
    end
    if (found != 2) return UNCORRECTABLE;
    x1 = locator(roots[0]);
    x2 = locator(roots[1]);
    e1 = gf_div(syndrome[1] ^ gf_mul(syndrome[0], x2), x1 ^ x2);
    e2 = syndrome[0] ^ e1;
    if (e1 == 0 || e2 == 0) return UNCORRECTABLE;
    fixed = word;
    fixed[8*roots[0] +: 8] = fixed[8*roots[0] +: 8] ^ e1;
    fixed[8*roots[1] +: 8] = fixed[8*roots[1] +: 8] ^ e2;
    if (rs_parity(fixed[255:0]) != fixed[287:256]) return UNCORRECTABLE;
    data = fixed[255:0];
    return CORRECTED;
  endfunction

  // TEST DATA
  function automatic logic [63:0] mix64(logic [63:0] state);
    state = state ^ (state >> 31);
    state = state * 64'hBF58476D1CE4E5B9;
    state = state ^ (state >> 27);
    state = state * 64'h94D049BB133111EB;
    return state ^ (state >> 33);
  endfunction

  function automatic logic [255:0] sector_data(logic [33:0] address, logic [31:0] salt);
    logic [63:0] state;
    logic [255:0] data;
    state = {30'd0, address} * 64'h9E3779B97F4A7C15 ^ {32'd0, salt} * 64'hD1B54A32D192ED03;
    for (int word = 0; word < 4; word++) begin
      state = mix64(state + 64'h632BE59BD9B4E019);
      data[64*word +: 64] = state;
    end
    return data;
  endfunction

  function automatic logic [255:0] check_burst(logic [33:0] group_address, logic [31:0] salt);
    logic [255:0] burst;
    for (int k = 0; k < 8; k++)
      burst[32*k +: 32] = rs_parity(sector_data(group_address + 34'(k), salt));
    return burst;
  endfunction

endpackage
