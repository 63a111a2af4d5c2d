module mfnr_noise_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         valid,
  input  logic         sof,
  input  logic [63:0]  ref_sums,
  input  logic [527:0] frame_knots,
  output logic         valid_out,
  output logic [63:0]  inv_sigma
);

  localparam int LATENCY = 5;
  localparam int WIDTH = 27;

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

  // active knots
  // The table is read one stage after the load, so the sof beat and every later beat see the new knots.
  logic        load_clk;
  logic [15:0] knots [33];

  mfnr_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (valid & sof),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    for (int knot = 0; knot < 33; knot++) begin
      knots[knot] <= frame_knots[16*knot +: 16];
    end
  end

  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;
  logic stage4_clk;
  logic stage5_clk;

  mfnr_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  mfnr_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (valid_stage[1]),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  mfnr_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (valid_stage[2]),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  mfnr_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (valid_stage[3]),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  mfnr_clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (valid_stage[4]),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  for (genvar position = 0; position < 4; position++) begin : g_position
    // table index x = 7 * S / 4
    logic [15:0] index_stage1;

    always_ff @(posedge stage1_clk) begin
      index_stage1 <= 16'(({ref_sums[16*position +: 16], 3'b000} - {3'b000, ref_sums[16*position +: 16]}) >> 2);
    end

    // knots of the segment
    logic [4:0]  segment;
    logic [15:0] lower_stage2;
    logic [15:0] upper_stage2;
    logic [10:0] fraction_stage2;

    assign segment = index_stage1[15:11];

    always_ff @(posedge stage2_clk) begin
      lower_stage2 <= knots[6'(segment)];
      upper_stage2 <= knots[6'(segment) + 6'd1];
      fraction_stage2 <= index_stage1[10:0];
    end

    // slope of the segment
    logic [15:0]        base_stage3;
    logic signed [16:0] slope_stage3;
    logic [10:0]        fraction_stage3;

    always_ff @(posedge stage3_clk) begin
      base_stage3 <= lower_stage2;
      slope_stage3 <= 17'(upper_stage2) - 17'(lower_stage2);
      fraction_stage3 <= fraction_stage2;
    end

    // base * 2048 + slope * fraction in carry-save form
    // The sum is never negative, so dropping the low 11 bits is the floor.
    logic [WIDTH-1:0] rows [12];
    logic [WIDTH-1:0] level1 [8];
    logic [WIDTH-1:0] level2 [6];
    logic [WIDTH-1:0] level3 [4];
    logic [WIDTH-1:0] level4 [3];
    logic [WIDTH-1:0] level5 [2];

    always_comb begin
      for (int bit_index = 0; bit_index < 11; bit_index++) begin
        rows[bit_index] = fraction_stage3[bit_index] ? WIDTH'(slope_stage3) << bit_index : '0;
      end
      rows[11] = WIDTH'(base_stage3) << 11;
    end

    always_comb begin
      for (int group = 0; group < 4; group++) begin
        {level1[2*group+1], level1[2*group]} = carry_save(rows[3*group], rows[3*group+1], rows[3*group+2]);
      end
      for (int group = 0; group < 2; group++) begin
        {level2[2*group+1], level2[2*group]} = carry_save(level1[3*group], level1[3*group+1], level1[3*group+2]);
      end
      level2[4] = level1[6];
      level2[5] = level1[7];
      for (int group = 0; group < 2; group++) begin
        {level3[2*group+1], level3[2*group]} = carry_save(level2[3*group], level2[3*group+1], level2[3*group+2]);
      end
      {level4[1], level4[0]} = carry_save(level3[0], level3[1], level3[2]);
      level4[2] = level3[3];
      {level5[1], level5[0]} = carry_save(level4[0], level4[1], level4[2]);
    end

    logic [WIDTH-1:0] sum_stage4;
    logic [WIDTH-1:0] carry_stage4;

    always_ff @(posedge stage4_clk) begin
      sum_stage4 <= level5[0];
      carry_stage4 <= level5[1];
    end

    // interpolated inverse sigma
    always_ff @(posedge stage5_clk) begin
      inv_sigma[16*position +: 16] <= 16'((sum_stage4 + carry_stage4) >> 11);
    end
  end

endmodule
