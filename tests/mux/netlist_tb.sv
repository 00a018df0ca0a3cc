`timescale 1ns/1ps

module netlist_tb;

  localparam real CH_PERIOD = 12.0;
  localparam real REF_PERIOD = 20.0;
  localparam real BM_PERIOD = 15.0;
  localparam real CFG_PERIOD = 50.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam real MIN_PULSE = 5.5;
  localparam real REVERSAL_HOLD = 3 * REF_PERIOD;
  localparam int SWITCHES_EACH_WAY = 100;
  localparam int SWITCHING_CYCLES = 50000;
  localparam int RESET_PULSES = 6;
  localparam int TEST_MODE_CYCLES = 2000;
  localparam int MAX_REPORTS = 10;

  // With back-annotated delays a core edge follows its source by the input
  // buffer, the branch gate and the combine, so an edge is matched to the
  // source that rose within this window before it. The enables and the core
  // edge are checked once that window has passed.
  localparam real SOURCE_WINDOW = 3.0;
  localparam real ENABLE_SAMPLE = 4.0;

  // stream inputs change at the specification's input delay after each clk_bm
  // edge, so that they never race the clk_bm tree
  localparam real INPUT_DELAY = 6.0;

  // after a core reset the first window must load and run backward before
  // any output, so three windows at clk_ref bound every wait for a beat
  localparam real STREAM_GAP = 3 * 1024 * REF_PERIOD;

  localparam int MAX_BEATS = 16384;
  localparam int MAX_SECTORS = 64;
  localparam int MAX_ATTEMPTS = 1024;

  // ports
  logic        clk_ch = 1'b0;
  logic        clk_ref = 1'b0;
  logic        rate_select = 1'b1;
  logic        core_reset_n = 1'b0;
  logic        clk_bm = 1'b0;
  logic        bm_reset_n = 1'b0;
  logic [63:0] in_tdata = '0;
  logic        in_tvalid = 1'b0;
  logic        in_tlast = 1'b0;
  wire         in_tready;
  wire  [63:0] out_tdata;
  wire         out_tvalid;
  wire         out_tlast;
  logic        out_tready = 1'b0;
  wire         done_irq;
  logic        clk_cfg = 1'b0;
  logic        cfg_reset_n = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_frame = 1'b0;
  wire  [7:0]  ring_out_data;
  wire         ring_out_frame;
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_enable = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  retime_engine dut (
    .clk_ch         (clk_ch),
    .clk_ref        (clk_ref),
    .rate_select    (rate_select),
    .core_reset_n   (core_reset_n),
    .clk_bm         (clk_bm),
    .bm_reset_n     (bm_reset_n),
    .in_tdata       (in_tdata),
    .in_tvalid      (in_tvalid),
    .in_tlast       (in_tlast),
    .in_tready      (in_tready),
    .out_tdata      (out_tdata),
    .out_tvalid     (out_tvalid),
    .out_tlast      (out_tlast),
    .out_tready     (out_tready),
    .done_irq       (done_irq),
    .clk_cfg        (clk_cfg),
    .cfg_reset_n    (cfg_reset_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // mux nets, and clock pins of two registers at the end of the core tree
  wire clk_core;
  wire ch_enabled;
  wire ref_enabled;
  wire leaf_clock;
  wire gated_leaf_clock;

  `include "probes.svh"

  integer seed = 1;
  integer first_seed;
  logic started = 1'b0;
  real ch_phase;
  real ref_phase;
  real scan_phase;
  real bm_phase;
  real cfg_phase;
  string mode = "switch";
  string sdf_file = "";
  string case_directory = "tests/cases";
  string case_name = "lengths";
  logic in_reset = 1'b1;
  logic streaming = 1'b0;
  logic ch_running = 1'b1;

  function automatic real uniform(input real low, input real high);
    uniform = low + (high - low) * ($unsigned($random(seed)) % 1000000) / 1000000.0;
  endfunction

  // sources, clk_ch stops low while ch_running is clear
  initial begin
    wait (started);
    #(ch_phase);
    forever begin
      #(CH_PERIOD / 2);
      if (ch_running || clk_ch) begin
        clk_ch = ~clk_ch;
      end
    end
  end

  initial begin
    wait (started);
    #(ref_phase);
    forever begin
      #(REF_PERIOD / 2) clk_ref = ~clk_ref;
    end
  end

  initial begin
    wait (started);
    #(scan_phase);
    forever begin
      #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;
    end
  end

  initial begin
    wait (started);
    #(bm_phase);
    forever begin
      #(BM_PERIOD / 2) clk_bm = ~clk_bm;
    end
  end

  initial begin
    wait (started);
    #(cfg_phase);
    forever begin
      #(CFG_PERIOD / 2) clk_cfg = ~clk_cfg;
    end
  end

  // source edge times
  realtime ch_rise = -1.0;
  realtime ref_rise = -1.0;
  realtime scan_rise = -1.0;
  realtime core_rise = -1.0;

  always @(posedge clk_ch) ch_rise = $realtime;
  always @(posedge clk_ref) ref_rise = $realtime;
  always @(posedge scan_clk) scan_rise = $realtime;
  always @(posedge clk_core) core_rise = $realtime;

  int errors = 0;

  function automatic string clock_name(input logic is_ref);
    if (is_ref) begin
      clock_name = "clk_ref";
    end else begin
      clock_name = "clk_ch";
    end
  endfunction

  // an annotated run takes minutes per ten microseconds, so it stops at the report limit
  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("error at %0.3f ns: %s", $realtime, message);
    end
    if (errors == MAX_REPORTS) begin
      $display("MUX FAIL");
      $fatal(1, "clock mux check stopped after %0d errors", errors);
    end
  endtask

  // pulse widths at the mux output and at the two register clock pins
  localparam int POINTS = 3;
  string point_names [POINTS] = '{"clk_core", "leaf_clock", "gated_leaf_clock"};
  wire [POINTS-1:0] point_clocks = {gated_leaf_clock, leaf_clock, clk_core};
  realtime point_change [POINTS] = '{-1.0, -1.0, -1.0};
  realtime shortest_high [POINTS] = '{1.0e9, 1.0e9, 1.0e9};
  realtime shortest_low [POINTS] = '{1.0e9, 1.0e9, 1.0e9};
  int point_cycles [POINTS] = '{0, 0, 0};
  int point_unknowns [POINTS] = '{0, 0, 0};

  // the gates hold unknown states until the first reset, so pulses count from its release
  logic measuring = 1'b0;

  // pulses in the window after test_mode rises are reported, not judged
  logic judging = 1'b1;
  realtime entry_shortest = 1.0e9;

  for (genvar p = 0; p < POINTS; p++) begin : g_point
    always @(point_clocks[p]) begin
      if (!measuring) begin
        point_change[p] = -1.0;
      end else if (point_clocks[p] === 1'b1 || point_clocks[p] === 1'b0) begin
        if (point_change[p] >= 0.0) begin
          if (point_clocks[p] === 1'b0) begin
            if ($realtime - point_change[p] < shortest_high[p]) shortest_high[p] = $realtime - point_change[p];
            if (!judging) begin
              if ($realtime - point_change[p] < entry_shortest) entry_shortest = $realtime - point_change[p];
            end else if ($realtime - point_change[p] < MIN_PULSE) begin
              fail($sformatf("high pulse of %0.3f ns on %s", $realtime - point_change[p], point_names[p]));
            end
          end else begin
            point_cycles[p]++;
            if ($realtime - point_change[p] < shortest_low[p]) shortest_low[p] = $realtime - point_change[p];
            if (!judging) begin
              if ($realtime - point_change[p] < entry_shortest) entry_shortest = $realtime - point_change[p];
            end else if ($realtime - point_change[p] < MIN_PULSE) begin
              fail($sformatf("low pulse of %0.3f ns on %s", $realtime - point_change[p], point_names[p]));
            end
          end
        end
        point_change[p] = $realtime;
      end else if (point_change[p] >= 0.0) begin
        point_unknowns[p]++;
        fail($sformatf("%s is %b after it first toggled", point_names[p], point_clocks[p]));
      end
    end
  end

  // core edge to register clock pin, as the tree delays it
  realtime leaf_latency_low = 1.0e9;
  realtime leaf_latency_high = 0.0;

  always @(posedge leaf_clock) begin
    if (core_rise >= 0.0 && $realtime - core_rise < leaf_latency_low) leaf_latency_low = $realtime - core_rise;
    if (core_rise >= 0.0 && $realtime - core_rise > leaf_latency_high) leaf_latency_high = $realtime - core_rise;
  end

  // deadlines after a settled select, counting the deselected clock as the old one
  realtime settle_time = 1.0e9;
  logic    expected_ref = 1'b1;
  int      settled_checked = 0;
  logic    settled_counted = 1'b0;

  function automatic realtime enable_deadline();
    enable_deadline = settle_time + 3 * CH_PERIOD + 3 * REF_PERIOD + 0.1;
  endfunction

  function automatic realtime edge_deadline();
    if (expected_ref) begin
      edge_deadline = settle_time + 3 * CH_PERIOD + 4 * REF_PERIOD + 0.1;
    end else begin
      edge_deadline = settle_time + 3 * REF_PERIOD + 4 * CH_PERIOD + 0.1;
    end
  endfunction

  task automatic settle();
    settle_time = $realtime;
    expected_ref = rate_select;
    settled_counted = 1'b0;
  endtask

  // source of every core edge
  localparam int NONE = 0;
  localparam int CH = 1;
  localparam int REF = 2;
  localparam int SCAN = 3;
  int source = NONE;
  int running = NONE;
  int ch_to_ref_seen = 0;
  int ref_to_ch_seen = 0;
  realtime longest_switch = 0.0;
  realtime longest_enable = 0.0;

  always @(posedge ch_enabled or posedge ref_enabled) begin
    if (mode == "switch" && !in_reset && ref_enabled === expected_ref && $realtime - settle_time > longest_enable) begin
      longest_enable = $realtime - settle_time;
    end
  end

  realtime mux_delay_low = 1.0e9;
  realtime mux_delay_high = 0.0;

  function automatic logic follows(input realtime rise);
    follows = rise >= 0.0 && core_rise >= rise && core_rise - rise <= SOURCE_WINDOW;
  endfunction

  // enables as each gate took them, before the source edge moved the flops
  logic ch_gate_open = 1'b0;
  logic ref_gate_open = 1'b0;

  always @(posedge clk_ch) ch_gate_open = ch_enabled;
  always @(posedge clk_ref) ref_gate_open = ref_enabled;

  // when both sources rose within the window, the open gate names the source
  always @(posedge clk_core) begin
    #0.001;
    if (follows(ref_rise) && follows(ch_rise) && ch_gate_open !== ref_gate_open) begin
      source = ref_gate_open ? REF : CH;
    end else if (follows(ref_rise) && (expected_ref || !follows(ch_rise))) begin
      source = REF;
    end else if (follows(ch_rise)) begin
      source = CH;
    end else if (follows(scan_rise)) begin
      source = SCAN;
    end else begin
      source = NONE;
    end
    if (mode == "switch") begin
      if (source == SCAN || source == NONE) begin
        fail("core edge from neither functional source");
      end
      if (source == CH || source == REF) begin
        if (core_rise - (source == REF ? ref_rise : ch_rise) < mux_delay_low) mux_delay_low = core_rise - (source == REF ? ref_rise : ch_rise);
        if (core_rise - (source == REF ? ref_rise : ch_rise) > mux_delay_high) mux_delay_high = core_rise - (source == REF ? ref_rise : ch_rise);
      end
      if (running == CH && source == REF) ch_to_ref_seen++;
      if (running == REF && source == CH) ref_to_ch_seen++;
      if (running != source && source == (expected_ref ? REF : CH) && core_rise - settle_time > longest_switch) begin
        longest_switch = core_rise - settle_time;
      end
      running = source;
      if (!in_reset && core_rise > enable_deadline() && source != (expected_ref ? REF : CH)) begin
        fail($sformatf("core edge from %s %0.1f ns after the select settled on %s",
                       clock_name(source == REF), core_rise - settle_time, clock_name(expected_ref)));
      end
    end
  end

  // enables settled, every edge of the selected source reaches the core
  task automatic check_enables(input realtime rise);
    if (!in_reset && rise > enable_deadline()) begin
      if (ch_enabled !== !expected_ref || ref_enabled !== expected_ref) begin
        fail($sformatf("enables ch %b ref %b %0.1f ns after the select settled on %s",
                       ch_enabled, ref_enabled, rise - settle_time, clock_name(expected_ref)));
      end
    end
  endtask

  task automatic check_edge(input realtime rise);
    if (!in_reset && rise > edge_deadline()) begin
      if (core_rise < rise || core_rise - rise > SOURCE_WINDOW) begin
        fail($sformatf("%s edge missing on clk_core %0.1f ns after the select settled",
                       clock_name(expected_ref), rise - settle_time));
      end
      if (!settled_counted) begin
        settled_checked++;
        settled_counted = 1'b1;
      end
    end
  endtask

  always @(posedge clk_ch) begin
    #(ENABLE_SAMPLE);
    if (mode == "switch") begin
      check_enables(ch_rise);
      if (!expected_ref) check_edge(ch_rise);
    end
  end

  always @(posedge clk_ref) begin
    #(ENABLE_SAMPLE);
    if (mode == "switch") begin
      check_enables(ref_rise);
      if (expected_ref) check_edge(ref_rise);
    end
  end

  // test mode, clk_core follows scan_clk within the source window
  int scan_edges_compared = 0;
  realtime scan_change = -1.0;

  always @(scan_clk) begin
    scan_change = $realtime;
    if (mode == "test" && $realtime > 1.0) begin
      #(SOURCE_WINDOW);
      if (clk_core !== scan_clk) begin
        fail($sformatf("clk_core %b with scan_clk %b in test mode", clk_core, scan_clk));
      end
    end
  end

  always @(clk_core) begin
    if (mode == "test" && $realtime > 1.0 && $realtime - scan_change > SOURCE_WINDOW) begin
      fail($sformatf("clk_core moved to %b %0.3f ns after scan_clk in test mode", clk_core, $realtime - scan_change));
    end
  end

  always @(posedge scan_clk) begin
    if (mode == "test") scan_edges_compared++;
  end

  // stream case
  logic [64:0]  input_beats [MAX_BEATS];
  logic [64:0]  output_beats [MAX_BEATS];
  logic [111:0] sector_lines [MAX_SECTORS];
  int sector_total = 0;
  int sector_input_first [MAX_SECTORS];
  int sector_input_beats [MAX_SECTORS];
  int sector_output_first [MAX_SECTORS];
  int sector_output_beats [MAX_SECTORS];
  int sector_windows [MAX_SECTORS];

  task automatic load_case();
    string prefix;
    int input_position;
    int output_position;
    int last_count;
    int samples;

    prefix = {case_directory, "/", case_name};
    foreach (sector_lines[i]) sector_lines[i] = '1;
    $readmemh({prefix, "_sectors.hex"}, sector_lines);
    $readmemh({prefix, "_input.hex"}, input_beats);
    $readmemh({prefix, "_output.hex"}, output_beats);

    // registers stay at their reset values, so only such sectors are sent
    input_position = 0;
    output_position = 0;
    while (sector_total < MAX_SECTORS && sector_lines[sector_total] !== '1) begin
      if (sector_lines[sector_total][79:32] !== 48'h0000_0032_0500) begin
        fail($sformatf("sector %0d of case %s needs registers away from their reset values", sector_total, case_name));
      end
      sector_input_beats[sector_total] = int'(sector_lines[sector_total][111:96]);
      sector_output_beats[sector_total] = int'(sector_lines[sector_total][95:80]);
      sector_input_first[sector_total] = input_position;
      sector_output_first[sector_total] = output_position;
      input_position += sector_input_beats[sector_total];
      output_position += sector_output_beats[sector_total];

      // samples from the count on the beat with in_tlast, 1024 to a window
      last_count = int'(input_beats[input_position - 1][63:60]);
      if (last_count == 0 || last_count > 10) last_count = 10;
      samples = 10 * (sector_input_beats[sector_total] - 1) + last_count;
      sector_windows[sector_total] = (samples + 1023) / 1024;
      sector_total++;
    end
    if (sector_total == 0) begin
      fail({"no sectors in ", prefix, "_sectors.hex"});
    end
    $display("case %s: %0d sectors, %0d input beats, %0d output beats", case_name, sector_total, input_position, output_position);
  endtask

  // stream bookkeeping
  bit attempt_started [MAX_ATTEMPTS];
  bit attempt_done [MAX_ATTEMPTS];
  bit attempt_dropped [MAX_ATTEMPTS];
  int driver_attempt = 0;
  int driver_beat = 0;
  bit beat_accepted = 1'b0;
  int output_attempt = 0;
  int output_beat = 0;
  int beats_checked = 0;
  int sectors_matched = 0;
  int windows_matched = 0;
  int attempts_dropped = 0;
  realtime stream_progress = 0.0;
  realtime longest_gap = 0.0;

  function automatic int attempt_sector(input int attempt);
    attempt_sector = attempt % sector_total;
  endfunction

  function automatic void drop_in_flight();
    for (int a = 0; a < MAX_ATTEMPTS; a++) begin
      if (attempt_started[a] && !attempt_done[a] && !attempt_dropped[a]) begin
        attempt_dropped[a] = 1'b1;
        attempts_dropped++;
      end
    end
  endfunction

  task automatic note_input_beat();
    if (driver_attempt >= MAX_ATTEMPTS) begin
      fail("too many sector attempts");
    end else begin
      attempt_started[driver_attempt] = 1'b1;
      beat_accepted = 1'b1;
    end
  endtask

  task automatic check_output_beat();
    int s;
    logic [64:0] expected;
    logic [64:0] got;

    while (attempt_dropped[output_attempt]) begin
      output_attempt++;
      output_beat = 0;
    end
    got = {out_tlast, out_tdata};
    if (!attempt_started[output_attempt]) begin
      fail($sformatf("output beat %017h taken with no sector in flight", got));
    end else begin
      s = attempt_sector(output_attempt);
      expected = output_beats[sector_output_first[s] + output_beat];
      if (got !== expected) begin
        fail($sformatf("sector %0d (attempt %0d) output beat %0d of %0d: expected %017h, got %017h",
                       s, output_attempt, output_beat, sector_output_beats[s], expected, got));
      end
      beats_checked++;
      output_beat++;
      if (out_tlast) begin
        attempt_done[output_attempt] = 1'b1;
        sectors_matched++;
        windows_matched += sector_windows[s];
        output_attempt++;
        output_beat = 0;
      end
    end
  endtask

  // A core reset reaches the ports at the second clk_bm edge after it falls,
  // so beats still pass at the first two. A sector open at the output then is
  // followed by one closing beat.
  int core_edges_left = 0;
  logic ports_closed = 1'b0;
  logic output_open = 1'b0;
  logic closing = 1'b0;
  int closing_beats = 0;

  // done_irq for three clk_bm cycles after each last beat, never after a closing beat
  int done_left = 0;
  int done_pulses = 0;
  logic done_expected;

  always @(negedge core_reset_n) if (core_edges_left == 0) core_edges_left = 2;

  always @(posedge clk_bm) begin
    if (streaming) begin
      done_expected = done_left > 0;
      if (done_irq !== done_expected) begin
        fail($sformatf("done_irq %b, expected %b with %0d cycles of the pulse left", done_irq, done_expected, done_left));
      end
      if (done_left > 0) done_left--;

      if (ports_closed && (in_tready !== 1'b0 || out_tvalid !== 1'b0)) begin
        fail($sformatf("in_tready %b and out_tvalid %b in the core reset", in_tready, out_tvalid));
      end
      if (in_tvalid && in_tready && !ports_closed) note_input_beat();
      if (out_tvalid && out_tready && !ports_closed) begin
        if (closing) begin
          if ({out_tlast, out_tdata} !== {1'b1, 64'h0}) begin
            fail($sformatf("closing beat after the core reset is %017h", {out_tlast, out_tdata}));
          end
          closing = 1'b0;
          output_open = 1'b0;
          closing_beats++;
        end else begin
          output_open = !out_tlast;
          check_output_beat();
          if (out_tlast) begin
            done_left = 3;
            done_pulses++;
          end
        end
        stream_progress = $realtime;
      end

      if (!core_reset_n) stream_progress = $realtime;
      if ($realtime - stream_progress > longest_gap) longest_gap = $realtime - stream_progress;
      if ($realtime - stream_progress > STREAM_GAP) begin
        fail($sformatf("no output beat for %0.1f ns", $realtime - stream_progress));
        stream_progress = $realtime;
      end
    end

    // the reset reaches the ports after this edge's transfers
    if (core_edges_left > 0) begin
      core_edges_left--;
      if (core_edges_left == 0) begin
        drop_in_flight();
        if (output_open) closing = 1'b1;
        ports_closed = 1'b1;
      end
    end
    if (core_reset_n && core_edges_left == 0) ports_closed = 1'b0;
  end

  task automatic bm_step();
    @(posedge clk_bm);
    #(INPUT_DELAY);
  endtask

  // the sectors of the case go in again and again without a gap, until the drain
  logic draining = 1'b0;
  logic input_stopped = 1'b0;

  task automatic drive_input();
    int s;
    logic [64:0] beat;
    while (!draining) begin
      s = attempt_sector(driver_attempt);
      driver_beat = 0;
      while (driver_beat < sector_input_beats[s]) begin
        beat = input_beats[sector_input_first[s] + driver_beat];
        in_tdata = beat[63:0];
        in_tlast = beat[64];
        in_tvalid = 1'b1;
        bm_step();
        if (beat_accepted) begin
          beat_accepted = 1'b0;
          driver_beat++;
        end
      end
      driver_attempt++;
    end
    in_tvalid = 1'b0;
    in_tlast = 1'b0;
    input_stopped = 1'b1;
  endtask

  function automatic int sectors_in_flight();
    sectors_in_flight = 0;
    for (int a = 0; a < driver_attempt; a++) begin
      if (!attempt_done[a] && !attempt_dropped[a]) sectors_in_flight++;
    end
  endfunction

  // every sector sent comes out whole, or was dropped by a core reset
  task automatic drain();
    realtime deadline;
    draining = 1'b1;
    wait (input_stopped);
    deadline = $realtime + 2 * STREAM_GAP;
    while (sectors_in_flight() > 0 && $realtime < deadline) @(posedge clk_bm);
    if (sectors_in_flight() > 0) begin
      fail($sformatf("%0d sectors still in flight %0.1f ns after the input stopped", sectors_in_flight(), 2 * STREAM_GAP));
    end
    repeat (5) @(posedge clk_bm);
  endtask

  // stimulus
  int ch_to_ref = 0;
  int ref_to_ch = 0;
  int reversals = 0;
  int resets = 0;
  int switching_cycles = 0;
  int select_changes;
  int resets_before;
  logic run_switch;
  logic run_test;
  int choice;

  // a core reset starts just after a clk_bm edge, so that it reaches the ports at the second one after
  task automatic pulse_reset(input real width);
    if (streaming) begin
      @(posedge clk_bm);
      #(uniform(1.0, 5.0));
    end
    in_reset = 1'b1;
    core_reset_n = 1'b0;
    #(width);
    core_reset_n = 1'b1;
    in_reset = 1'b0;
    settle();
    resets++;
  endtask

  task automatic switch_run();
    rate_select = $random(seed);
    #(uniform(50.0, 150.0));
    bm_reset_n = 1'b1;
    cfg_reset_n = 1'b1;
    core_reset_n = 1'b1;
    in_reset = 1'b0;
    measuring = 1'b1;
    settle();
    load_case();
    if (sector_total > 0) begin
      out_tready = 1'b1;
      streaming = 1'b1;
      fork
        drive_input();
      join_none
    end
    while (ch_to_ref < SWITCHES_EACH_WAY || ref_to_ch < SWITCHES_EACH_WAY) begin
      #(uniform(150.0, 4600.0));
      choice = $unsigned($random(seed)) % 100;
      if (choice < 30) begin
        rate_select = ~rate_select;
        settle();
        #(REVERSAL_HOLD);
        rate_select = ~rate_select;
        settle();
        reversals++;
      end else if (choice < 33 && resets < RESET_PULSES) begin
        pulse_reset(uniform(5.0, 200.0));
      end else begin
        rate_select = ~rate_select;
        settle();
        if (rate_select) begin
          ch_to_ref++;
        end else begin
          ref_to_ch++;
        end
      end
    end
    #(uniform(300.0, 600.0));

    // clk_ch stops on clk_ref, with a reset while it is stopped
    if (!rate_select) begin
      rate_select = 1'b1;
      settle();
      ch_to_ref++;
    end
    #(uniform(300.0, 600.0));
    ch_running = 1'b0;
    #(uniform(200.0, 400.0));
    pulse_reset(uniform(5.0, 200.0));
    #(uniform(300.0, 600.0));
    ch_running = 1'b1;
    #(uniform(100.0, 200.0));
    rate_select = 1'b0;
    settle();
    ref_to_ch++;
    #(uniform(300.0, 600.0));
    switching_cycles = point_cycles[0];
    if (sector_total > 0) drain();
    streaming = 1'b0;
  endtask

  task automatic test_run();
    test_mode = 1'b1;
    #(uniform(50.0, 150.0));
    core_reset_n = 1'b1;
    bm_reset_n = 1'b1;
    cfg_reset_n = 1'b1;
    measuring = 1'b1;
    while (scan_edges_compared < TEST_MODE_CYCLES) begin
      #(uniform(200.0, 3000.0));
      choice = $unsigned($random(seed)) % 10;
      if (choice < 2) begin
        core_reset_n = 1'b0;
        #(uniform(5.0, 200.0));
        core_reset_n = 1'b1;
        resets++;
      end else if (choice < 4) begin
        scan_enable = ~scan_enable;
      end else begin
        rate_select = ~rate_select;
        if (rate_select) begin
          ch_to_ref++;
        end else begin
          ref_to_ch++;
        end
      end
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    first_seed = seed;
    void'($value$plusargs("mode=%s", mode));
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $sdf_annotate(sdf_file, dut);
    end
    void'($value$plusargs("cases=%s", case_directory));
    void'($value$plusargs("case=%s", case_name));
    ch_phase = uniform(0.0, CH_PERIOD);
    ref_phase = uniform(0.0, REF_PERIOD);
    scan_phase = uniform(0.0, SCAN_PERIOD);
    bm_phase = uniform(0.0, BM_PERIOD);
    cfg_phase = uniform(0.0, CFG_PERIOD);
    started = 1'b1;
    $display("mode %s, seed %0d, phases clk_ch %0.3f ns, clk_ref %0.3f ns, scan_clk %0.3f ns",
             mode, first_seed, ch_phase, ref_phase, scan_phase);
    run_switch = mode == "switch" || mode == "both";
    run_test = mode == "test" || mode == "both";
    if (!run_switch && !run_test) begin
      fail($sformatf("unknown mode %s", mode));
    end
    if (run_switch) begin
      mode = "switch";
      switch_run();
      $display("switchovers requested: %0d clk_ch to clk_ref, %0d clk_ref to clk_ch", ch_to_ref, ref_to_ch);
      $display("switchovers seen on clk_core: %0d clk_ch to clk_ref, %0d clk_ref to clk_ch", ch_to_ref_seen, ref_to_ch_seen);
      $display("reversals after %0.1f ns: %0d, resets: %0d, settled selects checked: %0d", REVERSAL_HOLD, reversals, resets, settled_checked);
      $display("longest switch from a settled select: %0.3f ns to the new enable, %0.3f ns to the first core edge",
               longest_enable, longest_switch);
      $display("core cycles while switching: %0d, in all: %0d", switching_cycles, point_cycles[0]);
      for (int p = 0; p < POINTS; p++) begin
        $display("%s: %0d cycles, shortest high pulse %0.3f ns, shortest low pulse %0.3f ns",
                 point_names[p], point_cycles[p], shortest_high[p], shortest_low[p]);
      end
      $display("source to clk_core: %0.3f to %0.3f ns, clk_core to leaf_clock: %0.3f to %0.3f ns",
               mux_delay_low, mux_delay_high, leaf_latency_low, leaf_latency_high);
      $display("stream: %0d sectors sent, %0d matched (%0d windows), %0d dropped by resets, %0d output beats checked, %0d closing beats, %0d done_irq pulses, longest wait for a beat %0.1f ns",
               driver_attempt, sectors_matched, windows_matched, attempts_dropped, beats_checked, closing_beats, done_pulses, longest_gap);
      if (ch_to_ref_seen < SWITCHES_EACH_WAY || ref_to_ch_seen < SWITCHES_EACH_WAY) begin
        fail("fewer switchovers seen on clk_core than requested");
      end
      if (switching_cycles > SWITCHING_CYCLES) begin
        fail($sformatf("%0d core cycles for the switchovers, more than %0d", switching_cycles, SWITCHING_CYCLES));
      end
      for (int p = 1; p < POINTS; p++) begin
        if (point_cycles[p] == 0) begin
          fail($sformatf("%s never toggled", point_names[p]));
        end
      end
      if (sectors_matched == 0) begin
        fail("no sector came out whole");
      end
    end
    if (run_test) begin
      // the functional gates close within a source cycle of test_mode, and
      // that change is no timed event, so pulses are measured afresh after it
      if (run_switch) begin
        mode = "none";
        judging = 1'b0;
        test_mode = 1'b1;
        #(200.0);
        for (int p = 0; p < POINTS; p++) begin
          point_change[p] = -1.0;
          shortest_high[p] = 1.0e9;
          shortest_low[p] = 1.0e9;
        end
        judging = 1'b1;
        $display("entry into test mode with both sources running: shortest pulse %0.3f ns, not judged", entry_shortest);
      end
      mode = "test";
      select_changes = ch_to_ref + ref_to_ch;
      resets_before = resets;
      test_run();
      $display("test mode: %0d scan_clk cycles compared, select changes %0d, resets %0d",
               scan_edges_compared, ch_to_ref + ref_to_ch - select_changes, resets - resets_before);
      for (int p = 0; p < POINTS; p++) begin
        $display("%s in test mode: shortest high pulse %0.3f ns, shortest low pulse %0.3f ns",
                 point_names[p], shortest_high[p], shortest_low[p]);
      end
      if (scan_edges_compared < TEST_MODE_CYCLES) begin
        fail("too few scan_clk cycles compared");
      end
    end
    $display("errors: %0d", errors);
    if (errors == 0) begin
      $display("MUX PASS");
      $finish;
    end else begin
      $display("MUX FAIL");
      $fatal(1, "clock mux check failed");
    end
  end

endmodule
