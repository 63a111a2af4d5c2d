module mfnr_weight #(
  parameter int ALTERNATES = 3
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     valid,
  input  logic                     sof,
  input  logic [11*ALTERNATES-1:0] score,
  input  logic [10:0]              frame_ramp_start,
  input  logic [7:0]               frame_ramp_slope,
  output logic                     valid_out,
  output logic [8*ALTERNATES-1:0]  weight
);

  localparam int LATENCY = 3;
  localparam int WIDTH = 20;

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

  // active ramp settings
  logic        load;
  logic        load_clk;
  logic [10:0] start_active;
  logic [7:0]  slope_active;
  logic [10:0] start;
  logic [7:0]  slope;

  assign load = valid & sof;

  mfnr_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    start_active <= frame_ramp_start;
    slope_active <= frame_ramp_slope;
  end

  // the sof beat itself already uses the new settings
  assign start = load ? frame_ramp_start : start_active;
  assign slope = load ? frame_ramp_slope : slope_active;

  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;
  logic [7:0] slope_stage1;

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

  always_ff @(posedge stage1_clk) begin
    slope_stage1 <= slope;
  end

  for (genvar alternate = 0; alternate < ALTERNATES; alternate++) begin : g_alternate
    // score above the ramp start, 0 at or below it
    logic [11:0] excess;
    logic [10:0] excess_stage1;

    assign excess = {1'b0, score[11*alternate +: 11]} - {1'b0, start};

    always_ff @(posedge stage1_clk) begin
      excess_stage1 <= excess[11] ? 11'd0 : excess[10:0];
    end

    // 2063 - excess * slope in carry-save form
    // Each inverted row counts as minus the row minus one, so with 2071 added the sum is
    // 2063 - excess * slope, whose bits 11:4 are 128 - t while t is below 128.
    logic [WIDTH-1:0] rows [9];
    logic [WIDTH-1:0] level1 [6];
    logic [WIDTH-1:0] level2 [4];
    logic [WIDTH-1:0] level3 [3];
    logic [WIDTH-1:0] level4 [2];

    always_comb begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        rows[bit_index] = ~(slope_stage1[bit_index] ? WIDTH'(excess_stage1) << bit_index : '0);
      end
      rows[8] = WIDTH'(2071);
    end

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

    logic [WIDTH-1:0] sum_stage2;
    logic [WIDTH-1:0] carry_stage2;

    always_ff @(posedge stage2_clk) begin
      sum_stage2 <= level4[0];
      carry_stage2 <= level4[1];
    end

    // weight, 0 once t reaches 128
    logic [WIDTH-1:0] remainder;

    assign remainder = sum_stage2 + carry_stage2;

    always_ff @(posedge stage3_clk) begin
      weight[8*alternate +: 8] <= remainder[WIDTH-1] ? 8'd0 : remainder[11:4];
    end
  end

endmodule
