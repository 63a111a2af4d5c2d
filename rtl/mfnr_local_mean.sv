module mfnr_local_mean (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         valid,
  input  logic [431:0] window,
  output logic         valid_out,
  output logic [63:0]  sums
);

  localparam int LATENCY = 2;

  logic [LATENCY:1] stage_valid;

  logic [13:0] column_sum [3][4];
  logic        column_clk;
  logic        window_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LATENCY-1:1], valid};
    end
  end

  // column sums
  mfnr_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk) begin
    for (int column = 0; column < 3; column++) begin
      for (int position = 0; position < 4; position++) begin
        column_sum[column][position] <= 14'(window[48*column+12*position +: 12])
                                      + 14'(window[48*(3+column)+12*position +: 12])
                                      + 14'(window[48*(6+column)+12*position +: 12]);
      end
    end
  end

  // window sums
  mfnr_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int position = 0; position < 4; position++) begin
      sums[16*position +: 16] <= 16'(column_sum[0][position])
                               + 16'(column_sum[1][position])
                               + 16'(column_sum[2][position]);
    end
  end

  assign valid_out = stage_valid[LATENCY];

endmodule
