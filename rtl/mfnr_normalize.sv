module mfnr_normalize (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        valid,
  input  logic [83:0] numerator,
  input  logic [16:0] reciprocal,
  input  logic        output_valid,
  input  logic        output_sof,
  input  logic        output_eof,
  output logic        out_valid,
  output logic        out_sof,
  output logic        out_eof,
  output logic [47:0] out_data
);

  localparam int LATENCY = 3;
  localparam int WIDTH = 39;

  function automatic logic [2*WIDTH-1:0] carry_save(logic [WIDTH-1:0] first, logic [WIDTH-1:0] second, logic [WIDTH-1:0] third);
    return {WIDTH'(((first & second) | (first & third) | (second & third)) << 1), first ^ second ^ third};
  endfunction

  logic [LATENCY-1:1] valid_stage;
  logic               load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[LATENCY-2:1], valid};
    end
  end

  // flags
  logic stage1_clk;
  logic stage2_clk;
  logic output_valid_stage1;
  logic output_sof_stage1;
  logic output_eof_stage1;
  logic output_valid_stage2;
  logic output_sof_stage2;
  logic output_eof_stage2;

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

  always_ff @(posedge stage1_clk) begin
    output_valid_stage1 <= output_valid;
    output_sof_stage1 <= output_sof;
    output_eof_stage1 <= output_eof;
  end

  always_ff @(posedge stage2_clk) begin
    output_valid_stage2 <= output_valid_stage1;
    output_sof_stage2 <= output_sof_stage1;
    output_eof_stage2 <= output_eof_stage1;
  end

  assign load = valid_stage[2] & output_valid_stage2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= load;
    end
  end

  // output register
  // The group is clocked while a quad arrives or leaves and in reset, so that sof, eof and data return to 0 with out_valid.
  logic output_clk;
  logic [47:0] pixels;

  mfnr_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (valid_stage[2] | out_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      out_sof <= 1'b0;
      out_eof <= 1'b0;
      out_data <= '0;
    end else begin
      out_sof <= load & output_sof_stage2;
      out_eof <= load & output_eof_stage2;
      out_data <= load ? pixels : '0;
    end
  end

  for (genvar position = 0; position < 4; position++) begin : g_position
    // partial products, rounding bit in the empty bit 23 of the first row
    logic [WIDTH-1:0] rows [17];
    logic [WIDTH-1:0] level1 [12];
    logic [WIDTH-1:0] level2 [8];
    logic [WIDTH-1:0] level3 [6];
    logic [WIDTH-1:0] level4 [4];

    always_comb begin
      for (int bit_index = 0; bit_index < 17; bit_index++) begin
        rows[bit_index] = reciprocal[bit_index] ? WIDTH'(numerator[21*position +: 21]) << bit_index : '0;
      end
      rows[0][23] = 1'b1;
    end

    always_comb begin
      for (int group = 0; group < 5; group++) begin
        {level1[2*group+1], level1[2*group]} = carry_save(rows[3*group], rows[3*group+1], rows[3*group+2]);
      end
      level1[10] = rows[15];
      level1[11] = rows[16];
      for (int group = 0; group < 4; group++) begin
        {level2[2*group+1], level2[2*group]} = carry_save(level1[3*group], level1[3*group+1], level1[3*group+2]);
      end
      for (int group = 0; group < 2; group++) begin
        {level3[2*group+1], level3[2*group]} = carry_save(level2[3*group], level2[3*group+1], level2[3*group+2]);
      end
      level3[4] = level2[6];
      level3[5] = level2[7];
      for (int group = 0; group < 2; group++) begin
        {level4[2*group+1], level4[2*group]} = carry_save(level3[3*group], level3[3*group+1], level3[3*group+2]);
      end
    end

    logic [WIDTH-1:0] partial_stage1 [4];

    always_ff @(posedge stage1_clk) begin
      for (int row = 0; row < 4; row++) begin
        partial_stage1[row] <= level4[row];
      end
    end

    // last compression and carry into bit 16
    logic [WIDTH-1:0] level5 [3];
    logic [WIDTH-1:0] level6 [2];
    logic             low_carry;
    logic [22:0]      sum_stage2;
    logic [22:0]      carry_stage2;
    logic             low_carry_stage2;

    always_comb begin
      {level5[1], level5[0]} = carry_save(partial_stage1[0], partial_stage1[1], partial_stage1[2]);
      level5[2] = partial_stage1[3];
      {level6[1], level6[0]} = carry_save(level5[0], level5[1], level5[2]);
    end

    assign low_carry = 1'(({1'b0, level6[0][15:0]} + {1'b0, level6[1][15:0]}) >> 16);

    always_ff @(posedge stage2_clk) begin
      sum_stage2 <= level6[0][38:16];
      carry_stage2 <= level6[1][38:16];
      low_carry_stage2 <= low_carry;
    end

    // quotient and clamp, the carry enters through the low bit
    logic [14:0] quotient;

    assign quotient = 15'(({sum_stage2, 1'b1} + {carry_stage2, low_carry_stage2}) >> 9);
    assign pixels[12*position +: 12] = (quotient > 15'd4095) ? 12'd4095 : quotient[11:0];
  end

endmodule
