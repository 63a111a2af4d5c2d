module mfnr_sram_256x128 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic [7:0]   address;
  logic         chip_enable;
  logic [127:0] macro_data;
  logic         read_pending;
  logic         capture_clk;

  assign address = write_enable ? write_address : read_address;
  assign chip_enable = (read_enable | write_enable) & ~scan_en;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // one access per cycle on a single-port bank, outside shift: in shift every clock gate is open, so the
  // enables can meet, and chip_enable keeps the bank idle
  always @(posedge clk) begin
    assert (!rst_n || scan_en || !(read_enable && write_enable));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable & ~write_enable;
    end
  end

  // macro output goes straight into this register
  mfnr_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_data;
  end

endmodule
