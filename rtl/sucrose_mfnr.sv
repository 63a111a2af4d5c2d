module sucrose_mfnr #(
  parameter int ALTERNATES = 3
) (
  input  logic                       clk,
  input  logic                       aclk,
  input  logic                       rst_n,
  input  logic                       aresetn,

  input  logic                       in_valid,
  input  logic                       in_sof,
  input  logic [47:0]                in_ref,
  input  logic [48*ALTERNATES-1:0]   in_alt,
  input  logic [8*ALTERNATES-1:0]    in_residual,

  output logic                       out_valid,
  output logic                       out_sof,
  output logic                       out_eof,
  output logic [47:0]                out_data,

  input  logic                       s_axi_awvalid,
  output logic                       s_axi_awready,
  input  logic [11:0]                s_axi_awaddr,
  input  logic                       s_axi_wvalid,
  output logic                       s_axi_wready,
  input  logic [31:0]                s_axi_wdata,
  input  logic [3:0]                 s_axi_wstrb,
  output logic                       s_axi_bvalid,
  input  logic                       s_axi_bready,
  output logic [1:0]                 s_axi_bresp,
  input  logic                       s_axi_arvalid,
  output logic                       s_axi_arready,
  input  logic [11:0]                s_axi_araddr,
  output logic                       s_axi_rvalid,
  input  logic                       s_axi_rready,
  output logic [31:0]                s_axi_rdata,
  output logic [1:0]                 s_axi_rresp,

  input  logic                       scan_en,
  input  logic [7:0]                 scan_in,
  output logic [7:0]                 scan_out
);

  localparam int LINE_LATENCY = 2;
  localparam int WINDOW_LATENCY = 1;
  localparam int MEAN_LATENCY = 2;
  localparam int DISTANCE_LATENCY = 8;
  localparam int DILATION_LATENCY = 4;
  localparam int WEIGHT_LATENCY = 3;
  localparam int ACCUMULATE_LATENCY = 3;
  localparam int RECIPROCAL_LATENCY = 4;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // configuration
  logic [11:0]  settings_frame_rows;
  logic [10:0]  settings_ramp_start;
  logic [7:0]   settings_ramp_slope;
  logic [527:0] settings_knots;
  logic         update;
  logic         update_taken;
  logic [11:0]  frame_rows;
  logic [10:0]  ramp_start;
  logic [7:0]   ramp_slope;
  logic [527:0] knots;
  logic         frame_start;
  logic         event_sof_in_frame;
  logic         event_sof_in_flush;
  logic         event_stray_beat;
  logic         busy;

  mfnr_registers #(
    .ALTERNATES(ALTERNATES)
  ) u_registers (
    .aclk               (aclk),
    .aresetn            (aresetn),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .settings_frame_rows(settings_frame_rows),
    .settings_ramp_start(settings_ramp_start),
    .settings_ramp_slope(settings_ramp_slope),
    .settings_knots     (settings_knots),
    .update             (update),
    .update_taken       (update_taken),
    .event_sof_in_frame (event_sof_in_frame),
    .event_sof_in_flush (event_sof_in_flush),
    .event_stray_beat   (event_stray_beat),
    .busy               (busy)
  );

  mfnr_config_shadow u_config_shadow (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .aresetn            (aresetn),
    .frame_start        (frame_start),
    .update             (update),
    .settings_frame_rows(settings_frame_rows),
    .settings_ramp_start(settings_ramp_start),
    .settings_ramp_slope(settings_ramp_slope),
    .settings_knots     (settings_knots),
    .frame_rows         (frame_rows),
    .ramp_start         (ramp_start),
    .ramp_slope         (ramp_slope),
    .knots              (knots),
    .update_taken       (update_taken)
  );

  // ingress
  logic                     beat_valid;
  logic                     beat_sof;
  logic [8:0]               beat_column;
  logic [8:0]               beat_write_column;
  logic [3:0]               beat_window_edges;
  logic [3:0]               beat_output_edges;
  logic                     beat_output_valid;
  logic                     beat_output_sof;
  logic                     beat_output_eof;
  logic [47:0]              beat_ref;
  logic [48*ALTERNATES-1:0] beat_alt;
  logic [8*ALTERNATES-1:0]  beat_residual;

  mfnr_ingress #(
    .ALTERNATES(ALTERNATES)
  ) u_ingress (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .in_valid          (in_valid),
    .in_sof            (in_sof),
    .in_ref            (in_ref),
    .in_alt            (in_alt),
    .in_residual       (in_residual),
    .frame_rows        (frame_rows),
    .beat_valid        (beat_valid),
    .beat_sof          (beat_sof),
    .beat_column       (beat_column),
    .beat_window_edges (beat_window_edges),
    .beat_output_edges (beat_output_edges),
    .beat_output_valid (beat_output_valid),
    .beat_output_sof   (beat_output_sof),
    .beat_output_eof   (beat_output_eof),
    .beat_ref          (beat_ref),
    .beat_alt          (beat_alt),
    .beat_residual     (beat_residual),
    .beat_write_column (beat_write_column),
    .frame_start       (frame_start),
    .event_sof_in_frame(event_sof_in_frame),
    .event_sof_in_flush(event_sof_in_flush),
    .event_stray_beat  (event_stray_beat),
    .busy              (busy)
  );

  // beat tag: sof, pixel-centre column, output edges, output valid, sof, eof
  localparam int TAG_WIDTH = 1 + 9 + 4 + 3;

  logic [TAG_WIDTH-1:0] line_tag_in;
  logic [TAG_WIDTH-1:0] line_tag;
  logic [3:0]           line_window_edges;

  assign line_tag_in = {beat_output_eof, beat_output_sof, beat_output_valid, beat_output_edges, beat_column, beat_sof};

  mfnr_delay #(
    .WIDTH (TAG_WIDTH + 4),
    .STAGES(LINE_LATENCY)
  ) u_line_tag (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .valid_in (beat_valid),
    .data_in  ({beat_window_edges, line_tag_in}),
    .valid_out(),
    .data_out ({line_window_edges, line_tag})
  );

  // line buffers, windows and local sums, frame 0 is the reference
  logic [ALTERNATES:0] line_valid;
  logic [ALTERNATES:0] window_valid;
  logic [ALTERNATES:0] mean_valid;
  logic [47:0]         line_row0 [ALTERNATES+1];
  logic [47:0]         line_row1 [ALTERNATES+1];
  logic [47:0]         line_row2 [ALTERNATES+1];
  logic [7:0]          line_residual [ALTERNATES+1];
  logic [431:0]        window [ALTERNATES+1];
  logic [47:0]         corner_quad [ALTERNATES+1];
  logic [7:0]          corner_residual [ALTERNATES+1];
  logic [63:0]         sums [ALTERNATES+1];

  mfnr_line_buffer #(
    .RESIDUAL(1'b0)
  ) u_line_ref (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .valid        (beat_valid),
    .column       (beat_write_column),
    .quad         (beat_ref),
    .residual     (8'd0),
    .valid_out    (line_valid[0]),
    .quad_row0    (line_row0[0]),
    .quad_row1    (line_row1[0]),
    .quad_row2    (line_row2[0]),
    .residual_row2(line_residual[0])
  );

  mfnr_window #(
    .RESIDUAL(1'b0)
  ) u_window_ref (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .valid          (line_valid[0]),
    .quad_row0      (line_row0[0]),
    .quad_row1      (line_row1[0]),
    .quad_row2      (line_row2[0]),
    .residual_row2  (line_residual[0]),
    .edges          (line_window_edges),
    .valid_out      (window_valid[0]),
    .window         (window[0]),
    .corner_quad    (corner_quad[0]),
    .corner_residual(corner_residual[0])
  );

  mfnr_local_mean u_mean_ref (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .valid    (window_valid[0]),
    .window   (window[0]),
    .valid_out(mean_valid[0]),
    .sums     (sums[0])
  );

  for (genvar alternate = 0; alternate < ALTERNATES; alternate++) begin : g_alt
    mfnr_line_buffer #(
      .RESIDUAL(1'b1)
    ) u_line (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .valid        (beat_valid),
      .column       (beat_write_column),
      .quad         (beat_alt[48*alternate +: 48]),
      .residual     (beat_residual[8*alternate +: 8]),
      .valid_out    (line_valid[alternate+1]),
      .quad_row0    (line_row0[alternate+1]),
      .quad_row1    (line_row1[alternate+1]),
      .quad_row2    (line_row2[alternate+1]),
      .residual_row2(line_residual[alternate+1])
    );

    mfnr_window #(
      .RESIDUAL(1'b1)
    ) u_window (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .valid          (line_valid[alternate+1]),
      .quad_row0      (line_row0[alternate+1]),
      .quad_row1      (line_row1[alternate+1]),
      .quad_row2      (line_row2[alternate+1]),
      .residual_row2  (line_residual[alternate+1]),
      .edges          (line_window_edges),
      .valid_out      (window_valid[alternate+1]),
      .window         (window[alternate+1]),
      .corner_quad    (corner_quad[alternate+1]),
      .corner_residual(corner_residual[alternate+1])
    );

    mfnr_local_mean u_mean (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .valid    (window_valid[alternate+1]),
      .window   (window[alternate+1]),
      .valid_out(mean_valid[alternate+1]),
      .sums     (sums[alternate+1])
    );
  end

  // tags to the local sums
  logic [TAG_WIDTH-1:0] window_tag;
  logic [TAG_WIDTH-1:0] mean_tag;

  mfnr_delay #(
    .WIDTH (TAG_WIDTH),
    .STAGES(WINDOW_LATENCY)
  ) u_window_tag (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .valid_in (line_valid[0]),
    .data_in  (line_tag),
    .valid_out(),
    .data_out (window_tag)
  );

  mfnr_delay #(
    .WIDTH (TAG_WIDTH),
    .STAGES(MEAN_LATENCY)
  ) u_mean_tag (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .valid_in (window_valid[0]),
    .data_in  (window_tag),
    .valid_out(),
    .data_out (mean_tag)
  );

  // quad j and its residuals, from the window corners
  logic [48*(ALTERNATES+1)-1:0] corner_quads;
  logic [8*ALTERNATES-1:0]      corner_residuals;
  logic [48*(ALTERNATES+1)-1:0] merge_quads;
  logic [8*ALTERNATES-1:0]      dilation_residuals;

  for (genvar frame = 0; frame <= ALTERNATES; frame++) begin : g_corner
    assign corner_quads[48*frame +: 48] = corner_quad[frame];
  end

  for (genvar alternate = 0; alternate < ALTERNATES; alternate++) begin : g_corner_residual
    assign corner_residuals[8*alternate +: 8] = corner_residual[alternate+1];
  end

  mfnr_delay #(
    .WIDTH (48*(ALTERNATES+1)),
    .STAGES(MEAN_LATENCY + DISTANCE_LATENCY + DILATION_LATENCY + WEIGHT_LATENCY)
  ) u_quad_delay (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .valid_in (window_valid[0]),
    .data_in  (corner_quads),
    .valid_out(),
    .data_out (merge_quads)
  );

  mfnr_delay #(
    .WIDTH (8*ALTERNATES),
    .STAGES(MEAN_LATENCY + DISTANCE_LATENCY)
  ) u_residual_delay (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .valid_in (window_valid[0]),
    .data_in  (corner_residuals),
    .valid_out(),
    .data_out (dilation_residuals)
  );

  // noise model and distance
  logic [64*ALTERNATES-1:0] alt_sums;
  logic                     inv_valid;
  logic [63:0]              inv_sigma;
  logic                     distance_valid;
  logic [10*ALTERNATES-1:0] distance;
  logic [TAG_WIDTH-1:0]     distance_tag;

  for (genvar alternate = 0; alternate < ALTERNATES; alternate++) begin : g_alt_sums
    assign alt_sums[64*alternate +: 64] = sums[alternate+1];
  end

  mfnr_noise_model u_noise_model (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .valid      (mean_valid[0]),
    .sof        (mean_tag[0]),
    .ref_sums   (sums[0]),
    .frame_knots(knots),
    .valid_out  (inv_valid),
    .inv_sigma  (inv_sigma)
  );

  mfnr_distance #(
    .ALTERNATES(ALTERNATES)
  ) u_distance (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .valid    (mean_valid[0]),
    .ref_sums (sums[0]),
    .alt_sums (alt_sums),
    .inv_valid(inv_valid),
    .inv_sigma(inv_sigma),
    .valid_out(distance_valid),
    .distance (distance)
  );

  mfnr_delay #(
    .WIDTH (TAG_WIDTH),
    .STAGES(DISTANCE_LATENCY)
  ) u_distance_tag (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .valid_in (mean_valid[0]),
    .data_in  (mean_tag),
    .valid_out(),
    .data_out (distance_tag)
  );

  // dilation, residual and weight
  logic                      score_valid;
  logic [11*ALTERNATES-1:0]  score;
  logic [TAG_WIDTH-1:0]      score_tag;
  logic                      weight_valid;
  logic [8*ALTERNATES-1:0]   weight;
  logic [2:0]                weight_flags;

  mfnr_distance_buffer #(
    .ALTERNATES(ALTERNATES)
  ) u_distance_buffer (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .valid    (distance_valid),
    .column   (distance_tag[9:1]),
    .edges    (distance_tag[13:10]),
    .distance (distance),
    .residual (dilation_residuals),
    .valid_out(score_valid),
    .score    (score)
  );

  mfnr_delay #(
    .WIDTH (TAG_WIDTH),
    .STAGES(DILATION_LATENCY)
  ) u_score_tag (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .valid_in (distance_valid),
    .data_in  (distance_tag),
    .valid_out(),
    .data_out (score_tag)
  );

  mfnr_weight #(
    .ALTERNATES(ALTERNATES)
  ) u_weight (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .valid           (score_valid),
    .sof             (score_tag[0]),
    .score           (score),
    .frame_ramp_start(ramp_start),
    .frame_ramp_slope(ramp_slope),
    .valid_out       (weight_valid),
    .weight          (weight)
  );

  mfnr_delay #(
    .WIDTH (3),
    .STAGES(WEIGHT_LATENCY + ACCUMULATE_LATENCY)
  ) u_weight_flags (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .valid_in (score_valid),
    .data_in  (score_tag[16:14]),
    .valid_out(),
    .data_out (weight_flags)
  );

  // accumulate, reciprocal and normalize
  logic        sum_valid;
  logic [83:0] numerator;
  logic [9:0]  denominator;
  logic        reciprocal_valid;
  logic [16:0] reciprocal;
  logic [83:0] normalize_numerator;
  logic [2:0]  normalize_flags;

  mfnr_accumulate #(
    .ALTERNATES(ALTERNATES)
  ) u_accumulate (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .valid      (weight_valid),
    .weight     (weight),
    .ref_quad   (merge_quads[47:0]),
    .alt_quads  (merge_quads[48*(ALTERNATES+1)-1:48]),
    .valid_out  (sum_valid),
    .numerator  (numerator),
    .denominator(denominator)
  );

  mfnr_reciprocal u_reciprocal (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .valid      (sum_valid),
    .denominator(denominator),
    .valid_out  (reciprocal_valid),
    .reciprocal (reciprocal)
  );

  mfnr_delay #(
    .WIDTH (84 + 3),
    .STAGES(RECIPROCAL_LATENCY)
  ) u_numerator_delay (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .valid_in (sum_valid),
    .data_in  ({weight_flags, numerator}),
    .valid_out(),
    .data_out ({normalize_flags, normalize_numerator})
  );

  mfnr_normalize u_normalize (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .valid       (reciprocal_valid),
    .numerator   (normalize_numerator),
    .reciprocal  (reciprocal),
    .output_valid(normalize_flags[0]),
    .output_sof  (normalize_flags[1]),
    .output_eof  (normalize_flags[2]),
    .out_valid   (out_valid),
    .out_sof     (out_sof),
    .out_eof     (out_eof),
    .out_data    (out_data)
  );

endmodule
