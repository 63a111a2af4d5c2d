module mfnr_ingress #(
  parameter int ALTERNATES = 3
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     in_valid,
  input  logic                     in_sof,
  input  logic [47:0]              in_ref,
  input  logic [48*ALTERNATES-1:0] in_alt,
  input  logic [8*ALTERNATES-1:0]  in_residual,
  input  logic [11:0]              frame_rows,
  output logic                     beat_valid,
  output logic                     beat_sof,
  output logic [8:0]               beat_column,
  output logic [3:0]               beat_window_edges,
  output logic [3:0]               beat_output_edges,
  output logic                     beat_output_valid,
  output logic                     beat_output_sof,
  output logic                     beat_output_eof,
  output logic [47:0]              beat_ref,
  output logic [48*ALTERNATES-1:0] beat_alt,
  output logic [8*ALTERNATES-1:0]  beat_residual,
  output logic [8:0]               beat_write_column,
  output logic                     frame_start,
  output logic                     event_sof_in_frame,
  output logic                     event_sof_in_flush,
  output logic                     event_stray_beat,
  output logic                     busy
);

  localparam int LATENCY = 2;
  localparam int EVENT_HOLD = 2;

  typedef enum logic [1:0] {
    IDLE,
    FRAME,
    FLUSH
  } frame_state_t;

  logic [LATENCY:1] stage_valid;

  logic                     input_sof;
  logic [47:0]              input_ref;
  logic [48*ALTERNATES-1:0] input_alt;
  logic [8*ALTERNATES-1:0]  input_residual;
  logic                     input_clk;

  frame_state_t state;
  frame_state_t state_next;
  logic [12:0]  row;
  logic [8:0]   column;
  logic [1:0]   flush_row;
  logic [11:0]  last_row;

  logic accept;
  logic first_beat;
  logic flush_beat;
  logic emit;
  logic frame_done;
  logic flush_done;

  logic       column_zero;
  logic       early_column;
  logic [3:0] window_edges;
  logic [3:0] output_edges;
  logic       output_valid;

  logic                  sof_in_frame;
  logic                  sof_in_flush;
  logic                  stray_beat;
  logic [EVENT_HOLD-1:0] sof_in_frame_hold;
  logic [EVENT_HOLD-1:0] sof_in_flush_hold;
  logic [EVENT_HOLD-1:0] stray_beat_hold;

  logic beat_clk;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[1] <= 1'b0;
      input_sof <= 1'b0;
    end else begin
      stage_valid[1] <= in_valid;
      input_sof <= in_sof;
    end
  end

  mfnr_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_ref <= in_ref;
    input_alt <= in_alt;
    input_residual <= in_residual;
  end

  // frame state
  assign accept = stage_valid[1] & ((state == FRAME) | ((state == IDLE) & input_sof));
  assign first_beat = accept & (state == IDLE);
  assign flush_beat = state == FLUSH;
  assign emit = accept | flush_beat;
  assign frame_done = accept & (state == FRAME) & (row == {1'b0, last_row}) & (column == 9'd511);
  assign flush_done = flush_beat & (flush_row == 2'd2) & (column == 9'd1);
  assign frame_start = rst_n & first_beat;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (accept) begin
          state_next = FRAME;
        end
      end
      FRAME: begin
        if (frame_done) begin
          state_next = FLUSH;
        end
      end
      FLUSH: begin
        if (flush_done) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // row and column of the next beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      row <= '0;
      column <= '0;
      flush_row <= '0;
      last_row <= '0;
      busy <= 1'b0;
    end else begin
      state <= state_next;
      last_row <= frame_rows - 12'd1;
      busy <= (state_next != IDLE) | emit;
      if (flush_done) begin
        row <= '0;
        column <= '0;
        flush_row <= '0;
      end else if (emit) begin
        column <= column + 9'd1;
        if (column == 9'd511) begin
          row <= row + 13'd1;
        end
        if (flush_beat && column == 9'd511) begin
          flush_row <= flush_row + 2'd1;
        end
      end
    end
  end

  // pixel window centre flags
  assign column_zero = column == 9'd0;
  assign window_edges[0] = ((row == 13'd1) & ~column_zero) | ((row == 13'd2) & column_zero);
  assign window_edges[1] = flush_beat & (((flush_row == 2'd0) & ~column_zero) | ((flush_row == 2'd1) & column_zero));
  assign window_edges[2] = column == 9'd1;
  assign window_edges[3] = column_zero;

  // output centre flags
  assign early_column = column[8:1] == 8'd0;
  assign output_edges[0] = ((row == 13'd2) & ~early_column) | ((row == 13'd3) & early_column);
  assign output_edges[1] = flush_beat & (((flush_row == 2'd1) & ~early_column) | ((flush_row == 2'd2) & early_column));
  assign output_edges[2] = column == 9'd2;
  assign output_edges[3] = column == 9'd1;
  assign output_valid = (row > 13'd2) | ((row == 13'd2) & ~early_column);

  // beat register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[2] <= 1'b0;
    end else begin
      stage_valid[2] <= emit;
    end
  end

  mfnr_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  // flush beats carry zero data
  always_ff @(posedge beat_clk) begin
    beat_sof <= first_beat;
    beat_column <= column - 9'd1;
    beat_write_column <= column;
    beat_window_edges <= window_edges;
    beat_output_edges <= output_edges;
    beat_output_valid <= output_valid;
    beat_output_sof <= (row == 13'd2) & (column == 9'd2);
    beat_output_eof <= flush_done;
    beat_ref <= flush_beat ? '0 : input_ref;
    beat_alt <= flush_beat ? '0 : input_alt;
    beat_residual <= flush_beat ? '0 : input_residual;
  end

  assign beat_valid = stage_valid[LATENCY];

  // framing errors
  assign sof_in_frame = stage_valid[1] & input_sof & (state == FRAME);
  assign sof_in_flush = stage_valid[1] & input_sof & (state == FLUSH);
  assign stray_beat = stage_valid[1] & ~input_sof & (state != FRAME);

  // events are held two cycles so that exactly one aclk edge samples each
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sof_in_frame_hold <= '0;
      sof_in_flush_hold <= '0;
      stray_beat_hold <= '0;
    end else begin
      sof_in_frame_hold <= sof_in_frame ? '1 : sof_in_frame_hold >> 1;
      sof_in_flush_hold <= sof_in_flush ? '1 : sof_in_flush_hold >> 1;
      stray_beat_hold <= stray_beat ? '1 : stray_beat_hold >> 1;
    end
  end

  assign event_sof_in_frame = sof_in_frame_hold[0];
  assign event_sof_in_flush = sof_in_flush_hold[0];
  assign event_stray_beat = stray_beat_hold[0];

endmodule
