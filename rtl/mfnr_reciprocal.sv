module mfnr_reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        valid,
  input  logic [9:0]  denominator,
  output logic        valid_out,
  output logic [16:0] reciprocal
);

  localparam int LATENCY = 4;
  localparam int ENTRIES = 193;
  localparam int WIDTH = 41;

  function automatic logic [16:0] seed_value(int entry);
    return 17'(33554432 / (257 + 4 * entry));
  endfunction

  function automatic logic [10:0] remainder_value(int entry);
    return 11'(33554432 % (257 + 4 * entry));
  endfunction

  function automatic logic [2*WIDTH-1:0] carry_save(logic [WIDTH-1:0] first, logic [WIDTH-1:0] second, logic [WIDTH-1:0] third);
    return {WIDTH'(((first & second) | (first & third) | (second & third)) << 1), first ^ second ^ third};
  endfunction

  logic [LATENCY:1] valid_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[LATENCY-1:1], valid};
    end
  end

  assign valid_out = valid_stage[LATENCY];

  // seed lookup
  logic [7:0]  index;
  logic [16:0] seed;
  logic [10:0] remainder;
  logic        stage1_clk;
  logic [16:0] seed_stage1;
  logic [10:0] remainder_stage1;
  logic        odd_stage1;

  assign index = 8'(denominator[9:1] - 9'd64);

  always_comb begin
    seed = '0;
    remainder = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (index == 8'(entry)) begin
        seed = seed_value(entry);
        remainder = remainder_value(entry);
      end
    end
  end

  mfnr_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    seed_stage1 <= seed;
    remainder_stage1 <= remainder;
    odd_stage1 <= denominator[0];
  end

  // Newton error term
  // The table also holds r = 2^25 mod (4i + 257). With den = 2i + 128 + den[0] this
  // gives e = 2^25 - den * y0 = 2^24 + (r + y0) / 2 - den[0] * y0, one add instead of a multiply.
  logic [18:0] remainder_wide;
  logic [18:0] seed_wide;
  logic [18:0] error_offset;
  logic [17:0] error_half;
  logic [19:0] seed_padded;
  logic        stage2_clk;
  logic [24:0] error_stage2;
  logic [8:0]  booth_one_stage2;
  logic [8:0]  booth_two_stage2;
  logic [8:0]  booth_negative_stage2;

  assign remainder_wide = 19'(remainder_stage1);
  assign seed_wide = 19'(seed_stage1);
  assign error_offset = odd_stage1 ? remainder_wide - seed_wide : remainder_wide + seed_wide;
  assign error_half = 18'(error_offset >> 1);
  assign seed_padded = {2'b00, seed_stage1, 1'b0};

  mfnr_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (valid_stage[1]),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  // 2^24 plus the halved offset, which lies within +-2^17
  always_ff @(posedge stage2_clk) begin
    error_stage2 <= {~error_half[17], {7{error_half[17]}}, error_half[16:0]};
  end

  // radix-4 booth digits of y0
  always_ff @(posedge stage2_clk) begin
    for (int digit = 0; digit < 9; digit++) begin
      booth_one_stage2[digit] <= seed_padded[2*digit+1] ^ seed_padded[2*digit];
      booth_two_stage2[digit] <= seed_padded[2*digit+2] ? ~seed_padded[2*digit+1] & ~seed_padded[2*digit] : seed_padded[2*digit+1] & seed_padded[2*digit];
      booth_negative_stage2[digit] <= seed_padded[2*digit+2];
    end
  end

  // partial products of y0 * e
  // A negative digit is inverted here and its +1 is placed in the empty low bits of the next row.
  logic [WIDTH-1:0] magnitude [9];
  logic [WIDTH-1:0] rows [9];
  logic [WIDTH-1:0] level1 [6];
  logic [WIDTH-1:0] level2 [4];
  logic [WIDTH-1:0] level3 [3];
  logic [WIDTH-1:0] level4 [2];

  always_comb begin
    for (int digit = 0; digit < 9; digit++) begin
      magnitude[digit] = booth_one_stage2[digit] ? WIDTH'(error_stage2) : booth_two_stage2[digit] ? WIDTH'(error_stage2) << 1 : '0;
      rows[digit] = (booth_negative_stage2[digit] ? ~magnitude[digit] : magnitude[digit]) << (2 * digit);
    end
    for (int digit = 1; digit < 9; digit++) begin
      rows[digit][2*digit-2] = booth_negative_stage2[digit-1];
    end
  end

  // carry-save tree
  always_comb begin
    for (int group = 0; group < 3; group++) begin
      {level1[2*group+1], level1[2*group]} = carry_save(rows[3*group], rows[3*group+1], rows[3*group+2]);
    end
    for (int group = 0; group < 2; group++) begin
      {level2[2*group+1], level2[2*group]} = carry_save(level1[3*group], level1[3*group+1], level1[3*group+2]);
    end
    {level3[1], level3[0]} = carry_save(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    {level4[1], level4[0]} = carry_save(level3[0], level3[1], level3[2]);
  end

  logic             stage3_clk;
  logic [WIDTH-1:0] sum_stage3;
  logic [WIDTH-1:0] carry_stage3;

  mfnr_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (valid_stage[2]),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    sum_stage3 <= level4[0];
    carry_stage3 <= level4[1];
  end

  // product and shift
  logic stage4_clk;

  mfnr_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (valid_stage[3]),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    reciprocal <= 17'((sum_stage3 + carry_stage3) >> 24);
  end

endmodule
