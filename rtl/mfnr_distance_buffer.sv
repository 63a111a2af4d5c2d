module mfnr_distance_buffer #(
  parameter int ALTERNATES = 3
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     valid,
  input  logic [8:0]               column,
  input  logic [3:0]               edges,
  input  logic [10*ALTERNATES-1:0] distance,
  input  logic [8*ALTERNATES-1:0]  residual,
  output logic                     valid_out,
  output logic [11*ALTERNATES-1:0] score
);

  localparam int LATENCY = 4;
  localparam int ROW_WIDTH = 10 * ALTERNATES;

  if (2 * ROW_WIDTH > 64) begin : g_word_check
    $error("a distance buffer word holds two rows of at most three alternates");
  end

  // largest of a column under the current row flags
  function automatic logic [9:0] column_maximum(logic [39:0] variants, logic top, logic bottom);
    case ({bottom, top})
      2'b00: return variants[39:30];
      2'b01: return variants[19:10];
      2'b10: return variants[29:20];
      default: return variants[9:0];
    endcase
  endfunction

  function automatic logic [9:0] maximum(logic [9:0] first, logic [9:0] second);
    return (first > second) ? first : second;
  endfunction

  // three comparisons side by side rather than two in a row
  function automatic logic [9:0] largest(logic [9:0] first, logic [9:0] second, logic [9:0] third);
    logic first_wins;
    logic second_wins;
    logic third_wins;
    first_wins = (first >= second) & (first >= third);
    second_wins = (second > first) & (second >= third);
    third_wins = (third > first) & (third > second);
    return (first_wins ? first : 10'd0) | (second_wins ? second : 10'd0) | (third_wins ? third : 10'd0);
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
  logic stage4_clk;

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

  // write-back slots
  // A beat's word is written with the read of the third beat after it, which goes to the
  // other bank. The slots advance with each beat, so gaps in the stream only delay the write.
  logic [2:0]             slot_valid;
  logic [8:0]             slot_column [3];
  logic [2*ROW_WIDTH-1:0] slot_word [3];
  logic                   slot_column_clk;
  logic                   slot_word_clk;
  logic                   write_back;
  logic [1:0]             fill_slot;
  logic [2*ROW_WIDTH-1:0] fill_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else if (valid) begin
      slot_valid <= {slot_valid[1:0], 1'b1};
    end
  end

  mfnr_clock_gate u_slot_column_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gated_clk   (slot_column_clk)
  );

  always_ff @(posedge slot_column_clk) begin
    slot_column[0] <= column;
    slot_column[1] <= slot_column[0];
    slot_column[2] <= slot_column[1];
  end

  // the beat in stage 2 sits in slot valid_stage[1], one further on if a beat enters now
  assign fill_slot = 2'(valid_stage[1]) + 2'(valid);

  mfnr_clock_gate u_slot_word_gate (
    .clk         (clk),
    .enable      (valid | valid_stage[2]),
    .test_enable (scan_en),
    .gated_clk   (slot_word_clk)
  );

  always_ff @(posedge slot_word_clk) begin
    if (valid_stage[2] && fill_slot == 2'd0) begin
      slot_word[0] <= fill_word;
    end
    if (valid_stage[2] && fill_slot == 2'd1) begin
      slot_word[1] <= fill_word;
    end else if (valid) begin
      slot_word[1] <= slot_word[0];
    end
    if (valid_stage[2] && fill_slot == 2'd2) begin
      slot_word[2] <= fill_word;
    end else if (valid) begin
      slot_word[2] <= slot_word[1];
    end
  end

  assign write_back = valid & slot_valid[2];

  // banks
  logic [63:0] even_data;
  logic [63:0] odd_data;

  mfnr_sram_256x64 u_even (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_enable   (valid & ~column[0]),
    .read_address  (column[8:1]),
    .write_enable  (write_back & ~slot_column[2][0]),
    .write_address (slot_column[2][8:1]),
    .write_data    (64'(slot_word[2])),
    .read_data     (even_data)
  );

  mfnr_sram_256x64 u_odd (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_enable   (valid & column[0]),
    .read_address  (column[8:1]),
    .write_enable  (write_back & slot_column[2][0]),
    .write_address (slot_column[2][8:1]),
    .write_data    (64'(slot_word[2])),
    .read_data     (odd_data)
  );

  // beat side band while the banks read
  logic [ROW_WIDTH-1:0]    distance_stage1;
  logic [3:0]              edges_stage1;
  logic [8*ALTERNATES-1:0] residual_stage1;
  logic                    odd_stage1;
  logic [ROW_WIDTH-1:0]    distance_stage2;
  logic [3:0]              edges_stage2;
  logic [8*ALTERNATES-1:0] residual_stage2;
  logic                    odd_stage2;
  logic [8*ALTERNATES-1:0] residual_stage3;

  always_ff @(posedge stage1_clk) begin
    distance_stage1 <= distance;
    edges_stage1 <= edges;
    residual_stage1 <= residual;
    odd_stage1 <= column[0];
  end

  always_ff @(posedge stage2_clk) begin
    distance_stage2 <= distance_stage1;
    edges_stage2 <= edges_stage1;
    residual_stage2 <= residual_stage1;
    odd_stage2 <= odd_stage1;
  end

  always_ff @(posedge stage3_clk) begin
    residual_stage3 <= residual_stage2;
  end

  // column of rows r-2, r-1 and r
  logic [63:0] word;
  logic        top;
  logic        bottom;
  logic        left;
  logic        right;

  assign word = odd_stage2 ? odd_data : even_data;
  assign fill_word = {word[ROW_WIDTH-1:0], distance_stage2};
  assign top = edges_stage2[0];
  assign bottom = edges_stage2[1];
  assign left = edges_stage2[2];
  assign right = edges_stage2[3];

  for (genvar alternate = 0; alternate < ALTERNATES; alternate++) begin : g_alternate
    // column maxima for each pair of row flags: all rows, without r, without r-2, r-1 alone
    // All four are kept, because the beat that read column 0 carries the flags of the previous output row.
    logic [9:0]  upper;
    logic [9:0]  middle;
    logic [9:0]  lower;
    logic [9:0]  middle_upper;
    logic [9:0]  middle_lower;
    logic [39:0] variants;
    logic [39:0] centre_variants;
    logic [39:0] left_variants;

    assign upper = word[ROW_WIDTH+10*alternate +: 10];
    assign middle = word[10*alternate +: 10];
    assign lower = distance_stage2[10*alternate +: 10];
    assign middle_upper = maximum(middle, upper);
    assign middle_lower = maximum(middle, lower);
    assign variants = {largest(middle, upper, lower), middle_upper, middle_lower, middle};

    always_ff @(posedge stage3_clk) begin
      centre_variants <= variants;
      left_variants <= centre_variants;
    end

    // window maximum in two parts, the older columns and the newest one
    logic [9:0] older;
    logic [9:0] newest;
    logic [9:0] older_stage3;
    logic [9:0] newest_stage3;

    assign older = maximum(left ? 10'd0 : column_maximum(left_variants, top, bottom), column_maximum(centre_variants, top, bottom));
    assign newest = right ? 10'd0 : column_maximum(variants, top, bottom);

    always_ff @(posedge stage3_clk) begin
      older_stage3 <= older;
      newest_stage3 <= newest;
    end

    // residual of the centre quad, added to both candidates ahead of the comparison
    logic [10:0] older_score;
    logic [10:0] newest_score;

    assign older_score = 11'(older_stage3) + 11'(residual_stage3[8*alternate +: 8]);
    assign newest_score = 11'(newest_stage3) + 11'(residual_stage3[8*alternate +: 8]);

    always_ff @(posedge stage4_clk) begin
      score[11*alternate +: 11] <= (older_stage3 >= newest_stage3) ? older_score : newest_score;
    end
  end

endmodule
