module mfnr_accumulate #(
  parameter int ALTERNATES = 3
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     valid,
  input  logic [8*ALTERNATES-1:0]  weight,
  input  logic [47:0]              ref_quad,
  input  logic [48*ALTERNATES-1:0] alt_quads,
  output logic                     valid_out,
  output logic [83:0]              numerator,
  output logic [9:0]               denominator
);

  localparam int LATENCY = 3;
  localparam int WIDTH = 21;

  // rows left after some levels of carry-save adders
  function automatic int reduced(int height, int levels);
    for (int level = 0; level < levels; level++) begin
      height = height - height / 3;
    end
    return height;
  endfunction

  function automatic int levels_to_two(int height);
    int levels;
    levels = 0;
    while (reduced(height, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int ROWS = 8 * ALTERNATES + 1;
  localparam int FIRST_LEVELS = 4;
  localparam int PARTIALS = reduced(ROWS, FIRST_LEVELS);
  localparam int SECOND_LEVELS = levels_to_two(PARTIALS);

  typedef logic [ROWS-1:0][WIDTH-1:0] tree_t;

  function automatic logic [2*WIDTH-1:0] carry_save(logic [WIDTH-1:0] first, logic [WIDTH-1:0] second, logic [WIDTH-1:0] third);
    return {WIDTH'(((first & second) | (first & third) | (second & third)) << 1), first ^ second ^ third};
  endfunction

  // one level over the first height rows, the rows left over move down behind the adders
  function automatic tree_t reduce(tree_t rows, int height);
    reduce = '0;
    for (int group = 0; group < height / 3; group++) begin
      {reduce[2*group+1], reduce[2*group]} = carry_save(rows[3*group], rows[3*group+1], rows[3*group+2]);
    end
    for (int row = height - height % 3; row < height; row++) begin
      reduce[row-height/3] = rows[row];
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
  logic [9:0] weight_sum;
  logic [9:0] denominator_stage1;
  logic [9:0] denominator_stage2;

  always_comb begin
    weight_sum = 10'd128;
    for (int alternate = 0; alternate < ALTERNATES; alternate++) begin
      weight_sum = weight_sum + 10'(weight[8*alternate +: 8]);
    end
  end

  always_ff @(posedge stage1_clk) begin
    denominator_stage1 <= weight_sum;
  end

  always_ff @(posedge stage2_clk) begin
    denominator_stage2 <= denominator_stage1;
  end

  always_ff @(posedge stage3_clk) begin
    denominator <= denominator_stage2;
  end

  for (genvar position = 0; position < 4; position++) begin : g_position
    // weight bits times alternate pixels, and the reference times 128
    tree_t rows;
    tree_t first_tree;

    always_comb begin
      for (int alternate = 0; alternate < ALTERNATES; alternate++) begin
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          rows[8*alternate+bit_index] = weight[8*alternate+bit_index] ? WIDTH'(alt_quads[48*alternate+12*position +: 12]) << bit_index : '0;
        end
      end
      rows[ROWS-1] = WIDTH'(ref_quad[12*position +: 12]) << 7;
    end

    // carry-save levels ahead of the register
    always_comb begin
      first_tree = rows;
      for (int level = 0; level < FIRST_LEVELS; level++) begin
        first_tree = reduce(first_tree, reduced(ROWS, level));
      end
    end

    logic [WIDTH-1:0] partial_stage1 [PARTIALS];

    always_ff @(posedge stage1_clk) begin
      for (int row = 0; row < PARTIALS; row++) begin
        partial_stage1[row] <= first_tree[row];
      end
    end

    // remaining levels down to sum and carry
    tree_t second_tree;

    always_comb begin
      second_tree = '0;
      for (int row = 0; row < PARTIALS; row++) begin
        second_tree[row] = partial_stage1[row];
      end
      for (int level = 0; level < SECOND_LEVELS; level++) begin
        second_tree = reduce(second_tree, reduced(PARTIALS, level));
      end
    end

    logic [WIDTH-1:0] sum_stage2;
    logic [WIDTH-1:0] carry_stage2;

    always_ff @(posedge stage2_clk) begin
      sum_stage2 <= second_tree[0];
      carry_stage2 <= second_tree[1];
    end

    // numerator
    always_ff @(posedge stage3_clk) begin
      numerator[21*position +: 21] <= sum_stage2 + carry_stage2;
    end
  end

endmodule
