`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 256;
  localparam real PERIOD = 5.0;

  // both clock ports carry the 200 MHz test clock in shift mode
  logic          test_clock = 1'b0;
  logic          scan_en = 1'b1;
  logic [7:0]    scan_in = '0;
  wire  [7:0]    scan_out;

  logic          in_valid = 1'b0;
  logic          in_sof = 1'b0;
  logic [47:0]   in_ref = '0;
  logic [143:0]  in_alt = '0;
  logic [23:0]   in_residual = '0;
  wire           out_valid;
  wire           out_sof;
  wire           out_eof;
  wire  [47:0]   out_data;

  logic          s_axi_awvalid = 1'b0;
  wire           s_axi_awready;
  logic [11:0]   s_axi_awaddr = '0;
  logic          s_axi_wvalid = 1'b0;
  wire           s_axi_wready;
  logic [31:0]   s_axi_wdata = '0;
  logic [3:0]    s_axi_wstrb = '0;
  wire           s_axi_bvalid;
  logic          s_axi_bready = 1'b0;
  wire  [1:0]    s_axi_bresp;
  logic          s_axi_arvalid = 1'b0;
  wire           s_axi_arready;
  logic [11:0]   s_axi_araddr = '0;
  wire           s_axi_rvalid;
  logic          s_axi_rready = 1'b0;
  wire  [31:0]   s_axi_rdata;
  wire  [1:0]    s_axi_rresp;

  sucrose_mfnr dut (
    .clk           (test_clock),
    .aclk          (test_clock),
    .rst_n         (1'b1),
    .aresetn       (1'b1),
    .in_valid      (in_valid),
    .in_sof        (in_sof),
    .in_ref        (in_ref),
    .in_alt        (in_alt),
    .in_residual   (in_residual),
    .out_valid     (out_valid),
    .out_sof       (out_sof),
    .out_eof       (out_eof),
    .out_data      (out_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // patterns
  // Each chain gets its own pseudo-random bits, so a chain that is one flop longer or shorter, or that takes
  // another chain's data, mismatches within a few bits.
  bit pattern [CHAINS][PATTERN_BITS];
  int seed = 7;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        pattern[chain][bit_index] = $random(seed);
      end
    end
  end

  // shift and compare
  // Bit k enters at shift edge k + 1 and leaves the last flop of a chain of length L after edge k + L.
  int checked [CHAINS];
  int mismatches = 0;

  initial begin
    int edges = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      edges = (chain_length(chain) > edges) ? chain_length(chain) : edges;
      checked[chain] = 0;
    end
    edges += PATTERN_BITS;

    #(PERIOD);
    for (int edge_count = 1; edge_count <= edges; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (edge_count <= PATTERN_BITS) ? pattern[chain][edge_count - 1] : 1'b0;
      end
      #(PERIOD / 2) test_clock = 1'b1;
      #(PERIOD / 2) test_clock = 1'b0;

      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        logic expected;
        bit_index = edge_count - chain_length(chain);
        if (bit_index >= 0 && bit_index < PATTERN_BITS) begin
          expected = pattern[chain][bit_index] ^ chain_inversion(chain);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches++;
            if (mismatches <= 20) begin
              $display("scan_shift: FAIL chain %0d bit %0d after %0d edges: scan_out %b, expected %b", chain,
                bit_index, edge_count, scan_out[chain], expected);
            end
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] != PATTERN_BITS) begin
        mismatches++;
        $display("scan_shift: FAIL chain %0d checked only %0d bits", chain, checked[chain]);
      end
    end
    if (mismatches == 0) begin
      $display("scan_shift: PASS %0d chains, %0d bits each, after %0d shift edges", CHAINS, PATTERN_BITS, edges);
    end else begin
      $display("scan_shift: FAIL %0d mismatches", mismatches);
    end
    $finish;
  end

endmodule
