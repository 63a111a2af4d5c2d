module mfnr_accumulate (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         valid,
  input  logic [23:0]  weight,
  input  logic [47:0]  ref_quad,
  input  logic [143:0] alt_quads,
  output logic         valid_out,
  output logic [83:0]  numerator,
  output logic [9:0]   denominator
);

  localparam int LATENCY = 3;
  localparam int WIDTH = 21;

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

  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;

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

  // weight sum
  logic [9:0] denominator_stage1;
  logic [9:0] denominator_stage2;

  always_ff @(posedge stage1_clk) begin
    denominator_stage1 <= 10'd128 + 10'(weight[7:0]) + 10'(weight[15:8]) + 10'(weight[23:16]);
  end

  always_ff @(posedge stage2_clk) begin
    denominator_stage2 <= denominator_stage1;
  end

  always_ff @(posedge stage3_clk) begin
    denominator <= denominator_stage2;
  end

  for (genvar position = 0; position < 4; position++) begin : g_position
    // weight bits times alternate pixels, and the reference times 128
    logic [WIDTH-1:0] rows [25];
    logic [WIDTH-1:0] level1 [17];
    logic [WIDTH-1:0] level2 [12];
    logic [WIDTH-1:0] level3 [8];
    logic [WIDTH-1:0] level4 [6];

    always_comb begin
      for (int alternate = 0; alternate < 3; alternate++) begin
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          rows[8*alternate+bit_index] = weight[8*alternate+bit_index] ? WIDTH'(alt_quads[48*alternate+12*position +: 12]) << bit_index : '0;
        end
      end
      rows[24] = WIDTH'(ref_quad[12*position +: 12]) << 7;
    end

    // carry-save tree
    always_comb begin
      for (int group = 0; group < 8; group++) begin
        {level1[2*group+1], level1[2*group]} = carry_save(rows[3*group], rows[3*group+1], rows[3*group+2]);
      end
      level1[16] = rows[24];
      for (int group = 0; group < 5; group++) begin
        {level2[2*group+1], level2[2*group]} = carry_save(level1[3*group], level1[3*group+1], level1[3*group+2]);
      end
      level2[10] = level1[15];
      level2[11] = level1[16];
      for (int group = 0; group < 4; group++) begin
        {level3[2*group+1], level3[2*group]} = carry_save(level2[3*group], level2[3*group+1], level2[3*group+2]);
      end
      for (int group = 0; group < 2; group++) begin
        {level4[2*group+1], level4[2*group]} = carry_save(level3[3*group], level3[3*group+1], level3[3*group+2]);
      end
      level4[4] = level3[6];
      level4[5] = level3[7];
    end

    logic [WIDTH-1:0] partial_stage1 [6];

    always_ff @(posedge stage1_clk) begin
      partial_stage1 <= level4;
    end

    logic [WIDTH-1:0] level5 [4];
    logic [WIDTH-1:0] level6 [3];
    logic [WIDTH-1:0] level7 [2];

    always_comb begin
      for (int group = 0; group < 2; group++) begin
        {level5[2*group+1], level5[2*group]} = carry_save(partial_stage1[3*group], partial_stage1[3*group+1], partial_stage1[3*group+2]);
      end
      {level6[1], level6[0]} = carry_save(level5[0], level5[1], level5[2]);
      level6[2] = level5[3];
      {level7[1], level7[0]} = carry_save(level6[0], level6[1], level6[2]);
    end

    logic [WIDTH-1:0] sum_stage2;
    logic [WIDTH-1:0] carry_stage2;

    always_ff @(posedge stage2_clk) begin
      sum_stage2 <= level7[0];
      carry_stage2 <= level7[1];
    end

    // numerator
    always_ff @(posedge stage3_clk) begin
      numerator[21*position +: 21] <= sum_stage2 + carry_stage2;
    end
  end

endmodule
