module mfnr_distance #(
  parameter int ALTERNATES = 3
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     valid,
  input  logic [63:0]              ref_sums,
  input  logic [64*ALTERNATES-1:0] alt_sums,
  input  logic                     inv_valid,
  input  logic [63:0]              inv_sigma,
  output logic                     valid_out,
  output logic [10*ALTERNATES-1:0] distance
);

  localparam int NOISE_LATENCY = 5;
  localparam int LATENCY = 8;
  localparam int WIDTH = 32;

  function automatic logic [2*WIDTH-1:0] carry_save(logic [WIDTH-1:0] first, logic [WIDTH-1:0] second, logic [WIDTH-1:0] third);
    return {WIDTH'(((first & second) | (first & third) | (second & third)) << 1), first ^ second ^ third};
  endfunction

  // all six comparisons side by side, ties go to the lower position
  function automatic logic [9:0] largest(logic [39:0] values);
    logic [9:0] value [4];
    logic       wins [4];
    for (int position = 0; position < 4; position++) begin
      value[position] = values[10*position +: 10];
    end
    wins[0] = (value[0] >= value[1]) & (value[0] >= value[2]) & (value[0] >= value[3]);
    wins[1] = (value[1] > value[0]) & (value[1] >= value[2]) & (value[1] >= value[3]);
    wins[2] = (value[2] > value[0]) & (value[2] > value[1]) & (value[2] >= value[3]);
    wins[3] = (value[3] > value[0]) & (value[3] > value[1]) & (value[3] > value[2]);
    largest = '0;
    for (int position = 0; position < 4; position++) begin
      largest = largest | (wins[position] ? value[position] : 10'd0);
    end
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

  // inverse sigma must arrive with the differences it scales
  always @(posedge clk) begin
    if (rst_n) begin
      assert (inv_valid == valid_stage[NOISE_LATENCY]);
    end
  end

  logic [LATENCY:1] stage_clk;

  mfnr_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[1])
  );

  for (genvar stage = 2; stage <= LATENCY; stage++) begin : g_gate
    mfnr_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid_stage[stage-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  logic [9:0] clamped [ALTERNATES][4];

  for (genvar alternate = 0; alternate < ALTERNATES; alternate++) begin : g_alternate
    for (genvar position = 0; position < 4; position++) begin : g_position
      // absolute difference of the sums, subtract then negate
      logic [16:0] signed_difference_stage1;
      logic [15:0] difference_stage2;
      logic [15:0] difference_stage3;
      logic [15:0] difference_stage4;
      logic [15:0] difference_stage5;
      logic [17:0] triple_stage5;

      always_ff @(posedge stage_clk[1]) begin
        signed_difference_stage1 <= {1'b0, ref_sums[16*position +: 16]} - {1'b0, alt_sums[64*alternate+16*position +: 16]};
      end

      always_ff @(posedge stage_clk[2]) begin
        difference_stage2 <= signed_difference_stage1[16] ? 16'(-signed_difference_stage1) : signed_difference_stage1[15:0];
      end

      always_ff @(posedge stage_clk[3]) begin
        difference_stage3 <= difference_stage2;
      end

      always_ff @(posedge stage_clk[4]) begin
        difference_stage4 <= difference_stage3;
      end

      // three times the difference for the radix-4 rows, ready when inverse sigma arrives
      always_ff @(posedge stage_clk[5]) begin
        difference_stage5 <= difference_stage4;
        triple_stage5 <= 18'(difference_stage4) + {1'b0, difference_stage4, 1'b0};
      end

      // difference * inverse sigma in carry-save form, two bits of inverse sigma per row
      logic [15:0]      scale;
      logic [WIDTH-1:0] rows [8];
      logic [WIDTH-1:0] level1 [6];
      logic [WIDTH-1:0] level2 [4];
      logic [WIDTH-1:0] level3 [3];
      logic [WIDTH-1:0] level4 [2];

      assign scale = inv_sigma[16*position +: 16];

      always_comb begin
        for (int digit = 0; digit < 8; digit++) begin
          case (scale[2*digit +: 2])
            2'd0: rows[digit] = '0;
            2'd1: rows[digit] = WIDTH'(difference_stage5) << (2 * digit);
            2'd2: rows[digit] = WIDTH'(difference_stage5) << (2 * digit + 1);
            default: rows[digit] = WIDTH'(triple_stage5) << (2 * digit);
          endcase
        end
      end

      always_comb begin
        for (int group = 0; group < 2; group++) begin
          {level1[2*group+1], level1[2*group]} = carry_save(rows[3*group], rows[3*group+1], rows[3*group+2]);
        end
        level1[4] = rows[6];
        level1[5] = rows[7];
        for (int group = 0; group < 2; group++) begin
          {level2[2*group+1], level2[2*group]} = carry_save(level1[3*group], level1[3*group+1], level1[3*group+2]);
        end
        {level3[1], level3[0]} = carry_save(level2[0], level2[1], level2[2]);
        level3[2] = level2[3];
        {level4[1], level4[0]} = carry_save(level3[0], level3[1], level3[2]);
      end

      logic [WIDTH-1:0] sum_product;
      logic [WIDTH-1:0] carry_product;

      always_ff @(posedge stage_clk[6]) begin
        sum_product <= level4[0];
        carry_product <= level4[1];
      end

      // product in sixteenths of sigma, saturated at 1023
      logic [15:0] scaled;

      assign scaled = 16'((sum_product + carry_product) >> 16);

      always_ff @(posedge stage_clk[7]) begin
        clamped[alternate][position] <= (scaled[15:10] != 6'd0) ? 10'd1023 : scaled[9:0];
      end
    end

    // largest of the four positions
    always_ff @(posedge stage_clk[8]) begin
      distance[10*alternate +: 10] <= largest({clamped[alternate][3], clamped[alternate][2], clamped[alternate][1], clamped[alternate][0]});
    end
  end

endmodule
