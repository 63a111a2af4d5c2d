module mfnr_config_shadow (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         aresetn,
  input  logic         frame_start,
  input  logic         update,
  input  logic [11:0]  settings_frame_rows,
  input  logic [10:0]  settings_ramp_start,
  input  logic [7:0]   settings_ramp_slope,
  input  logic [527:0] settings_knots,
  output logic [11:0]  frame_rows,
  output logic [10:0]  ramp_start,
  output logic [7:0]   ramp_slope,
  output logic [527:0] knots,
  output logic         update_taken
);

  localparam int KNOTS = 33;

  localparam logic [11:0] FRAME_ROWS_RESET = 12'd1500;
  localparam logic [10:0] RAMP_START_RESET = 11'd32;
  localparam logic [7:0]  RAMP_SLOPE_RESET = 8'd16;

  // knot 32 first, so knot 0 lands in the low bits
  localparam logic [16*KNOTS-1:0] KNOT_RESET = {
    16'd2551, 16'd2592, 16'd2635, 16'd2680, 16'd2727, 16'd2777, 16'd2830, 16'd2886,
    16'd2945, 16'd3008, 16'd3076, 16'd3148, 16'd3226, 16'd3309, 16'd3399, 16'd3498,
    16'd3605, 16'd3723, 16'd3853, 16'd3998, 16'd4160, 16'd4344, 16'd4555, 16'd4800,
    16'd5089, 16'd5437, 16'd5868, 16'd6422, 16'd7169, 16'd8258, 16'd10063, 16'd14024,
    16'd58254
  };

  logic power_on_reset;
  logic copy;
  logic load;
  logic copy_delayed;
  logic scalar_clk;

  // the frame set keeps its contents through a reset of either domain alone,
  // so that frames after an AXI or core reset still use the last copied set
  assign power_on_reset = ~rst_n & ~aresetn;
  assign copy = frame_start & update;
  assign load = copy | power_on_reset;

  // copy acknowledge
  // a core reset alone does not cut the acknowledge short, so the register file
  // always sees a copy that was made
  always_ff @(posedge clk) begin
    if (power_on_reset) begin
      copy_delayed <= 1'b0;
      update_taken <= 1'b0;
    end else begin
      copy_delayed <= copy;
      update_taken <= copy | copy_delayed;
    end
  end

  // frame rows and ramp
  mfnr_clock_gate u_scalar_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (scalar_clk)
  );

  always_ff @(posedge scalar_clk) begin
    if (power_on_reset) begin
      frame_rows <= FRAME_ROWS_RESET;
      ramp_start <= RAMP_START_RESET;
      ramp_slope <= RAMP_SLOPE_RESET;
    end else begin
      frame_rows <= settings_frame_rows;
      ramp_start <= settings_ramp_start;
      ramp_slope <= settings_ramp_slope;
    end
  end

  // noise knots
  for (genvar index = 0; index < KNOTS; index++) begin : g_knot
    logic        knot_clk;
    logic [15:0] knot;

    mfnr_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (knot_clk)
    );

    always_ff @(posedge knot_clk) begin
      if (power_on_reset) begin
        knot <= KNOT_RESET[16*index +: 16];
      end else begin
        knot <= settings_knots[16*index +: 16];
      end
    end

    assign knots[16*index +: 16] = knot;
  end

endmodule
