module mfnr_registers #(
  parameter int ALTERNATES = 3
) (
  input  logic         aclk,
  input  logic         aresetn,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  output logic [11:0]  settings_frame_rows,
  output logic [10:0]  settings_ramp_start,
  output logic [7:0]   settings_ramp_slope,
  output logic [527:0] settings_knots,
  output logic         update,
  input  logic         update_taken,

  input  logic         event_sof_in_frame,
  input  logic         event_sof_in_flush,
  input  logic         event_stray_beat,
  input  logic         busy
);

  localparam int KNOTS = 33;

  localparam logic [31:0] ID_VALUE = 32'h4D46_4E52;
  localparam logic [31:0] PARAMS_VALUE = {16'd512, 12'd0, 4'(ALTERNATES)};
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

  // word addresses
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] PARAMS_WORD = 10'h001;
  localparam logic [9:0] CONTROL_WORD = 10'h002;
  localparam logic [9:0] STATUS_WORD = 10'h003;
  localparam logic [9:0] FRAME_ROWS_WORD = 10'h004;
  localparam logic [9:0] RAMP_START_WORD = 10'h005;
  localparam logic [9:0] RAMP_SLOPE_WORD = 10'h006;
  localparam logic [9:0] KNOT_WORD = 10'h040;

  logic             write_ready;
  logic             write_response;
  logic             read_ready;
  logic             read_response;
  logic [9:0]       write_word;
  logic [9:0]       read_word;
  logic [15:0]      write_mask;
  logic [31:0]      read_value;

  logic             control_write;
  logic             status_write;
  logic             frame_rows_write;
  logic             ramp_start_write;
  logic             ramp_slope_write;
  logic [KNOTS-1:0] knot_write;
  logic             settings_write;

  logic [2:0]       status;
  logic [2:0]       status_event;
  logic [2:0]       status_clear;
  logic [15:0]      knot [KNOTS];

  // write handshake
  // ready follows the valids by one cycle because the port budgets leave no time
  // for a path from valid to ready, and a master must hold its request until then
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= s_axi_awvalid & s_axi_wvalid & ~write_ready & ~write_response;
    end
  end

  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      write_response <= 1'b0;
    end else if (write_ready) begin
      write_response <= 1'b1;
    end else if (s_axi_bready) begin
      write_response <= 1'b0;
    end
  end

  // read handshake
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= s_axi_arvalid & ~read_ready & ~read_response;
    end
  end

  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      read_response <= 1'b0;
    end else if (read_ready) begin
      read_response <= 1'b1;
    end else if (s_axi_rready) begin
      read_response <= 1'b0;
    end
  end

  // masked with aresetn so that no transfer completes on the edge that resets
  // the interface
  assign s_axi_awready = write_ready & aresetn;
  assign s_axi_wready = write_ready & aresetn;
  assign s_axi_bvalid = write_response & aresetn;
  assign s_axi_bresp = 2'b00;
  assign s_axi_arready = read_ready & aresetn;
  assign s_axi_rvalid = read_response & aresetn;
  assign s_axi_rresp = 2'b00;

  // write decode
  assign write_word = s_axi_awaddr[11:2];
  assign write_mask = {{8{s_axi_wstrb[1]}}, {8{s_axi_wstrb[0]}}};

  assign control_write = write_ready & (write_word == CONTROL_WORD);
  assign status_write = write_ready & (write_word == STATUS_WORD);
  assign frame_rows_write = write_ready & (write_word == FRAME_ROWS_WORD);
  assign ramp_start_write = write_ready & (write_word == RAMP_START_WORD);
  assign ramp_slope_write = write_ready & (write_word == RAMP_SLOPE_WORD);

  for (genvar index = 0; index < KNOTS; index++) begin : g_knot_write
    assign knot_write[index] = write_ready & (write_word == KNOT_WORD + 10'(index));
  end

  assign settings_write = frame_rows_write | ramp_start_write | ramp_slope_write | (|knot_write);

  // update request
  // a set on the edge that samples update_taken wins, so a request made during
  // the copy is kept for the next frame
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      update <= 1'b0;
    end else if (control_write & s_axi_wstrb[0] & s_axi_wdata[0]) begin
      update <= 1'b1;
    end else if (settings_write | update_taken) begin
      update <= 1'b0;
    end
  end

  // sticky status
  assign status_event = {event_stray_beat, event_sof_in_flush, event_sof_in_frame};
  assign status_clear = {3{status_write & s_axi_wstrb[0]}} & s_axi_wdata[2:0];

  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      status <= 3'b000;
    end else begin
      status <= status_event | (status & ~status_clear);
    end
  end

  // settings
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      settings_frame_rows <= FRAME_ROWS_RESET;
    end else if (frame_rows_write) begin
      settings_frame_rows <= (settings_frame_rows & ~write_mask[11:0]) | (s_axi_wdata[11:0] & write_mask[11:0]);
    end
  end

  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      settings_ramp_start <= RAMP_START_RESET;
    end else if (ramp_start_write) begin
      settings_ramp_start <= (settings_ramp_start & ~write_mask[10:0]) | (s_axi_wdata[10:0] & write_mask[10:0]);
    end
  end

  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      settings_ramp_slope <= RAMP_SLOPE_RESET;
    end else if (ramp_slope_write) begin
      settings_ramp_slope <= (settings_ramp_slope & ~write_mask[7:0]) | (s_axi_wdata[7:0] & write_mask[7:0]);
    end
  end

  for (genvar index = 0; index < KNOTS; index++) begin : g_knot
    always_ff @(posedge aclk) begin
      if (!aresetn) begin
        knot[index] <= KNOT_RESET[16*index +: 16];
      end else if (knot_write[index]) begin
        knot[index] <= (knot[index] & ~write_mask) | (s_axi_wdata[15:0] & write_mask);
      end
    end

    assign settings_knots[16*index +: 16] = knot[index];
  end

  // read data
  assign read_word = s_axi_araddr[11:2];

  always_comb begin
    read_value = 32'h0000_0000;
    case (read_word)
      ID_WORD:         read_value = ID_VALUE;
      PARAMS_WORD:     read_value = PARAMS_VALUE;
      CONTROL_WORD:    read_value = {31'b0, update};
      STATUS_WORD:     read_value = {23'b0, busy, 5'b0, status};
      FRAME_ROWS_WORD: read_value = {20'b0, settings_frame_rows};
      RAMP_START_WORD: read_value = {21'b0, settings_ramp_start};
      RAMP_SLOPE_WORD: read_value = {24'b0, settings_ramp_slope};
      default: begin
        for (int index = 0; index < KNOTS; index++) begin
          if (read_word == KNOT_WORD + 10'(index)) begin
            read_value = {16'b0, knot[index]};
          end
        end
      end
    endcase
  end

  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      s_axi_rdata <= 32'h0000_0000;
    end else if (read_ready) begin
      s_axi_rdata <= read_value;
    end
  end

endmodule
