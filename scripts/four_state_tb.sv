`timescale 1ns/1ps

module four_state_tb;

  localparam int IDLE_CYCLES = 300;
  localparam int FRAME_ROWS = 2;
  localparam int DRAIN_LIMIT = 512 * FRAME_ROWS + 1026 + 200;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;

  logic          in_valid = 1'b0;
  logic          in_sof = 1'b0;
  logic [47:0]   in_ref = '0;
  logic [143:0]  in_alt = '0;
  logic [23:0]   in_residual = '0;
  logic          out_valid;
  logic          out_sof;
  logic          out_eof;
  logic [47:0]   out_data;

  logic          s_axi_awvalid = 1'b0;
  logic          s_axi_awready;
  logic [11:0]   s_axi_awaddr = '0;
  logic          s_axi_wvalid = 1'b0;
  logic          s_axi_wready;
  logic [31:0]   s_axi_wdata = '0;
  logic [3:0]    s_axi_wstrb = '0;
  logic          s_axi_bvalid;
  logic          s_axi_bready = 1'b1;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_arvalid = 1'b0;
  logic          s_axi_arready;
  logic [11:0]   s_axi_araddr = '0;
  logic          s_axi_rvalid;
  logic          s_axi_rready = 1'b1;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;

  logic          scan_en = 1'b0;
  logic [7:0]    scan_in = '0;
  logic [7:0]    scan_out;

  sucrose_mfnr dut (.*);

  // clocks
  // Both edges come from one process, so the two domains see their common rising edge in the same step.
  initial begin
    forever begin
      #0.5;
      clk = 1'b1;
      aclk = ~aclk;
      #0.5;
      clk = 1'b0;
    end
  end

  // unknown control outputs
  bit checking = 1'b0;
  int checked_cycles = 0;
  int unknown_count = 0;

  task automatic check_known(input string name, input logic [7:0] value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= 20) begin
        $display("four_state: FAIL %s is unknown in checked cycle %0d", name, checked_cycles);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      check_known("out_valid", out_valid);
      check_known("out_sof", out_sof);
      check_known("out_eof", out_eof);
      check_known("s_axi_awready", s_axi_awready);
      check_known("s_axi_wready", s_axi_wready);
      check_known("s_axi_bvalid", s_axi_bvalid);
      check_known("s_axi_bresp", s_axi_bresp);
      check_known("s_axi_arready", s_axi_arready);
      check_known("s_axi_rvalid", s_axi_rvalid);
      check_known("s_axi_rresp", s_axi_rresp);
      check_known("scan_out", scan_out);
    end
  end

  // output beats
  int output_beats = 0;
  bit frame_done = 1'b0;

  always @(posedge clk) begin
    if (checking && out_valid === 1'b1) begin
      output_beats++;
      if (out_eof === 1'b1) begin
        frame_done = 1'b1;
      end
    end
  end

  // axi master
  task automatic aclk_step();
    @(posedge aclk);
    #0.1;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    do begin
      aclk_step();
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1));
    aclk_step();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (s_axi_bvalid !== 1'b1) begin
      aclk_step();
    end
    aclk_step();
  endtask

  task automatic axi_read(input logic [11:0] address);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    do begin
      aclk_step();
    end while (s_axi_arready !== 1'b1);
    aclk_step();
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1) begin
      aclk_step();
    end
    aclk_step();
  endtask

  // pixel stream
  task automatic send_frame();
    int beat = 0;
    int cycle = 0;
    while (beat < 512 * FRAME_ROWS) begin
      in_valid = (cycle % 97 != 50);
      in_sof = in_valid && beat == 0;
      in_ref = {$urandom, $urandom};
      in_alt = {$urandom, $urandom, $urandom, $urandom, $urandom};
      in_residual = $urandom;
      @(posedge clk);
      #0.1;
      beat += in_valid;
      cycle++;
    end
    in_valid = 1'b0;
    in_sof = 1'b0;
  endtask

  initial begin
    // both resets together, which also resets the frame set
    repeat (4) @(posedge clk);
    #0.1;
    checking = 1'b1;
    repeat (6) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    aresetn = 1'b1;

    // idle
    repeat (IDLE_CYCLES) @(posedge clk);
    #0.1;

    // settings and register reads
    axi_write(12'h010, FRAME_ROWS);
    axi_write(12'h014, 32'd40);
    axi_write(12'h008, 32'h1);
    axi_read(12'h000);
    axi_read(12'h00C);

    // one short frame and its flush, with a status read in flight
    fork
      send_frame();
      begin
        repeat (300) aclk_step();
        axi_read(12'h00C);
      end
    join

    for (int cycle = 0; cycle < DRAIN_LIMIT && !frame_done; cycle++) begin
      @(posedge clk);
    end
    repeat (50) @(posedge clk);

    if (!frame_done) begin
      $display("four_state: FAIL no out_eof within %0d cycles of the frame", DRAIN_LIMIT);
    end else if (unknown_count == 0) begin
      $display("four_state: PASS %0d cycles checked, %0d output beats", checked_cycles, output_beats);
    end
    if (unknown_count > 0) begin
      $display("four_state: FAIL %0d unknown control outputs in %0d cycles", unknown_count, checked_cycles);
    end
    $finish;
  end

endmodule
