module mfnr_window #(
  parameter bit RESIDUAL = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         valid,
  input  logic [47:0]  quad_row0,
  input  logic [47:0]  quad_row1,
  input  logic [47:0]  quad_row2,
  input  logic [7:0]   residual_row2,
  input  logic [3:0]   edges,
  output logic         valid_out,
  output logic [431:0] window,
  output logic [47:0]  corner_quad,
  output logic [7:0]   corner_residual
);

  localparam int LATENCY = 1;

  logic [LATENCY:1] stage_valid;

  logic [47:0] state [3][3];
  logic [7:0]  top_residual [3];
  logic [1:0]  state_edges;
  logic        state_clk;

  logic [47:0] entering [3];
  logic [47:0] centre [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= valid;
    end
  end

  // Rows are replicated as a column enters, so only the column multiplexers
  // remain ahead of the sums. A column that starts a row (right edge set) is
  // kept raw and replicated one beat later with the flags of its own row.
  assign entering[0] = (edges[0] & ~edges[3]) ? quad_row1 : quad_row2;
  assign entering[1] = quad_row1;
  assign entering[2] = (edges[1] & ~edges[3]) ? quad_row1 : quad_row0;
  assign centre[0] = edges[0] ? state[1][2] : state[0][2];
  assign centre[1] = state[1][2];
  assign centre[2] = edges[1] ? state[1][2] : state[2][2];

  mfnr_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  // shift in the newest column
  always_ff @(posedge state_clk) begin
    for (int row = 0; row < 3; row++) begin
      state[row][0] <= state[row][1];
      state[row][1] <= centre[row];
      state[row][2] <= entering[row];
    end
    top_residual[0] <= top_residual[1];
    top_residual[1] <= top_residual[2];
    top_residual[2] <= residual_row2;
    state_edges <= edges[3:2];
  end

  assign valid_out = stage_valid[LATENCY];

  // Row replication changes the top row only when it lies above the frame,
  // where the output quad is never valid, so the corner is still raw.
  assign corner_quad = state[0][0];
  assign corner_residual = RESIDUAL ? top_residual[0] : 8'd0;

  // column replication
  for (genvar row = 0; row < 3; row++) begin : g_row
    assign window[48*(3*row) +: 48] = state_edges[0] ? state[row][1] : state[row][0];
    assign window[48*(3*row+1) +: 48] = state[row][1];
    assign window[48*(3*row+2) +: 48] = state_edges[1] ? state[row][1] : state[row][2];
  end

endmodule
