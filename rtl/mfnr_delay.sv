module mfnr_delay #(
  parameter int WIDTH  = 8,
  parameter int STAGES = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             valid_in,
  input  logic [WIDTH-1:0] data_in,
  output logic             valid_out,
  output logic [WIDTH-1:0] data_out
);

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic             stage_valid_in;
    logic [WIDTH-1:0] stage_data_in;
    logic             valid;
    logic [WIDTH-1:0] data;
    logic             stage_clk;

    if (stage == 0) begin : g_first
      assign stage_valid_in = valid_in;
      assign stage_data_in = data_in;
    end else begin : g_next
      assign stage_valid_in = g_stage[stage-1].valid;
      assign stage_data_in = g_stage[stage-1].data;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= stage_valid_in;
      end
    end

    mfnr_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid_in),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    // each stage holds the complement of its input, so the kit's QN-only flops chain without inverters
    always_ff @(posedge stage_clk) begin
      data <= ~stage_data_in;
    end
  end

  assign valid_out = g_stage[STAGES-1].valid;
  if (STAGES % 2 == 1) begin : g_odd
    assign data_out = ~g_stage[STAGES-1].data;
  end else begin : g_even
    assign data_out = g_stage[STAGES-1].data;
  end

endmodule
