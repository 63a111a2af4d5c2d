`timescale 1ns / 1ps

module mfnr_tb;

  localparam int STRIPE_QUADS = 512;
  localparam int FLUSH_BEATS = 1026;
  localparam int CREDITS = 1060;
  localparam int LATENCY_LIMIT = 1060;
  localparam int PIPELINE_LIMIT = LATENCY_LIMIT - FLUSH_BEATS;
  localparam int FRAME_WORDS = 40;
  localparam int FRAME_CAPACITY = 16;
  localparam int BEAT_CAPACITY = 16384;
  localparam int QUAD_CAPACITY = 16384;
  localparam int TRACK_CAPACITY = 8192;
  localparam int EVENT_SETTLE = 4;
  localparam int EVENT_WINDOW = 8;
  localparam int BUSY_WINDOW = 8;
  localparam int WATCHDOG_EDGES = 60000;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_PARAMS = 12'h004;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_FRAME_ROWS = 12'h010;
  localparam logic [11:0] ADDRESS_RAMP_START = 12'h014;
  localparam logic [11:0] ADDRESS_RAMP_SLOPE = 12'h018;
  localparam logic [11:0] ADDRESS_KNOT = 12'h100;

  localparam logic [31:0] VALUE_ID = 32'h4D46_4E52;
  localparam logic [31:0] VALUE_PARAMS = 32'h0200_0003;
  localparam logic [11:0] DEFAULT_FRAME_ROWS = 12'd1500;
  localparam logic [10:0] DEFAULT_RAMP_START = 11'd32;
  localparam logic [7:0] DEFAULT_RAMP_SLOPE = 8'd16;
  localparam logic [15:0] DEFAULT_KNOTS [33] = '{
    16'd58254, 16'd14024, 16'd10063, 16'd8258, 16'd7169, 16'd6422, 16'd5868, 16'd5437, 16'd5089,
    16'd4800, 16'd4555, 16'd4344, 16'd4160, 16'd3998, 16'd3853, 16'd3723, 16'd3605, 16'd3498,
    16'd3399, 16'd3309, 16'd3226, 16'd3148, 16'd3076, 16'd3008, 16'd2945, 16'd2886, 16'd2830,
    16'd2777, 16'd2727, 16'd2680, 16'd2635, 16'd2592, 16'd2551
  };

  localparam int STATE_IDLE = 0;
  localparam int STATE_FRAME = 1;
  localparam int STATE_FLUSH = 2;

  localparam int EVENT_SOF_IN_FRAME = 0;
  localparam int EVENT_SOF_IN_FLUSH = 1;
  localparam int EVENT_STRAY_BEAT = 2;

  typedef struct packed {
    int frame;
    int count;
    int sof_first;
    int sof_beat;
    int sof_beat_second;
    longint start_edge;
    int gap_after;
    int exact;
    int gap_percent;
  } job_t;

  typedef struct packed {
    longint entry_edge;
    longint source_edge;
    int frame;
    int index;
    int rows;
  } output_t;

  // clocks
  localparam real SHIFT_PERIOD_NS = 5.0;
  real period_ns = 1.0;
  real drive_delay = 0.1;
  logic clk = 1'b0;
  logic aclk = 1'b0;
  longint clock_edge = 0;
  realtime last_clk_rise = 0.0;
  realtime last_aclk_rise = 0.0;
  logic shift_clock = 1'b0;
  logic shift_clock_running = 1'b0;

  // the mode changes only while aclk is low, so that aclk rises with clk after every change
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    drive_delay = period_ns / 10.0;
    forever begin
      if (!aclk) begin
        shift_clock_running = shift_clock;
      end
      if (shift_clock_running) begin
        #(SHIFT_PERIOD_NS / 2.0);
        clock_edge = clock_edge + 1;
        last_clk_rise = $realtime;
        last_aclk_rise = $realtime;
        clk = 1'b1;
        aclk = 1'b1;
        #(SHIFT_PERIOD_NS / 2.0);
        clk = 1'b0;
        aclk = 1'b0;
      end else begin
        #(period_ns / 2.0);
        clock_edge = clock_edge + 1;
        last_clk_rise = $realtime;
        clk = 1'b1;
        aclk = ~aclk;
        if (aclk) begin
          last_aclk_rise = $realtime;
        end
        #(period_ns / 2.0);
        clk = 1'b0;
      end
    end
  end

  // test code drives the design a tenth of a cycle after each clock edge, because Verilator lets a
  // non-blocking write from a task reach the design on the edge that woke the task
  task automatic to_drive_point();
    if ($realtime == last_clk_rise) begin
      #(drive_delay);
    end
  endtask

  task automatic next_clk();
    @(posedge clk);
    #(drive_delay);
  endtask

  task automatic next_aclk();
    @(posedge aclk);
    #(drive_delay);
  endtask

  task automatic align_aclk();
    if ($realtime - last_aclk_rise >= period_ns / 2.0) begin
      @(posedge aclk);
    end
    to_drive_point();
  endtask

  // design ports
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  logic in_valid = 1'b0;
  logic in_sof = 1'b0;
  logic [47:0] in_ref = '0;
  logic [143:0] in_alt = '0;
  logic [23:0] in_residual = '0;
  logic out_valid;
  logic out_sof;
  logic out_eof;
  logic [47:0] out_data;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // verdict
  string test_name = "";
  string case_name = "";
  int error_count = 0;

  function automatic void fail(string message);
    error_count = error_count + 1;
    $display("BENCH FAIL %s edge %0d: %s", test_name, clock_edge, message);
    if (error_count >= 10) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endfunction

  initial begin
    repeat (WATCHDOG_EDGES) @(posedge clk);
    fail($sformatf("watchdog after %0d cycles", WATCHDOG_EDGES));
    $finish;
  end

  // case files
  logic [31:0] frame_table [FRAME_WORDS * FRAME_CAPACITY];
  logic [215:0] beat_memory [BEAT_CAPACITY];
  logic [47:0] quad_memory [QUAD_CAPACITY];

  function automatic int table_word(int frame, int word);
    return int'(frame_table[frame * FRAME_WORDS + word]);
  endfunction

  function automatic int case_beat_offset(int frame);
    return table_word(frame, 0);
  endfunction

  function automatic int case_beat_count(int frame);
    return table_word(frame, 1);
  endfunction

  function automatic int case_quad_offset(int frame);
    return table_word(frame, 2);
  endfunction

  function automatic int case_quad_count(int frame);
    return table_word(frame, 3);
  endfunction

  function automatic logic [11:0] case_frame_rows(int frame);
    return frame_table[frame * FRAME_WORDS + 4][11:0];
  endfunction

  function automatic logic [10:0] case_ramp_start(int frame);
    return frame_table[frame * FRAME_WORDS + 5][10:0];
  endfunction

  function automatic logic [7:0] case_ramp_slope(int frame);
    return frame_table[frame * FRAME_WORDS + 6][7:0];
  endfunction

  function automatic logic [15:0] case_knot(int frame, int knot);
    return frame_table[frame * FRAME_WORDS + 7 + knot][15:0];
  endfunction

  function automatic int rows_of(logic [11:0] field);
    return (field == 12'd0) ? 4096 : int'(field);
  endfunction

  task automatic load_case();
    string prefix;
    for (int index = 0; index < FRAME_WORDS * FRAME_CAPACITY; index++) begin
      frame_table[index] = '0;
    end
    prefix = $sformatf("tests/cases/%s", case_name);
    $readmemh({prefix, "_frames.hex"}, frame_table);
    $readmemh({prefix, "_beats.hex"}, beat_memory);
    $readmemh({prefix, "_quads.hex"}, quad_memory);
    if (case_beat_count(0) == 0) begin
      fail({"no case data in ", prefix, "_frames.hex"});
    end
  endtask

  // random numbers
  function automatic logic [31:0] xorshift(logic [31:0] value);
    logic [31:0] result;
    result = value;
    result = result ^ (result << 13);
    result = result ^ (result >> 17);
    result = result ^ (result << 5);
    return result;
  endfunction

  logic [31:0] source_random = 32'h1F2E_3D4C;

  function automatic logic [215:0] random_beat();
    logic [215:0] value;
    value = '0;
    for (int word = 0; word < 7; word++) begin
      source_random = xorshift(source_random);
      value = (value << 32) | 216'(source_random);
    end
    return value;
  endfunction

  // register file mirror, aclk domain
  logic reg_update = 1'b0;
  logic [2:0] reg_sticky = '0;
  logic [11:0] reg_frame_rows = DEFAULT_FRAME_ROWS;
  logic [10:0] reg_ramp_start = DEFAULT_RAMP_START;
  logic [7:0] reg_ramp_slope = DEFAULT_RAMP_SLOPE;
  logic [15:0] reg_knots [33] = DEFAULT_KNOTS;

  // frame set mirror, clk domain
  logic [11:0] set_frame_rows = DEFAULT_FRAME_ROWS;
  logic [10:0] set_ramp_start = DEFAULT_RAMP_START;
  logic [7:0] set_ramp_slope = DEFAULT_RAMP_SLOPE;
  logic [15:0] set_knots [33] = DEFAULT_KNOTS;

  // crossings between the mirrors
  longint copy_edge = 0;
  longint copy_consumed_edge = 0;
  longint event_edges [3] = '{0, 0, 0};
  longint event_consumed_edges [3] = '{0, 0, 0};
  logic [2:0] sticky_unknown = '0;
  logic busy_value = 1'b0;
  logic busy_known = 1'b0;

  // source with credits
  job_t jobs [$];
  job_t job = '0;
  int job_active = 0;
  int job_position = 0;
  int job_sampled = 0;
  int job_serial = 0;
  int jobs_aborted = 0;
  int source_credits = CREDITS;
  longint last_beat_edge = 0;
  int pause_left = 0;
  int idle_noise = 1;
  int drive_frame = -1;
  int drive_beat = -1;
  int drive_job = -1;
  int beats_sent = 0;

  // the source and both mirrors stand still in shift, which has no specified function, and the power-up
  // sequence after it puts them back in step with the design
  always @(posedge clk iff !scan_en) begin
    longint next_edge;
    longint earliest;
    logic send;
    logic sof;
    logic [215:0] data;
    logic [31:0] draw;
    next_edge = clock_edge + 1;

    if (!rst_n) begin
      source_credits = CREDITS;
      pause_left = 0;
      if (job_active != 0) begin
        if (job_sampled != 0) begin
          job_active = 0;
          jobs_aborted = jobs_aborted + 1;
        end else begin
          job_position = 0;
          job.start_edge = 0;
          job.gap_after = 0;
          job.exact = 0;
        end
      end
    end else begin
      if (in_valid && job_active != 0 && drive_job == job_serial) begin
        job_sampled = 1;
      end
      if (in_valid) begin
        beats_sent = beats_sent + 1;
      end
      if (out_valid) begin
        source_credits = source_credits + 1;
      end
    end

    if (job_active == 0 && jobs.size() > 0) begin
      job = jobs.pop_front();
      job_active = 1;
      job_position = 0;
      job_sampled = 0;
      job_serial = job_serial + 1;
    end

    send = 1'b0;
    if (pause_left > 0) begin
      pause_left = pause_left - 1;
    end
    if (job_active != 0) begin
      if (job_position == 0) begin
        earliest = job.start_edge;
        if (job.gap_after != 0 && last_beat_edge + job.gap_after > earliest) begin
          earliest = last_beat_edge + job.gap_after;
        end
        if (next_edge >= earliest) begin
          if (job.exact != 0 && next_edge != earliest) begin
            fail($sformatf("source missed its start edge %0d for case frame %0d", earliest, job.frame));
          end
          if (source_credits > 0) begin
            send = 1'b1;
          end else if (job.exact != 0) begin
            fail("source has no credit at an exact start");
          end
        end
      end else if (source_credits > 0 && pause_left == 0) begin
        source_random = xorshift(source_random);
        draw = source_random;
        if ((draw % 100) >= 32'(job.gap_percent)) begin
          send = 1'b1;
        end
        if (job.gap_percent > 0 && (draw % 499) == 0) begin
          pause_left = 20 + int'(draw % 150);
        end
      end
    end

    if (send) begin
      if (job.frame >= 0) begin
        data = beat_memory[case_beat_offset(job.frame) + job_position];
        sof = (job_position == 0 && job.sof_first != 0) || job_position == job.sof_beat || job_position == job.sof_beat_second;
      end else begin
        data = random_beat();
        sof = (job.sof_first != 0);
      end
      in_valid <= 1'b1;
      in_sof <= sof;
      {in_residual, in_alt, in_ref} <= data;
      drive_frame <= job.frame;
      drive_beat <= job_position;
      drive_job <= job_serial;
      source_credits = source_credits - 1;
      job_position = job_position + 1;
      if (job_position == job.count) begin
        job_active = 0;
        last_beat_edge = next_edge;
      end
    end else begin
      data = (idle_noise != 0) ? random_beat() : '0;
      in_valid <= 1'b0;
      in_sof <= (idle_noise != 0) ? data[100] : 1'b0;
      {in_residual, in_alt, in_ref} <= data;
      drive_frame <= -1;
      drive_beat <= -1;
      drive_job <= -1;
    end
  end

  // ingress mirror and output scoreboard
  output_t outputs [$];
  int ingress_state = STATE_IDLE;
  int current_frame = -1;
  int current_rows = 1;
  int beat_index = 0;
  int flush_index = 0;
  logic copy_pending = 1'b0;
  longint accept_edges [TRACK_CAPACITY];
  longint last_entry_edge = 0;
  longint busy_change_edge = 0;
  logic busy_active = 1'b0;
  int pipeline_latency = -1;
  int core_checks = 0;
  int frames_started = 0;
  int beats_accepted = 0;
  int beats_dropped = 0;
  int dropped_since_reset = 0;
  int outputs_expected = 0;
  int outputs_seen = 0;
  int max_latency = 0;
  int last_output_eof = 0;
  longint first_output_edges [FRAME_CAPACITY];
  longint last_output_edges [FRAME_CAPACITY];
  int frame_outputs [FRAME_CAPACITY];
  int dut_frame = -1;

  function automatic void error_event(int bit_index);
    event_edges[bit_index] = clock_edge;
  endfunction

  function automatic void push_output(int index);
    output_t entry;
    if (index < 0) begin
      return;
    end
    if (index >= case_quad_count(current_frame)) begin
      fail($sformatf("case frame %0d has no expected quad %0d", current_frame, index));
      return;
    end
    entry.entry_edge = clock_edge;
    entry.source_edge = (index < TRACK_CAPACITY) ? accept_edges[index] : 0;
    entry.frame = current_frame;
    entry.index = index;
    entry.rows = current_rows;
    outputs.push_back(entry);
    outputs_expected = outputs_expected + 1;
    last_entry_edge = clock_edge;
  endfunction

  function automatic void accept_beat();
    if (drive_frame != current_frame || drive_beat != beat_index) begin
      fail($sformatf("beat %0d of case frame %0d taken, but the source sent beat %0d of case frame %0d",
                     beat_index, current_frame, drive_beat, drive_frame));
    end
    if (beat_index < TRACK_CAPACITY) begin
      accept_edges[beat_index] = clock_edge;
    end else begin
      fail("frame longer than the bench tracks");
    end
    last_entry_edge = clock_edge;
    beats_accepted = beats_accepted + 1;
    if (beat_index >= FLUSH_BEATS) begin
      push_output(beat_index - FLUSH_BEATS);
    end
    beat_index = beat_index + 1;
    if (beat_index == STRIPE_QUADS * current_rows && !copy_pending) begin
      ingress_state = STATE_FLUSH;
      flush_index = 0;
    end
  endfunction

  function automatic void drop_beat(int bit_index);
    if (drive_frame >= 0) begin
      fail($sformatf("beat %0d of case frame %0d would be dropped", drive_beat, drive_frame));
    end
    beats_dropped = beats_dropped + 1;
    dropped_since_reset = dropped_since_reset + 1;
    error_event(bit_index);
  endfunction

  function automatic void copy_frame_set();
    if (reg_update) begin
      set_frame_rows = reg_frame_rows;
      set_ramp_start = reg_ramp_start;
      set_ramp_slope = reg_ramp_slope;
      for (int knot = 0; knot < 33; knot++) begin
        set_knots[knot] = reg_knots[knot];
      end
      copy_edge = clock_edge;
    end
    current_rows = rows_of(set_frame_rows);
    if (set_frame_rows != case_frame_rows(current_frame) || set_ramp_start != case_ramp_start(current_frame)
        || set_ramp_slope != case_ramp_slope(current_frame)) begin
      fail($sformatf("frame set (rows %0d, ramp %0d/%0d) is not the one of case frame %0d", set_frame_rows,
                     set_ramp_start, set_ramp_slope, current_frame));
    end
    for (int knot = 0; knot < 33; knot++) begin
      if (set_knots[knot] != case_knot(current_frame, knot)) begin
        fail($sformatf("frame set knot %0d is not the one of case frame %0d", knot, current_frame));
      end
    end
  endfunction

  function automatic void reset_frame_set();
    set_frame_rows = DEFAULT_FRAME_ROWS;
    set_ramp_start = DEFAULT_RAMP_START;
    set_ramp_slope = DEFAULT_RAMP_SLOPE;
    for (int knot = 0; knot < 33; knot++) begin
      set_knots[knot] = DEFAULT_KNOTS[knot];
    end
  endfunction

  function automatic void check_output();
    output_t head;
    logic expected;
    logic [47:0] quad;
    int latency;
    expected = 1'b0;
    if (outputs.size() > 0) begin
      head = outputs[0];
      if (pipeline_latency < 0) begin
        if (out_valid) begin
          pipeline_latency = int'(clock_edge - head.entry_edge);
          expected = 1'b1;
          if (pipeline_latency < 1 || pipeline_latency > PIPELINE_LIMIT) begin
            fail($sformatf("pipeline depth %0d cycles after the 1,026-beat window, limit %0d", pipeline_latency,
                           PIPELINE_LIMIT));
          end
        end else if (clock_edge - head.entry_edge > PIPELINE_LIMIT) begin
          fail($sformatf("no output %0d cycles after the beat that completes quad %0d", PIPELINE_LIMIT, head.index));
          pipeline_latency = PIPELINE_LIMIT;
          outputs.delete();
        end
      end else if (head.entry_edge + pipeline_latency == clock_edge) begin
        expected = 1'b1;
      end
    end

    if (!expected) begin
      if (out_valid) begin
        if (last_output_eof != 0) begin
          fail("out_valid after out_eof, in the gap between frames");
        end else begin
          fail("out_valid with no quad due");
        end
      end else if (out_sof || out_eof || out_data != '0) begin
        fail($sformatf("out_sof %0d out_eof %0d out_data %h while out_valid is 0", out_sof, out_eof, out_data));
      end
      return;
    end

    void'(outputs.pop_front());
    if (!out_valid) begin
      fail($sformatf("quad %0d of case frame %0d missing", head.index, head.frame));
      return;
    end
    outputs_seen = outputs_seen + 1;
    quad = quad_memory[case_quad_offset(head.frame) + head.index];
    if (out_data != quad) begin
      fail($sformatf("quad %0d (row %0d column %0d) of case frame %0d: out_data %h, model %h", head.index,
                     head.index / STRIPE_QUADS, head.index % STRIPE_QUADS, head.frame, out_data, quad));
    end
    if (out_sof != (head.index == 0)) begin
      fail($sformatf("out_sof %0d with quad %0d", out_sof, head.index));
    end
    if (out_eof != (head.index == STRIPE_QUADS * head.rows - 1)) begin
      fail($sformatf("out_eof %0d with quad %0d", out_eof, head.index));
    end
    last_output_eof = (head.index == STRIPE_QUADS * head.rows - 1) ? 1 : 0;
    latency = int'(clock_edge - head.source_edge);
    if (latency > max_latency) begin
      max_latency = latency;
    end
    if (head.index == 0 && dut_frame + 1 < FRAME_CAPACITY) begin
      dut_frame = dut_frame + 1;
      first_output_edges[dut_frame] = clock_edge;
      frame_outputs[dut_frame] = 0;
    end
    if (dut_frame >= 0) begin
      last_output_edges[dut_frame] = clock_edge;
      frame_outputs[dut_frame] = frame_outputs[dut_frame] + 1;
    end
  endfunction

  always @(posedge clk iff !scan_en) begin
    int state_before;
    logic active;
    int bound;
    if (core_checks != 0) begin
      check_output();
    end

    if (!rst_n) begin
      outputs_expected = outputs_expected - outputs.size();
      outputs.delete();
      ingress_state = STATE_IDLE;
      copy_pending = 1'b0;
      dropped_since_reset = 0;
      last_output_eof = 0;
      last_entry_edge = 0;
      if (!aresetn) begin
        reset_frame_set();
      end
      core_checks = 1;
    end else begin
      if (copy_pending) begin
        copy_pending = 1'b0;
        copy_frame_set();
        if (beat_index >= STRIPE_QUADS * current_rows) begin
          fail("frame shorter than one stripe row");
        end
      end

      state_before = ingress_state;
      if (state_before == STATE_FLUSH) begin
        push_output(STRIPE_QUADS * current_rows + flush_index - FLUSH_BEATS);
        last_entry_edge = clock_edge;
        flush_index = flush_index + 1;
        if (flush_index == FLUSH_BEATS) begin
          ingress_state = STATE_IDLE;
        end
      end

      if (in_valid) begin
        if (state_before == STATE_IDLE) begin
          if (in_sof) begin
            current_frame = drive_frame;
            if (drive_frame < 0 || drive_beat != 0) begin
              fail($sformatf("frame started by beat %0d of case frame %0d", drive_beat, drive_frame));
              current_frame = 0;
            end
            beat_index = 0;
            copy_pending = 1'b1;
            ingress_state = STATE_FRAME;
            frames_started = frames_started + 1;
            accept_beat();
          end else begin
            drop_beat(EVENT_STRAY_BEAT);
          end
        end else if (state_before == STATE_FRAME) begin
          if (in_sof) begin
            error_event(EVENT_SOF_IN_FRAME);
          end
          accept_beat();
        end else begin
          drop_beat(in_sof ? EVENT_SOF_IN_FLUSH : EVENT_STRAY_BEAT);
        end
      end
    end

    bound = (pipeline_latency < 0) ? PIPELINE_LIMIT : pipeline_latency;
    active = (ingress_state != STATE_IDLE);
    if (active != busy_active) begin
      busy_active = active;
      busy_change_edge = clock_edge;
    end
    busy_value = active;
    busy_known = (clock_edge >= busy_change_edge + BUSY_WINDOW)
                 && !(ingress_state == STATE_FLUSH && flush_index > FLUSH_BEATS - BUSY_WINDOW);
  end

  // AXI checker and register mirror
  logic bvalid_expected = 1'b0;
  logic write_seen = 1'b0;
  logic read_seen = 1'b0;
  logic rvalid_expected = 1'b0;
  logic [31:0] rdata_expected = '0;
  logic [31:0] rdata_mask = '0;
  logic axi_checks = 1'b0;
  longint write_accept_edge = 0;

  function automatic logic is_knot(logic [11:0] address);
    return address >= ADDRESS_KNOT && address <= ADDRESS_KNOT + 12'h080 && address[1:0] == 2'b00;
  endfunction

  function automatic logic is_setting(logic [11:0] address);
    return address == ADDRESS_FRAME_ROWS || address == ADDRESS_RAMP_START || address == ADDRESS_RAMP_SLOPE
           || is_knot(address);
  endfunction

  function automatic logic [31:0] register_value(logic [11:0] address);
    logic [31:0] value;
    value = '0;
    if (address == ADDRESS_ID) begin
      value = VALUE_ID;
    end else if (address == ADDRESS_PARAMS) begin
      value = VALUE_PARAMS;
    end else if (address == ADDRESS_CONTROL) begin
      value[0] = reg_update;
    end else if (address == ADDRESS_STATUS) begin
      value[2:0] = reg_sticky;
      value[8] = busy_value;
    end else if (address == ADDRESS_FRAME_ROWS) begin
      value[11:0] = reg_frame_rows;
    end else if (address == ADDRESS_RAMP_START) begin
      value[10:0] = reg_ramp_start;
    end else if (address == ADDRESS_RAMP_SLOPE) begin
      value[7:0] = reg_ramp_slope;
    end else if (is_knot(address)) begin
      value[15:0] = reg_knots[(address - ADDRESS_KNOT) >> 2];
    end
    return value;
  endfunction

  // status levels cross from clk with a delay of a few cycles that is left to the design, so a read
  // within EVENT_WINDOW or BUSY_WINDOW cycles of a change does not compare that bit
  function automatic logic [31:0] register_mask(logic [11:0] address);
    logic [31:0] mask;
    mask = '1;
    if (address == ADDRESS_STATUS) begin
      if (!busy_known) begin
        mask[8] = 1'b0;
      end
      for (int bit_index = 0; bit_index < 3; bit_index++) begin
        if (sticky_unknown[bit_index] || (event_edges[bit_index] != 0 && clock_edge > event_edges[bit_index]
            && clock_edge <= event_edges[bit_index] + EVENT_WINDOW)) begin
          mask[bit_index] = 1'b0;
        end
      end
    end
    return mask;
  endfunction

  function automatic logic [31:0] merged(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] mask;
    mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    return (old_value & ~mask) | (data & mask);
  endfunction

  always @(posedge aclk iff !scan_en) begin
    logic accept_write;
    logic accept_read;
    logic update_next;
    logic [2:0] sticky_next;
    logic [31:0] value;
    logic [11:0] address;

    if (axi_checks) begin
      if (!aresetn) begin
        if (s_axi_awready || s_axi_wready || s_axi_arready) begin
          fail("AXI ready while aresetn is low");
        end
        if (s_axi_bvalid || s_axi_rvalid) begin
          fail("AXI valid while aresetn is low");
        end
      end else begin
        if (s_axi_awready != write_seen || s_axi_wready != write_seen) begin
          fail($sformatf("awready %0d wready %0d, expected %0d", s_axi_awready, s_axi_wready, write_seen));
        end
        if (write_seen && !(s_axi_awvalid && s_axi_wvalid)) begin
          fail("master withdrew a write before its handshake");
        end
        if (s_axi_arready != read_seen) begin
          fail($sformatf("arready %0d, expected %0d", s_axi_arready, read_seen));
        end
        if (read_seen && !s_axi_arvalid) begin
          fail("master withdrew a read before its handshake");
        end
        if (s_axi_bvalid != bvalid_expected) begin
          fail($sformatf("bvalid %0d, expected %0d", s_axi_bvalid, bvalid_expected));
        end
        if (s_axi_bvalid && s_axi_bresp != 2'b00) begin
          fail("bresp is not OKAY");
        end
        if (s_axi_rvalid != rvalid_expected) begin
          fail($sformatf("rvalid %0d, expected %0d", s_axi_rvalid, rvalid_expected));
        end
        if (s_axi_rvalid && s_axi_rresp != 2'b00) begin
          fail("rresp is not OKAY");
        end
        if (s_axi_rvalid && rvalid_expected && (s_axi_rdata & rdata_mask) != (rdata_expected & rdata_mask)) begin
          fail($sformatf("rdata %h, expected %h (mask %h)", s_axi_rdata, rdata_expected, rdata_mask));
        end
      end
    end

    if (!aresetn) begin
      axi_checks <= 1'b1;
      bvalid_expected <= 1'b0;
      rvalid_expected <= 1'b0;
      write_seen <= 1'b0;
      read_seen <= 1'b0;
      reg_update <= 1'b0;
      reg_sticky <= '0;
      sticky_unknown <= '0;
      reg_frame_rows <= DEFAULT_FRAME_ROWS;
      reg_ramp_start <= DEFAULT_RAMP_START;
      reg_ramp_slope <= DEFAULT_RAMP_SLOPE;
      for (int knot = 0; knot < 33; knot++) begin
        reg_knots[knot] <= DEFAULT_KNOTS[knot];
      end
      copy_consumed_edge <= copy_edge;
      for (int bit_index = 0; bit_index < 3; bit_index++) begin
        event_consumed_edges[bit_index] <= event_edges[bit_index];
      end
    end else begin
      accept_write = write_seen;
      accept_read = read_seen;
      write_seen <= s_axi_awvalid && s_axi_wvalid && !write_seen && !bvalid_expected;
      read_seen <= s_axi_arvalid && !read_seen && !rvalid_expected;
      update_next = reg_update;
      sticky_next = reg_sticky;

      if (copy_edge > copy_consumed_edge && clock_edge > copy_edge) begin
        update_next = 1'b0;
        copy_consumed_edge <= copy_edge;
      end
      for (int bit_index = 0; bit_index < 3; bit_index++) begin
        if (event_edges[bit_index] > event_consumed_edges[bit_index]
            && clock_edge >= event_edges[bit_index] + EVENT_SETTLE) begin
          sticky_next[bit_index] = 1'b1;
          event_consumed_edges[bit_index] <= event_edges[bit_index];
          sticky_unknown[bit_index] <= 1'b0;
        end
      end

      if (accept_read) begin
        rvalid_expected <= 1'b1;
        rdata_expected <= register_value(s_axi_araddr);
        rdata_mask <= register_mask(s_axi_araddr);
      end else if (rvalid_expected && s_axi_rready) begin
        rvalid_expected <= 1'b0;
      end

      if (accept_write) begin
        bvalid_expected <= 1'b1;
        write_accept_edge <= clock_edge;
        address = s_axi_awaddr;
        if (is_setting(address)) begin
          update_next = 1'b0;
        end
        if (address == ADDRESS_CONTROL && s_axi_wstrb[0] && s_axi_wdata[0]) begin
          update_next = 1'b1;
        end
        if (address == ADDRESS_STATUS && s_axi_wstrb[0]) begin
          for (int bit_index = 0; bit_index < 3; bit_index++) begin
            if (s_axi_wdata[bit_index] && event_edges[bit_index] != 0
                && clock_edge <= event_edges[bit_index] + EVENT_WINDOW) begin
              sticky_unknown[bit_index] <= 1'b1;
            end
          end
          sticky_next = sticky_next & ~s_axi_wdata[2:0];
        end
        value = merged(register_value(address), s_axi_wdata, s_axi_wstrb);
        if (address == ADDRESS_FRAME_ROWS) begin
          reg_frame_rows <= value[11:0];
        end
        if (address == ADDRESS_RAMP_START) begin
          reg_ramp_start <= value[10:0];
        end
        if (address == ADDRESS_RAMP_SLOPE) begin
          reg_ramp_slope <= value[7:0];
        end
        if (is_knot(address)) begin
          reg_knots[(address - ADDRESS_KNOT) >> 2] <= value[15:0];
        end
      end else if (bvalid_expected && s_axi_bready) begin
        bvalid_expected <= 1'b0;
      end

      reg_update <= update_next;
      reg_sticky <= sticky_next;
    end
  end

  // AXI master
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                           input int response_delay = 0);
    int waited;
    align_aclk();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = (response_delay == 0);
    waited = 0;
    do begin
      @(posedge aclk);
      waited = waited + 1;
    end while (!(s_axi_awready && s_axi_wready) && waited < 200);
    to_drive_point();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (waited >= 200) begin
      fail($sformatf("write to %h never accepted", address));
      return;
    end
    if (response_delay > 0) begin
      repeat (response_delay) next_aclk();
      s_axi_bready = 1'b1;
    end
    waited = 0;
    do begin
      @(posedge aclk);
      waited = waited + 1;
    end while (!(s_axi_bvalid && s_axi_bready) && waited < 200);
    to_drive_point();
    s_axi_bready = 1'b0;
    if (waited >= 200) begin
      fail($sformatf("no write response for %h", address));
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, input int response_delay = 0);
    int waited;
    align_aclk();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = (response_delay == 0);
    data = '0;
    waited = 0;
    do begin
      @(posedge aclk);
      waited = waited + 1;
    end while (!s_axi_arready && waited < 200);
    to_drive_point();
    s_axi_arvalid = 1'b0;
    if (waited >= 200) begin
      fail($sformatf("read of %h never accepted", address));
      return;
    end
    if (response_delay > 0) begin
      repeat (response_delay) next_aclk();
      s_axi_rready = 1'b1;
    end
    waited = 0;
    do begin
      @(posedge aclk);
      waited = waited + 1;
      data = s_axi_rdata;
    end while (!(s_axi_rvalid && s_axi_rready) && waited < 200);
    to_drive_point();
    s_axi_rready = 1'b0;
    if (waited >= 200) begin
      fail($sformatf("no read data for %h", address));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string label,
                             input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    axi_read(address, data);
    if ((data & mask) != (value & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h", label, address, data, value));
    end
  endtask

  task automatic program_rows(int frame);
    axi_write(ADDRESS_FRAME_ROWS, 32'(case_frame_rows(frame)));
  endtask

  task automatic program_ramp(int frame);
    axi_write(ADDRESS_RAMP_START, 32'(case_ramp_start(frame)));
    axi_write(ADDRESS_RAMP_SLOPE, 32'(case_ramp_slope(frame)));
  endtask

  task automatic program_knots(int frame, int first, int last);
    for (int knot = first; knot <= last; knot++) begin
      axi_write(ADDRESS_KNOT + 12'(4 * knot), 32'(case_knot(frame, knot)));
    end
  endtask

  task automatic program_frame(int frame, int update);
    program_rows(frame);
    program_ramp(frame);
    program_knots(frame, 0, 32);
    if (update != 0) begin
      axi_write(ADDRESS_CONTROL, 32'd1);
    end
  endtask

  // sequence helpers
  function automatic job_t frame_job(int frame);
    job_t entry;
    entry = '0;
    entry.frame = frame;
    entry.count = case_beat_count(frame);
    entry.sof_first = 1;
    entry.sof_beat = -1;
    entry.sof_beat_second = -1;
    return entry;
  endfunction

  function automatic job_t extra_job(int count, int sof, int gap_after);
    job_t entry;
    entry = '0;
    entry.frame = -1;
    entry.count = count;
    entry.sof_first = sof;
    entry.sof_beat = -1;
    entry.sof_beat_second = -1;
    entry.gap_after = gap_after;
    return entry;
  endfunction

  function automatic job_t exact_job(job_t entry, int gap_after, longint start_edge);
    job_t result;
    result = entry;
    result.gap_after = gap_after;
    result.start_edge = start_edge;
    result.exact = 1;
    return result;
  endfunction

  task automatic wait_edges(int count);
    repeat (count) @(posedge clk);
    to_drive_point();
  endtask

  task automatic wait_frames_started(int count);
    while (frames_started < count) begin
      @(posedge clk);
    end
    to_drive_point();
  endtask

  task automatic wait_accepted(int count);
    while (beat_index < count || ingress_state != STATE_FRAME) begin
      @(posedge clk);
    end
    to_drive_point();
  endtask

  task automatic wait_source_idle();
    while (job_active != 0 || jobs.size() > 0) begin
      @(posedge clk);
    end
    to_drive_point();
  endtask

  task automatic wait_idle();
    wait_source_idle();
    while (ingress_state != STATE_IDLE || outputs.size() > 0) begin
      @(posedge clk);
    end
    wait_edges(40);
  endtask

  task automatic wait_drained();
    wait_source_idle();
    while (outputs.size() > 0) begin
      @(posedge clk);
    end
    wait_edges(40);
  endtask

  // each frame programmed during the one before, started at the smallest gap
  task automatic run_frames(int first, int last, int gap_percent);
    job_t entry;
    for (int frame = first; frame <= last; frame++) begin
      program_frame(frame, 1);
      entry = frame_job(frame);
      entry.gap_percent = gap_percent;
      if (frame > first && gap_percent == 0) begin
        entry = exact_job(entry, FLUSH_BEATS + 1, 0);
      end else if (frame > first) begin
        entry.gap_after = FLUSH_BEATS + 1 + 97 * frame;
      end
      jobs.push_back(entry);
      wait_frames_started(frames_started + 1);
      wait_edges(16);
    end
    wait_idle();
  endtask

  // tests
  task automatic test_workload();
    real quads_per_cycle;
    idle_noise = 0;
    run_frames(0, 1, 0);
    if (dut_frame < 0) begin
      fail("no frame left the design");
      return;
    end
    quads_per_cycle = real'(frame_outputs[0]) / real'(last_output_edges[0] - first_output_edges[0] + 1);
    $display("FIGURE quads_per_cycle %0.4f", quads_per_cycle);
    $display("FIGURE latency_cycles %0d", max_latency);
    if (max_latency > LATENCY_LIMIT) begin
      fail($sformatf("latency %0d cycles over the limit of %0d", max_latency, LATENCY_LIMIT));
    end
  endtask

  task automatic test_update();
    longint start;

    // plain copy
    program_frame(0, 1);
    jobs.push_back(frame_job(0));
    wait_frames_started(1);
    wait_edges(16);
    expect_read(ADDRESS_CONTROL, 32'd0, "UPDATE after its copy");
    wait_idle();

    // rewrite straddling in_sof without UPDATE
    program_knots(2, 0, 16);
    jobs.push_back(frame_job(1));
    wait_frames_started(2);
    program_knots(2, 17, 32);
    program_ramp(2);
    program_rows(2);
    wait_idle();

    // UPDATE written on the edge that samples in_sof
    align_aclk();
    start = clock_edge + 6;
    jobs.push_back(exact_job(frame_job(2), 0, start));
    next_aclk();
    axi_write(ADDRESS_CONTROL, 32'd1);
    if (write_accept_edge != start) begin
      fail($sformatf("UPDATE write accepted on edge %0d, planned %0d", write_accept_edge, start));
    end
    wait_frames_started(3);
    wait_edges(16);
    expect_read(ADDRESS_CONTROL, 32'd0, "UPDATE after a copy");
    wait_idle();

    // UPDATE then a half-written table
    axi_write(ADDRESS_CONTROL, 32'd1);
    program_knots(5, 0, 16);
    jobs.push_back(frame_job(3));
    wait_frames_started(4);
    program_knots(5, 17, 32);
    program_ramp(5);
    program_rows(5);
    expect_read(ADDRESS_CONTROL, 32'd0, "UPDATE after settings writes");
    wait_idle();

    // UPDATE written on the copy edge
    align_aclk();
    start = clock_edge + 5;
    jobs.push_back(exact_job(frame_job(4), 0, start));
    next_aclk();
    axi_write(ADDRESS_CONTROL, 32'd1);
    if (write_accept_edge != start + 1) begin
      fail($sformatf("UPDATE write accepted on edge %0d, planned %0d", write_accept_edge, start + 1));
    end
    wait_frames_started(5);
    wait_edges(16);
    expect_read(ADDRESS_CONTROL, 32'd1, "UPDATE written after in_sof");
    wait_idle();

    // UPDATE written on the edge that takes update_taken
    align_aclk();
    start = clock_edge + 4;
    jobs.push_back(exact_job(frame_job(5), 0, start));
    next_aclk();
    axi_write(ADDRESS_CONTROL, 32'd1);
    if (write_accept_edge != start + 2) begin
      fail($sformatf("UPDATE write accepted on edge %0d, planned %0d", write_accept_edge, start + 2));
    end
    wait_frames_started(6);
    wait_edges(16);
    expect_read(ADDRESS_CONTROL, 32'd1, "UPDATE written with update_taken");
    program_frame(6, 0);
    expect_read(ADDRESS_CONTROL, 32'd0, "UPDATE after settings writes");
    wait_idle();

    // settings write on the copy edge
    axi_write(ADDRESS_CONTROL, 32'd1);
    align_aclk();
    start = clock_edge + 5;
    jobs.push_back(exact_job(frame_job(6), 0, start));
    next_aclk();
    axi_write(ADDRESS_RAMP_SLOPE, 32'(case_ramp_slope(6) ^ 8'h5A));
    if (write_accept_edge != start + 1) begin
      fail($sformatf("settings write accepted on edge %0d, planned %0d", write_accept_edge, start + 1));
    end
    wait_frames_started(7);
    wait_edges(16);
    expect_read(ADDRESS_CONTROL, 32'd0, "UPDATE after a copy and a settings write");
    wait_idle();

    // in_sof during aresetn
    program_frame(9, 1);
    align_aclk();
    aresetn = 1'b0;
    repeat (3) next_aclk();
    jobs.push_back(frame_job(7));
    wait_frames_started(8);
    wait_edges(8);
    align_aclk();
    aresetn = 1'b1;
    expect_read(ADDRESS_CONTROL, 32'd0, "UPDATE after aresetn");
    expect_read(ADDRESS_FRAME_ROWS, 32'(DEFAULT_FRAME_ROWS), "FRAME_ROWS after aresetn");
    expect_read(ADDRESS_RAMP_SLOPE, 32'(DEFAULT_RAMP_SLOPE), "RAMP_SLOPE after aresetn");
    expect_read(ADDRESS_KNOT + 12'h040, 32'(DEFAULT_KNOTS[16]), "NOISE_KNOT[16] after aresetn");
    wait_idle();

    // joint reset brings the frame set back to its reset values
    align_aclk();
    rst_n = 1'b0;
    aresetn = 1'b0;
    repeat (3) next_aclk();
    rst_n = 1'b1;
    aresetn = 1'b1;
    jobs.push_back(frame_job(8));
    wait_drained();
    expect_read(ADDRESS_STATUS, 32'h100, "STATUS in a 1,500-row frame");
    rst_n = 1'b0;
    wait_edges(8);
    rst_n = 1'b1;
    wait_edges(40);
  endtask

  task automatic test_resets();
    logic [31:0] status;
    longint release_edge;

    // an error before the frames
    program_frame(0, 1);
    jobs.push_back(extra_job(1, 0, 0));
    wait_source_idle();
    wait_edges(16);
    jobs.push_back(frame_job(0));
    wait_frames_started(1);
    wait_edges(16);
    program_ramp(3);
    program_knots(3, 0, 32);

    // rst_n alone in mid-frame, with the register file busy
    wait_accepted(1300);
    align_aclk();
    rst_n = 1'b0;
    axi_write(ADDRESS_RAMP_SLOPE, 32'd77);
    jobs.push_back(frame_job(1));
    expect_read(ADDRESS_RAMP_SLOPE, 32'd77, "RAMP_SLOPE written during rst_n");
    align_aclk();
    rst_n = 1'b1;
    axi_read(ADDRESS_STATUS, status);
    if (status[2:0] != 3'b100) begin
      fail($sformatf("STATUS %h in the first aclk cycle after rst_n, STRAY_BEAT alone expected", status));
    end

    // aresetn alone in mid-frame, with a write response and read data pending
    wait_accepted(1200);
    align_aclk();
    s_axi_awaddr = ADDRESS_KNOT + 12'h01C;
    s_axi_wdata = 32'h0000_1234;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b0;
    s_axi_araddr = ADDRESS_ID;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b0;
    next_aclk();
    next_aclk();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    next_aclk();
    aresetn = 1'b0;
    repeat (4) next_aclk();
    aresetn = 1'b1;
    fork
      axi_write(ADDRESS_RAMP_START, 32'd123);
      axi_read(ADDRESS_STATUS, status);
    join
    if (status != 32'h100) begin
      fail($sformatf("STATUS %h in the first aclk cycle after aresetn, BUSY alone expected", status));
    end
    expect_read(ADDRESS_RAMP_START, 32'd123, "RAMP_START written as aresetn ended");
    expect_read(ADDRESS_KNOT + 12'h01C, 32'(DEFAULT_KNOTS[7]), "NOISE_KNOT[7] after aresetn");
    expect_read(ADDRESS_FRAME_ROWS, 32'(DEFAULT_FRAME_ROWS), "FRAME_ROWS after aresetn");
    wait_idle();

    // in_sof in the first clk cycle after aresetn
    align_aclk();
    aresetn = 1'b0;
    repeat (3) next_aclk();
    release_edge = clock_edge + 2;
    jobs.push_back(exact_job(frame_job(2), 0, release_edge + 1));
    next_aclk();
    aresetn = 1'b1;
    wait_idle();
    if (jobs_aborted != 1) begin
      fail($sformatf("%0d frames aborted by rst_n, 1 expected", jobs_aborted));
    end
  endtask

  task automatic test_errors();
    job_t entry;

    // stray beats before the first frame
    program_frame(0, 1);
    jobs.push_back(extra_job(3, 0, 0));
    wait_source_idle();
    wait_edges(20);
    expect_read(ADDRESS_STATUS, 32'h4, "STRAY_BEAT before any frame");
    axi_write(ADDRESS_STATUS, 32'h3);
    expect_read(ADDRESS_STATUS, 32'h4, "write 1 to clear bits");
    axi_write(ADDRESS_STATUS, 32'h4, 4'b1110);
    expect_read(ADDRESS_STATUS, 32'h4, "write 1 to clear without its byte strobe");
    axi_write(ADDRESS_STATUS, 32'h104);
    expect_read(ADDRESS_STATUS, 32'h0, "write 1 to clear STRAY_BEAT");

    // in_sof in mid-frame, then stray beats and an in_sof in the flush
    entry = frame_job(0);
    entry.sof_beat = 700;
    jobs.push_back(entry);
    jobs.push_back(exact_job(extra_job(1, 0, 0), 1, 0));
    jobs.push_back(extra_job(1, 0, 499));
    jobs.push_back(exact_job(extra_job(1, 1, 0), 526, 0));
    entry = exact_job(frame_job(1), 1, 0);
    entry.sof_beat = 1;
    entry.sof_beat_second = case_beat_count(1) - 1;
    jobs.push_back(entry);
    wait_accepted(900);
    expect_read(ADDRESS_STATUS, 32'h101, "SOF_IN_FRAME in mid-frame");
    program_frame(1, 1);
    wait_frames_started(2);

    // stray beats at the end of the flush and between frames
    jobs.push_back(exact_job(extra_job(1, 0, 0), FLUSH_BEATS, 0));
    jobs.push_back(exact_job(extra_job(1, 0, 0), 1, 0));
    jobs.push_back(extra_job(2, 0, 400));
    wait_idle();
    expect_read(ADDRESS_STATUS, 32'h7, "every error bit");
    axi_write(ADDRESS_STATUS, 32'h1);
    expect_read(ADDRESS_STATUS, 32'h6, "SOF_IN_FRAME cleared alone");
    axi_write(ADDRESS_STATUS, 32'h2);
    expect_read(ADDRESS_STATUS, 32'h4, "SOF_IN_FLUSH cleared alone");
    axi_write(ADDRESS_STATUS, 32'h4);
    expect_read(ADDRESS_STATUS, 32'h0, "STRAY_BEAT cleared alone");
    if (beats_dropped != 10) begin
      fail($sformatf("%0d beats dropped, 10 expected", beats_dropped));
    end
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] written [40];
    logic [11:0] unmapped [8];
    logic [11:0] address;
    unmapped = '{12'h01C, 12'h020, 12'h0FC, 12'h184, 12'h188, 12'h200, 12'h800, 12'hFFC};

    // reset values
    expect_read(ADDRESS_ID, VALUE_ID, "ID");
    expect_read(ADDRESS_PARAMS, VALUE_PARAMS, "PARAMS");
    expect_read(ADDRESS_CONTROL, 32'd0, "CONTROL reset");
    expect_read(ADDRESS_STATUS, 32'd0, "STATUS reset");
    expect_read(ADDRESS_FRAME_ROWS, 32'd1500, "FRAME_ROWS reset");
    expect_read(ADDRESS_RAMP_START, 32'd32, "RAMP_START reset");
    expect_read(ADDRESS_RAMP_SLOPE, 32'd16, "RAMP_SLOPE reset");
    for (int knot = 0; knot < 33; knot++) begin
      expect_read(ADDRESS_KNOT + 12'(4 * knot), 32'(DEFAULT_KNOTS[knot]), "NOISE_KNOT reset");
    end
    for (int index = 0; index < 8; index++) begin
      expect_read(unmapped[index], 32'd0, "unmapped offset");
    end

    // write and read back every register
    for (int index = 0; index < 40; index++) begin
      source_random = xorshift(source_random);
      written[index] = source_random;
    end
    axi_write(ADDRESS_FRAME_ROWS, written[0]);
    axi_write(ADDRESS_RAMP_START, written[1]);
    axi_write(ADDRESS_RAMP_SLOPE, written[2]);
    for (int knot = 0; knot < 33; knot++) begin
      axi_write(ADDRESS_KNOT + 12'(4 * knot), written[3 + knot]);
    end
    axi_write(ADDRESS_ID, written[36]);
    axi_write(ADDRESS_PARAMS, written[37]);
    axi_write(ADDRESS_CONTROL, written[38] & 32'hFFFF_FFFE);
    for (int index = 0; index < 8; index++) begin
      axi_write(unmapped[index], written[39] ^ 32'(index));
    end
    for (address = 12'h000; address < 12'h01C; address = address + 12'h4) begin
      axi_read(address, data);
    end
    for (int knot = 0; knot < 33; knot++) begin
      axi_read(ADDRESS_KNOT + 12'(4 * knot), data);
    end
    for (int index = 0; index < 8; index++) begin
      expect_read(unmapped[index], 32'd0, "unmapped offset after writes");
    end
    expect_read(ADDRESS_FRAME_ROWS, {20'd0, written[0][11:0]}, "FRAME_ROWS write");
    expect_read(ADDRESS_KNOT + 12'h080, {16'd0, written[35][15:0]}, "NOISE_KNOT[32] write");
    expect_read(ADDRESS_ID, VALUE_ID, "ID after a write");

    // byte strobes
    axi_write(ADDRESS_FRAME_ROWS, 32'hFFFF_FFFF, 4'b0001);
    axi_write(ADDRESS_FRAME_ROWS, 32'h0000_0000, 4'b0010);
    expect_read(ADDRESS_FRAME_ROWS, 32'h0000_00FF, "FRAME_ROWS by bytes");
    axi_write(ADDRESS_FRAME_ROWS, 32'hFFFF_FFFF, 4'b1100);
    expect_read(ADDRESS_FRAME_ROWS, 32'h0000_00FF, "FRAME_ROWS upper bytes");
    axi_write(ADDRESS_RAMP_START, 32'hFFFF_FFFF, 4'b0010);
    axi_write(ADDRESS_RAMP_START, 32'h0000_0000, 4'b0001);
    expect_read(ADDRESS_RAMP_START, 32'h0000_0700, "RAMP_START by bytes");
    axi_write(ADDRESS_RAMP_SLOPE, 32'h0000_00A5, 4'b1110);
    axi_read(ADDRESS_RAMP_SLOPE, data);
    axi_write(ADDRESS_KNOT + 12'h014, 32'h0000_AB00, 4'b0010);
    axi_write(ADDRESS_KNOT + 12'h014, 32'h0000_00CD, 4'b0001);
    axi_write(ADDRESS_KNOT + 12'h014, 32'hFFFF_0000, 4'b1100);
    expect_read(ADDRESS_KNOT + 12'h014, 32'h0000_ABCD, "NOISE_KNOT[5] by bytes");
    axi_write(ADDRESS_CONTROL, 32'h0000_0001, 4'b1110);
    expect_read(ADDRESS_CONTROL, 32'd0, "CONTROL without its byte strobe");

    // UPDATE set, kept by a write of 0, cleared by a settings write
    axi_write(ADDRESS_CONTROL, 32'h0000_0001);
    expect_read(ADDRESS_CONTROL, 32'd1, "UPDATE set");
    axi_write(ADDRESS_CONTROL, 32'h0000_0000);
    expect_read(ADDRESS_CONTROL, 32'd1, "UPDATE after a write of 0");
    axi_write(ADDRESS_KNOT + 12'h080, 32'd777);
    expect_read(ADDRESS_CONTROL, 32'd0, "UPDATE after a knot write");
    axi_write(ADDRESS_CONTROL, 32'h0000_0001);
    axi_write(ADDRESS_RAMP_SLOPE, 32'd3, 4'b0001);
    expect_read(ADDRESS_CONTROL, 32'd0, "UPDATE after a RAMP_SLOPE write");

    // read and write of one register in one cycle
    fork
      axi_write(ADDRESS_KNOT + 12'h014, 32'h0000_1357);
      expect_read(ADDRESS_KNOT + 12'h014, 32'h0000_ABCD, "read beside a write of NOISE_KNOT[5]");
    join
    expect_read(ADDRESS_KNOT + 12'h014, 32'h0000_1357, "NOISE_KNOT[5] after the write");
    fork
      axi_write(ADDRESS_CONTROL, 32'h0000_0001);
      expect_read(ADDRESS_CONTROL, 32'h0, "read beside an UPDATE write");
    join
    fork
      axi_write(ADDRESS_FRAME_ROWS, 32'h0000_0001);
      expect_read(ADDRESS_CONTROL, 32'h1, "read of CONTROL beside a settings write");
    join
    expect_read(ADDRESS_CONTROL, 32'h0, "UPDATE after the settings write");
    jobs.push_back(extra_job(1, 0, 0));
    wait_source_idle();
    wait_edges(20);
    fork
      axi_write(ADDRESS_STATUS, 32'h4);
      expect_read(ADDRESS_STATUS, 32'h4, "read beside a clear of STRAY_BEAT");
    join
    expect_read(ADDRESS_STATUS, 32'h0, "STATUS after the clear");

    // back-pressure on bready, with the next write offered
    align_aclk();
    s_axi_awaddr = ADDRESS_RAMP_START;
    s_axi_wdata = 32'd5;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b0;
    @(posedge aclk);
    @(posedge aclk);
    if (!s_axi_awready) begin
      fail("first write not accepted in its second cycle");
    end
    to_drive_point();
    s_axi_awaddr = ADDRESS_RAMP_SLOPE;
    s_axi_wdata = 32'd9;
    repeat (6) next_aclk();
    s_axi_bready = 1'b1;
    next_aclk();
    @(posedge aclk);
    @(posedge aclk);
    if (!s_axi_awready) begin
      fail("second write not accepted after the response");
    end
    to_drive_point();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    repeat (3) next_aclk();
    s_axi_bready = 1'b1;
    next_aclk();
    s_axi_bready = 1'b0;
    expect_read(ADDRESS_RAMP_START, 32'd5, "RAMP_START under back-pressure");
    expect_read(ADDRESS_RAMP_SLOPE, 32'd9, "RAMP_SLOPE under back-pressure");

    // back-pressure on rready, with the next read offered
    align_aclk();
    s_axi_araddr = ADDRESS_PARAMS;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b0;
    next_aclk();
    next_aclk();
    s_axi_araddr = ADDRESS_KNOT + 12'h014;
    repeat (6) next_aclk();
    s_axi_rready = 1'b1;
    next_aclk();
    @(posedge aclk);
    @(posedge aclk);
    if (!s_axi_arready) begin
      fail("second read not accepted after the data");
    end
    to_drive_point();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    repeat (3) next_aclk();
    s_axi_rready = 1'b1;
    next_aclk();
    s_axi_rready = 1'b0;

    // address without data and data without address
    s_axi_awaddr = ADDRESS_KNOT + 12'h024;
    s_axi_wdata = 32'h0000_2468;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    repeat (3) next_aclk();
    s_axi_wvalid = 1'b1;
    next_aclk();
    next_aclk();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    next_aclk();
    s_axi_bready = 1'b0;
    s_axi_awaddr = ADDRESS_KNOT + 12'h028;
    s_axi_wdata = 32'h0000_3579;
    s_axi_wvalid = 1'b1;
    repeat (3) next_aclk();
    s_axi_awvalid = 1'b1;
    next_aclk();
    next_aclk();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    next_aclk();
    s_axi_bready = 1'b0;
    expect_read(ADDRESS_KNOT + 12'h024, 32'h0000_2468, "NOISE_KNOT[9] after late data");
    expect_read(ADDRESS_KNOT + 12'h028, 32'h0000_3579, "NOISE_KNOT[10] after a late address");

    // requests held through aresetn, taken in the first cycle after it
    align_aclk();
    aresetn = 1'b0;
    s_axi_awaddr = ADDRESS_RAMP_SLOPE;
    s_axi_wdata = 32'd200;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_araddr = ADDRESS_RAMP_SLOPE;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    repeat (4) next_aclk();
    aresetn = 1'b1;
    @(posedge aclk);
    @(posedge aclk);
    if (!s_axi_awready || !s_axi_arready) begin
      fail("requests seen in the first cycle after aresetn not taken in the second");
    end
    to_drive_point();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    next_aclk();
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    expect_read(ADDRESS_RAMP_SLOPE, 32'd200, "RAMP_SLOPE written as aresetn ended");
    expect_read(ADDRESS_KNOT + 12'h024, 32'(DEFAULT_KNOTS[9]), "NOISE_KNOT[9] after aresetn");

    // BUSY through a frame
    program_frame(0, 1);
    jobs.push_back(frame_job(0));
    wait_accepted(300);
    expect_read(ADDRESS_STATUS, 32'h100, "BUSY in a frame");
    wait_source_idle();
    while (ingress_state != STATE_IDLE) begin
      @(posedge clk);
    end
    wait_edges(6);
    expect_read(ADDRESS_STATUS, 32'h000, "BUSY after the flush has left the ingress");
    wait_idle();
    expect_read(ADDRESS_STATUS, 32'h0, "BUSY after a frame");
  endtask

  // scan shift
  task automatic set_shift_clock(logic shift);
    shift_clock = shift;
    do begin
      next_clk();
    end while (shift_clock_running != shift);
  endtask

  task automatic shift_cycle(logic valid, logic sof, logic [215:0] data);
    in_valid = valid;
    in_sof = sof;
    {in_residual, in_alt, in_ref} = data;
    next_clk();
  endtask

  task automatic shift_frame(int spacing, int cycles);
    rst_n = 1'b0;
    repeat (4) shift_cycle(1'b0, 1'b0, '0);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      shift_cycle(cycle % spacing == 0, cycle == 0, random_beat());
    end
  endtask

  task automatic power_up();
    align_aclk();
    rst_n = 1'b0;
    aresetn = 1'b0;
    repeat (4) next_aclk();
    rst_n = 1'b1;
    aresetn = 1'b1;
    next_aclk();
  endtask

  task automatic test_shift();
    logic [31:0] draw;

    // one checked row in func
    program_frame(0, 1);
    jobs.push_back(frame_job(0));
    wait_idle();

    // into shift
    core_checks = 0;
    axi_checks = 1'b0;
    scan_en = 1'b1;
    in_valid = 1'b0;
    in_sof = 1'b0;
    {in_residual, in_alt, in_ref} = '0;
    set_shift_clock(1'b1);

    // idle, then a lone beat with in_sof
    repeat (100) shift_cycle(1'b0, 1'b0, '0);
    shift_cycle(1'b1, 1'b1, random_beat());
    repeat (20) shift_cycle(1'b0, 1'b0, '0);

    // beats every second cycle on into the flush of a one-row frame, then every fifth, each after rst_n
    shift_frame(2, 1040);
    shift_frame(5, 300);

    // random pixel and AXI4-Lite inputs
    for (int cycle = 0; cycle < 400; cycle++) begin
      source_random = xorshift(source_random);
      draw = source_random;
      {s_axi_awvalid, s_axi_wvalid, s_axi_bready, s_axi_arvalid, s_axi_rready} = draw[4:0];
      s_axi_wstrb = draw[8:5];
      s_axi_awaddr = {3'b000, draw[17:9]};
      s_axi_araddr = {3'b000, draw[26:18]};
      source_random = xorshift(source_random);
      s_axi_wdata = source_random;
      shift_cycle(draw[27], draw[28] & draw[29], random_beat());
    end
    {s_axi_awvalid, s_axi_wvalid, s_axi_bready, s_axi_arvalid, s_axi_rready} = '0;
    in_valid = 1'b0;
    in_sof = 1'b0;
    {in_residual, in_alt, in_ref} = '0;

    // scan_en falls with both resets, because no func cycle may run on the state that shift leaves
    set_shift_clock(1'b0);
    align_aclk();
    scan_en = 1'b0;
    power_up();
    expect_read(ADDRESS_STATUS, 32'h0, "STATUS after shift");
    expect_read(ADDRESS_FRAME_ROWS, 32'(DEFAULT_FRAME_ROWS), "FRAME_ROWS after shift");

    // checked frames in func
    run_frames(1, 2, 0);
  endtask

  // run
  task automatic finish_run();
    wait_idle();
    wait_edges(200);
    if (outputs_seen != outputs_expected) begin
      fail($sformatf("%0d output beats for %0d expected", outputs_seen, outputs_expected));
    end
    if (source_credits != CREDITS - dropped_since_reset) begin
      fail($sformatf("source holds %0d credits, %0d expected after %0d dropped beats", source_credits,
                     CREDITS - dropped_since_reset, dropped_since_reset));
    end
    $display("run %s: %0d frames, %0d beats sent, %0d accepted, %0d dropped, %0d output beats, pipeline %0d, %0d cycles",
             test_name, frames_started, beats_sent, beats_accepted, beats_dropped, outputs_seen, pipeline_latency,
             clock_edge);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    // the shift run borrows the frames of the border case
    case_name = (test_name == "shift") ? "borders" : test_name;
    load_case();
    repeat (8) next_aclk();
    rst_n = 1'b1;
    aresetn = 1'b1;
    next_aclk();
    case (test_name)
      "workload": test_workload();
      "bubbles": run_frames(0, 1, 45);
      "borders": run_frames(0, 3, 0);
      "back_to_back": run_frames(0, 2, 0);
      "update": test_update();
      "resets": test_resets();
      "errors": test_errors();
      "extremes": run_frames(0, 4, 0);
      "knots": run_frames(0, 1, 0);
      "axi": test_axi();
      "shift": test_shift();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
