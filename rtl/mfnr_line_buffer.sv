module mfnr_line_buffer #(
  parameter bit RESIDUAL = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        valid,
  input  logic [8:0]  column,
  input  logic [47:0] quad,
  input  logic [7:0]  residual,
  output logic        valid_out,
  output logic [47:0] quad_row0,
  output logic [47:0] quad_row1,
  output logic [47:0] quad_row2,
  output logic [7:0]  residual_row2
);

  localparam int LATENCY = 2;
  localparam int WRITE_DELAY = 3;

  logic [LATENCY:1] stage_valid;

  logic [WRITE_DELAY-1:0] history_valid;
  logic [8:0]             history_column [WRITE_DELAY];
  logic [47:0]            history_quad [WRITE_DELAY];
  logic [7:0]             history_residual [WRITE_DELAY];
  logic                   history_clk;

  logic [47:0]  held_quad;
  logic [7:0]   held_residual;
  logic         stage2_clk;

  // the top bits of a word are reserved and always zero
  logic [127:0] even_data;
  logic [127:0] odd_data;
  logic [47:0]  stage1_quad;
  logic [7:0]   stage1_residual;
  logic         stage2_odd;

  logic         write_back;
  logic [8:0]   write_column;
  logic [47:0]  old_quad;
  logic [7:0]   old_residual;
  logic [7:0]   new_residual;
  logic [127:0] write_data;

  // last three beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid <= '0;
    end else if (valid) begin
      history_valid <= {history_valid[WRITE_DELAY-2:0], 1'b1};
    end
  end

  mfnr_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history_column[0] <= column;
    history_quad[0] <= quad;
    history_residual[0] <= residual;
    for (int beat = 1; beat < WRITE_DELAY; beat++) begin
      history_column[beat] <= history_column[beat-1];
      history_quad[beat] <= history_quad[beat-1];
      history_residual[beat] <= history_residual[beat-1];
    end
  end

  // read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LATENCY-1:1], valid};
    end
  end

  assign stage1_quad = history_column[0][0] ? odd_data[47:0] : even_data[47:0];
  assign stage1_residual = history_column[0][0] ? odd_data[103:96] : even_data[103:96];

  mfnr_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  // After an input gap the next read of a bank can reload its capture
  // register before the write-back of the beat three back, so that beat's
  // old rows are saved here.
  always_ff @(posedge stage2_clk) begin
    stage2_odd <= history_column[0][0];
    quad_row0 <= history_quad[0];
    held_quad <= stage1_quad;
    held_residual <= stage1_residual;
  end

  assign valid_out = stage_valid[LATENCY];
  assign quad_row1 = stage2_odd ? odd_data[47:0] : even_data[47:0];
  assign quad_row2 = stage2_odd ? odd_data[95:48] : even_data[95:48];
  assign residual_row2 = RESIDUAL ? (stage2_odd ? odd_data[111:104] : even_data[111:104]) : 8'd0;

  // write-back of the beat three back
  assign write_back = valid & history_valid[WRITE_DELAY-1];
  assign write_column = history_column[WRITE_DELAY-1];
  assign old_quad = stage_valid[1] ? stage1_quad : held_quad;
  assign old_residual = RESIDUAL ? (stage_valid[1] ? stage1_residual : held_residual) : 8'd0;
  assign new_residual = RESIDUAL ? history_residual[WRITE_DELAY-1] : 8'd0;
  assign write_data = {16'd0, old_residual, new_residual, old_quad, history_quad[WRITE_DELAY-1]};

  mfnr_sram_256x128 u_even (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_enable   (valid & ~column[0]),
    .read_address  (column[8:1]),
    .write_enable  (write_back & ~write_column[0]),
    .write_address (write_column[8:1]),
    .write_data    (write_data),
    .read_data     (even_data)
  );

  mfnr_sram_256x128 u_odd (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_enable   (valid & column[0]),
    .read_address  (column[8:1]),
    .write_enable  (write_back & write_column[0]),
    .write_address (write_column[8:1]),
    .write_data    (write_data),
    .read_data     (odd_data)
  );

endmodule
