`timescale 1ns/1ps

module idle_power_tb;

  localparam int STRIPE_QUADS = 512;
  localparam int FLUSH_BEATS = 1026;
  localparam int DRAIN_CYCLES = 100;

  // clk at 1 GHz, aclk at half of it with rising edges aligned
  logic          clk = 1'b0;
  logic          aclk = 1'b0;

  initial begin
    forever begin
      #0.5;
      clk = 1'b1;
      aclk = ~aclk;
      #0.5;
      clk = 1'b0;
    end
  end

  logic          rst_n = 1'b0;
  logic          aresetn = 1'b0;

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
  logic          s_axi_bready = 1'b1;
  wire  [1:0]    s_axi_bresp;
  logic          s_axi_arvalid = 1'b0;
  wire           s_axi_arready;
  logic [11:0]   s_axi_araddr = '0;
  wire           s_axi_rvalid;
  logic          s_axi_rready = 1'b1;
  wire  [31:0]   s_axi_rdata;
  wire  [1:0]    s_axi_rresp;

  wire  [7:0]    scan_out;

  sucrose_mfnr dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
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
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // output beats
  int out_beats = 0;
  int out_ends = 0;
  int unknown_valid = 0;
  bit dumping = 1'b0;
  int idle_beats = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown(out_valid)) begin
        unknown_valid++;
      end else if (out_valid) begin
        out_beats++;
        out_ends += out_eof;
        idle_beats += dumping;
      end
    end
  end

  // Inputs change on the falling clk edge, half a cycle away from every register of the netlist.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    @(posedge aclk);
    @(negedge clk);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    do begin
      @(posedge aclk);
      waited++;
    end while (!(s_axi_awready && s_axi_wready) && waited < 100);
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (waited >= 100) begin
      $display("idle_power: FAIL write to %h never accepted", address);
      $finish;
    end
    do begin
      @(posedge aclk);
      waited++;
    end while (!s_axi_bvalid && waited < 200);
    if (waited >= 200) begin
      $display("idle_power: FAIL no write response for %h", address);
      $finish;
    end
  endtask

  string vcd_file = "idle.vcd";
  int window_cycles = 512;
  int beat_limit;

  initial begin
    void'($value$plusargs("vcd=%s", vcd_file));
    void'($value$plusargs("window=%d", window_cycles));
    window_cycles += window_cycles % 2;

    // power-on reset of both domains
    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (8) @(posedge clk);

    // one-row frame
    axi_write(12'h010, 32'd1);
    axi_write(12'h008, 32'd1);
    repeat (8) @(posedge clk);
    for (int beat = 0; beat < STRIPE_QUADS; beat++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_sof = (beat == 0);
      in_ref = {$urandom, $urandom};
      in_alt = {$urandom, $urandom, $urandom, $urandom, $urandom};
      in_residual = $urandom;
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_sof = 1'b0;
    in_ref = '0;
    in_alt = '0;
    in_residual = '0;

    // drain
    beat_limit = FLUSH_BEATS + 200;
    while (out_ends == 0 && beat_limit > 0) begin
      @(posedge clk);
      beat_limit--;
    end
    if (out_ends == 0) begin
      $display("idle_power: FAIL no out_eof within %0d cycles of the last beat", FLUSH_BEATS + 200);
      $finish;
    end
    repeat (DRAIN_CYCLES) @(posedge clk);

    // idle window, from one rising edge of both clocks to another
    while (aclk !== 1'b1) begin
      @(posedge clk);
    end
    $display("idle_power: frame of %0d beats out, window of %0d clk cycles from %0.1f ns", out_beats,
      window_cycles, $realtime);
    $dumpfile(vcd_file);
    $dumpvars(0, dut);
    dumping = 1'b1;
    repeat (window_cycles) @(posedge clk);
    $dumpflush;

    if (unknown_valid != 0) begin
      $display("idle_power: FAIL out_valid unknown in %0d cycles", unknown_valid);
    end else if (out_beats != STRIPE_QUADS || out_ends != 1) begin
      $display("idle_power: FAIL %0d output beats and %0d out_eof, expected %0d and 1", out_beats, out_ends,
        STRIPE_QUADS);
    end else if (idle_beats != 0) begin
      $display("idle_power: FAIL %0d output beats in the idle window", idle_beats);
    end else begin
      $display("idle_power: simulation done at %0.1f ns", $realtime);
    end
    $finish;
  end

endmodule
