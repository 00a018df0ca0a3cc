`timescale 1ns/1ps

module retime_engine_tb;

  localparam logic [6:0] NODE_ADDRESS = 7'h05;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_SECTORS = 64;
  localparam int MAX_ATTEMPTS = 256;

  localparam real REFERENCE_PERIOD = 20.0;
  localparam real BM_PERIOD = 15.0;
  localparam real CFG_PERIOD = 50.0;
  localparam real SCAN_PERIOD = 40.0;

  // a capture reaches the register file within 8 clk_cfg cycles, plus one for sampling
  localparam real CAPTURE_LATENCY = 9 * CFG_PERIOD;
  // the status registers hold the core's last snapshot again this long after a clk_cfg reset ends
  localparam real STATUS_RESTORE = 20 * CFG_PERIOD;
  // a write reaches the core within 4 clk_cfg and 4 core cycles
  localparam real CONFIG_MARGIN = 8 * CFG_PERIOD;
  localparam real COPY_MARGIN = 12 * CFG_PERIOD;
  // switch within 3 + 3 source cycles, status within 3 clk_cfg cycles
  localparam real CLOCK_SETTLE = 600.0;
  localparam real NEVER = 1.0e15;

  localparam logic [7:0] NOMINAL_FREQUENCY = 8'h00;
  localparam logic [7:0] LOOP_GAINS = 8'h01;
  localparam logic [7:0] SLICER_THRESHOLD = 8'h02;
  localparam logic [7:0] CLOCK_STATUS = 8'h10;
  localparam logic [7:0] SECTOR_COUNT = 8'h11;
  localparam logic [7:0] SAMPLE_COUNT = 8'h12;
  localparam logic [7:0] SLIP_COUNT = 8'h13;

  localparam int CORE = 0;
  localparam int BM = 1;
  localparam int CFG = 2;

  typedef struct packed {
    logic [6:0]  node;
    logic        write;
    logic [7:0]  address;
    logic [15:0] data;
  } frame_t;

  // ports
  logic        clk_ch = 1'b0;
  logic        clk_ref = 1'b0;
  logic        rate_select = 1'b0;
  logic        core_reset_n = 1'b1;
  logic        clk_bm = 1'b0;
  logic        bm_reset_n = 1'b1;
  logic [63:0] in_tdata = '0;
  logic        in_tvalid = 1'b0;
  logic        in_tlast = 1'b0;
  logic        in_tready;
  logic [63:0] out_tdata;
  logic        out_tvalid;
  logic        out_tlast;
  logic        out_tready = 1'b0;
  logic        done_irq;
  logic        clk_cfg = 1'b0;
  logic        cfg_reset_n = 1'b1;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_enable = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // bench clocks, which follow scan_clk in test mode as the engine's trees do
  logic        bm_clock;
  logic        cfg_clock;

  assign bm_clock = test_mode ? scan_clk : clk_bm;
  assign cfg_clock = test_mode ? scan_clk : clk_cfg;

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

  // monitors
  logic closing_due;
  logic stream_failed;
  int ring_read_count;
  logic [15:0] ring_read_value;
  logic ring_failed;

  stream_monitor u_stream_monitor (
    .clock        (bm_clock),
    .core_reset_n (core_reset_n),
    .bm_reset_n   (bm_reset_n),
    .in_tready    (in_tready),
    .out_tdata    (out_tdata),
    .out_tvalid   (out_tvalid),
    .out_tlast    (out_tlast),
    .out_tready   (out_tready),
    .done_irq     (done_irq),
    .quiet        (bench_failed),
    .closing_due  (closing_due),
    .failed       (stream_failed)
  );

  ring_monitor u_ring_monitor (
    .clock         (cfg_clock),
    .reset_n       (cfg_reset_n),
    .release_edges (test_mode ? 1 : 4),
    .in_data       (ring_in_data),
    .in_frame      (ring_in_frame),
    .out_data      (ring_out_data),
    .out_frame     (ring_out_frame),
    .quiet         (bench_failed),
    .read_count    (ring_read_count),
    .read_value    (ring_read_value),
    .failed        (ring_failed)
  );

  bit bench_failed = 1'b0;

  // run settings
  string test_name = "workload";
  int unsigned seed_state;
  string case_name = "workload";
  string case_directory = "tests/cases";
  int seed = 1;
  real channel_period = 12.0;
  int input_gap_percent = 0;
  int output_stall_percent = 0;
  bit long_output_stalls = 1'b0;
  // with N above 0, every Nth sector waits until the sectors before it are read back, so those reads are exact
  int readback_spacing = 0;
  bit resend_dropped = 1'b0;
  int ring_traffic = 0;
  // sectors of the case that the run sends, by length, and how often the list is sent
  int shortest_sector = 1;
  int longest_sector = 1 << 30;
  int case_repeats = 1;

  // case data
  logic [64:0] input_beats [MAX_BEATS];
  logic [64:0] output_beats [MAX_BEATS];
  logic [111:0] sector_lines [MAX_SECTORS];
  int sector_total = 0;
  int sector_input_first [MAX_SECTORS];
  int sector_input_beats [MAX_SECTORS];
  int sector_output_first [MAX_SECTORS];
  int sector_output_beats [MAX_SECTORS];
  int sector_samples [MAX_SECTORS];
  logic [15:0] sector_config [MAX_SECTORS][3];
  logic [15:0] sector_final_samples [MAX_SECTORS];
  logic [15:0] sector_final_slips [MAX_SECTORS];
  bit sector_resent [MAX_SECTORS];
  longint total_samples = 0;
  longint queued_samples = 0;

  // attempts: one per sector sent, in the order sent
  int attempt_count = 0;
  int attempt_sector [MAX_ATTEMPTS];
  bit attempt_manual [MAX_ATTEMPTS];
  bit attempt_hold [MAX_ATTEMPTS];
  bit attempt_started [MAX_ATTEMPTS];
  bit attempt_closed [MAX_ATTEMPTS];
  bit attempt_output_started [MAX_ATTEMPTS];
  bit attempt_done [MAX_ATTEMPTS];
  bit attempt_dropped [MAX_ATTEMPTS];
  bit attempt_checked [MAX_ATTEMPTS];
  // offered whatever the registers hold, and compared only if it ran on its own values
  bit attempt_config_set [MAX_ATTEMPTS];
  bit attempt_unchecked [MAX_ATTEMPTS];
  int attempt_epoch [MAX_ATTEMPTS];
  int attempt_beats [MAX_ATTEMPTS];
  int attempt_samples [MAX_ATTEMPTS];
  int attempt_output_taken [MAX_ATTEMPTS];
  realtime attempt_closed_time [MAX_ATTEMPTS];
  realtime attempt_done_time [MAX_ATTEMPTS];
  longint attempt_first_cycle [MAX_ATTEMPTS];
  longint attempt_last_cycle [MAX_ATTEMPTS];

  // stream state
  bit traffic_enabled = 1'b0;
  bit scenario_done = 1'b0;
  bit run_finished = 1'b0;
  bit checking = 1'b0;
  bit ready_forced = 1'b0;
  bit ready_held = 1'b0;
  int driver_attempt = -1;
  int driver_beat = 0;
  bit beat_accepted = 1'b0;
  bit input_abandon = 1'b0;
  int output_attempt = 0;
  int output_beat = 0;
  int core_epoch = 0;
  longint channel_cycles = 0;
  realtime last_progress = 0.0;
  int beats_checked = 0;
  int sectors_matched = 0;
  int attempts_dropped = 0;
  int late_input_beats = 0;
  int late_output_beats = 0;

  // reset and clock state
  bit channel_running = 1'b1;
  int core_edges_left = 0;
  bit core_ports_closed = 1'b0;
  realtime core_assert_time = 0.0;
  realtime core_release_time = NEVER;
  realtime bm_assert_time = -1.0;
  realtime cfg_assert_time = 0.0;
  realtime cfg_release_time = NEVER;
  logic [1:0] clock_expect = 2'b01;
  bit clock_idle_allowed = 1'b0;
  realtime clock_valid_from = NEVER;

  // register state
  logic [15:0] shadow [3];
  realtime config_quiet_from = NEVER;
  bit ring_busy = 1'b0;
  bit ring_driving = 1'b0;
  int ring_waiting = 0;
  int reads_exact = 0;
  int reads_ranged = 0;
  int reads_skipped = 0;
  int clock_reads = 0;
  int switches = 0;

  // failure

  // $finish lets the current time step run on, so later reports are suppressed
  function automatic void fail(input string reason);
    if (bench_failed) return;
    bench_failed = 1'b1;
    $display("FAIL %t: %s", $realtime, reason);
    $display("BENCH FAIL");
    $finish;
  endfunction

  always @(posedge stream_failed or posedge ring_failed) begin
    if (!bench_failed) begin
      bench_failed = 1'b1;
      $display("BENCH FAIL");
      $finish;
    end
  end

  function automatic void note(input string line);
    if (!bench_failed) $display("%t: %s", $realtime, line);
  endfunction

  function automatic logic [15:0] reset_value(input int index);
    case (index)
      0: return 16'h0000;
      1: return 16'h0032;
      default: return 16'h0500;
    endcase
  endfunction

  function automatic int beat_samples(input logic [64:0] beat);
    int count;
    count = int'(beat[63:60]);
    if (!beat[64] || count == 0 || count > 10) return 10;
    return count;
  endfunction

  // case files

  task automatic load_cases();
    string prefix;
    int input_position;
    int output_position;

    prefix = {case_directory, "/", case_name};
    foreach (sector_lines[i]) sector_lines[i] = '1;
    foreach (input_beats[i]) input_beats[i] = '1;
    foreach (output_beats[i]) output_beats[i] = '1;
    $readmemh({prefix, "_sectors.hex"}, sector_lines);
    $readmemh({prefix, "_input.hex"}, input_beats);
    $readmemh({prefix, "_output.hex"}, output_beats);

    sector_total = 0;
    while (sector_total < MAX_SECTORS && sector_lines[sector_total] !== '1) sector_total++;
    if (sector_total == 0) fail({"no sectors in ", prefix, "_sectors.hex"});

    input_position = 0;
    output_position = 0;
    for (int s = 0; s < sector_total; s++) begin
      sector_input_beats[s] = int'(sector_lines[s][111:96]);
      sector_output_beats[s] = int'(sector_lines[s][95:80]);
      sector_config[s][0] = sector_lines[s][79:64];
      sector_config[s][1] = {8'h00, sector_lines[s][55:48]};
      sector_config[s][2] = sector_lines[s][47:32];
      sector_final_samples[s] = sector_lines[s][31:16];
      sector_final_slips[s] = sector_lines[s][15:0];
      sector_input_first[s] = input_position;
      sector_output_first[s] = output_position;
      sector_resent[s] = 1'b0;
      if (sector_input_beats[s] == 0 || sector_output_beats[s] == 0)
        fail($sformatf("sector %0d of the case has no beats", s));
      input_position += sector_input_beats[s];
      output_position += sector_output_beats[s];
      if (input_position > MAX_BEATS || output_position > MAX_BEATS)
        fail("case is larger than the bench's beat arrays");

      sector_samples[s] = 0;
      for (int b = 0; b < sector_input_beats[s]; b++) begin
        logic [64:0] beat;
        beat = input_beats[sector_input_first[s] + b];
        if (beat[64] !== (b == sector_input_beats[s] - 1))
          fail($sformatf("input beat %0d of sector %0d has in_tlast %b", b, s, beat[64]));
        sector_samples[s] += beat_samples(beat);
      end
      for (int b = 0; b < sector_output_beats[s]; b++)
        if (output_beats[sector_output_first[s] + b][64] !== (b == sector_output_beats[s] - 1))
          fail($sformatf("output beat %0d of sector %0d has out_tlast %b", b, s,
                         output_beats[sector_output_first[s] + b][64]));
      if (sector_samples[s][15:0] != sector_final_samples[s])
        fail($sformatf("sector %0d holds %0d samples but its final SAMPLE_COUNT is %0d",
                       s, sector_samples[s], sector_final_samples[s]));
      total_samples += sector_samples[s];
    end
    if (input_position < MAX_BEATS && input_beats[input_position] !== '1)
      fail("input file is longer than the sectors file says");
    if (output_position < MAX_BEATS && output_beats[output_position] !== '1)
      fail("output file is longer than the sectors file says");
    note($sformatf("case %s: %0d sectors, %0d samples, %0d input beats, %0d output beats",
                   case_name, sector_total, total_samples, input_position, output_position));
  endtask

  // attempts

  function automatic void queue_attempt(input int sector);
    int a;
    a = attempt_count;
    if (a >= MAX_ATTEMPTS) fail("too many sector attempts");
    attempt_sector[a] = sector;
    attempt_manual[a] = 1'b0;
    attempt_hold[a] = 1'b0;
    attempt_started[a] = 1'b0;
    attempt_closed[a] = 1'b0;
    attempt_output_started[a] = 1'b0;
    attempt_done[a] = 1'b0;
    attempt_dropped[a] = 1'b0;
    attempt_checked[a] = 1'b0;
    attempt_config_set[a] = 1'b0;
    attempt_unchecked[a] = 1'b0;
    attempt_epoch[a] = -1;
    attempt_beats[a] = 0;
    attempt_samples[a] = 0;
    attempt_output_taken[a] = 0;
    attempt_closed_time[a] = NEVER;
    attempt_done_time[a] = NEVER;
    attempt_first_cycle[a] = 0;
    attempt_last_cycle[a] = 0;
    attempt_count++;
  endfunction

  // every sector in flight at a reset is dropped whole
  function automatic void drop_in_flight();
    for (int a = 0; a < attempt_count; a++)
      if (attempt_started[a] && !attempt_done[a] && !attempt_dropped[a]) begin
        attempt_dropped[a] = 1'b1;
        attempts_dropped++;
        note($sformatf("sector %0d (attempt %0d) dropped by the reset", attempt_sector[a], a));
        if (resend_dropped && !sector_resent[attempt_sector[a]]) begin
          sector_resent[attempt_sector[a]] = 1'b1;
          queue_attempt(attempt_sector[a]);
        end
      end
  endfunction

  function automatic bit config_matches(input int a);
    int s;
    s = attempt_sector[a];
    return shadow[0] == sector_config[s][0] && shadow[1] == sector_config[s][1]
        && shadow[2] == sector_config[s][2];
  endfunction

  function automatic bit attempt_ready(input int a);
    if (!traffic_enabled || a >= attempt_count || attempt_hold[a]) return 1'b0;
    if (!attempt_config_set[a] && (!config_matches(a) || $realtime < config_quiet_from)) return 1'b0;
    if (readback_spacing > 0 && a % readback_spacing == 0)
      for (int b = 0; b < a; b++)
        if (!attempt_dropped[b] && !attempt_checked[b]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit all_finished();
    if (!scenario_done) return 1'b0;
    for (int a = 0; a < attempt_count; a++)
      if (!attempt_dropped[a] && !(attempt_done[a] && attempt_checked[a])) return 1'b0;
    return 1'b1;
  endfunction

  // clocks

  task automatic run_clock(ref logic clock, input real period);
    #($urandom_range(0, int'(period * 1000.0) - 1) / 1000.0);
    forever begin
      clock = 1'b1;
      #(period / 2.0);
      clock = 1'b0;
      #(period / 2.0);
    end
  endtask

  task automatic run_channel_clock();
    #($urandom_range(0, int'(channel_period * 1000.0) - 1) / 1000.0);
    forever begin
      if (channel_running) begin
        clk_ch = 1'b1;
        #(channel_period / 2.0);
        clk_ch = 1'b0;
        #(channel_period / 2.0);
      end else begin
        clk_ch = 1'b0;
        #(channel_period * 0.37);
      end
    end
  endtask

  realtime channel_edge_time = 0.0;
  realtime reference_edge_time = 0.0;

  always @(posedge clk_ch) begin
    channel_cycles++;
    channel_edge_time = $realtime;
  end

  always @(posedge clk_ref) reference_edge_time = $realtime;

  // resets

  // resets are asserted away from the clk_bm edges and from the drive times just after them
  task automatic reset_moment();
    @(posedge bm_clock);
    #(2.0 + $urandom_range(0, 8000) / 1000.0);
  endtask

  task automatic assert_reset(input int kind);
    case (kind)
      CORE: begin
        core_reset_n = 1'b0;
        core_assert_time = $realtime;
        core_release_time = NEVER;
        core_epoch++;
        clock_expect = 2'b10;
        clock_idle_allowed = 1'b1;
        clock_valid_from = $realtime + CLOCK_SETTLE;
      end
      BM: begin
        bm_reset_n = 1'b0;
        bm_assert_time = $realtime;
        input_abandon = 1'b1;
        drop_in_flight();
      end
      default: begin
        cfg_reset_n = 1'b0;
        cfg_assert_time = $realtime;
        cfg_release_time = NEVER;
        for (int i = 0; i < 3; i++) shadow[i] = reset_value(i);
        config_quiet_from = NEVER;
        clock_valid_from = NEVER;
      end
    endcase
    note({kind == CORE ? "core_reset_n" : kind == BM ? "bm_reset_n" : "cfg_reset_n", " asserted"});
  endtask

  task automatic release_reset(input int kind);
    case (kind)
      CORE: begin
        core_reset_n = 1'b1;
        core_release_time = $realtime;
        clock_expect = rate_select ? 2'b10 : 2'b01;
        clock_idle_allowed = 1'b0;
        clock_valid_from = $realtime + CLOCK_SETTLE;
        if (shadow[0] != reset_value(0) || shadow[1] != reset_value(1) || shadow[2] != reset_value(2))
          config_quiet_from = $realtime + COPY_MARGIN;
      end
      BM: bm_reset_n = 1'b1;
      default: begin
        cfg_reset_n = 1'b1;
        cfg_release_time = $realtime;
        config_quiet_from = $realtime + COPY_MARGIN;
        clock_valid_from = $realtime + 6 * CFG_PERIOD;
        if (core_release_time != NEVER && core_release_time + CLOCK_SETTLE > clock_valid_from)
          clock_valid_from = core_release_time + CLOCK_SETTLE;
      end
    endcase
    note({kind == CORE ? "core_reset_n" : kind == BM ? "bm_reset_n" : "cfg_reset_n", " released"});
  endtask

  // the input buffer is empty after a core reset, so in_tready must be high four clk_bm edges
  // after the release unless another reset has come
  always @(posedge core_reset_n) begin
    realtime released;
    released = $realtime;
    if (checking && !test_mode) begin
      repeat (4) @(posedge bm_clock);
      #0.5;
      if (core_reset_n && bm_reset_n && core_assert_time < released && bm_assert_time < released
          && in_tready !== 1'b1)
        fail($sformatf("in_tready is %b four clk_bm edges after core_reset_n rose at %0.3f ns",
                       in_tready, released));
    end
  end

  task automatic pulse_reset(input int kind, input real width, input int unhold);
    reset_moment();
    assert_reset(kind);
    if (unhold >= 0 && unhold < attempt_count) attempt_hold[unhold] = 1'b0;
    #(width);
    release_reset(kind);
  endtask

  // every reset is asserted with an edge just after time zero, because the simulator applies an
  // asynchronous reset only on that edge or a clock edge, and the mux can stop the core clock first
  initial begin
    #0.1;
    core_reset_n = 1'b0;
    bm_reset_n = 1'b0;
    cfg_reset_n = 1'b0;
  end

  task automatic release_initial_resets();
    fork
      begin #(300.0 + $urandom_range(0, 400000) / 1000.0); release_reset(CORE); end
      begin #(300.0 + $urandom_range(0, 400000) / 1000.0); release_reset(BM); end
      begin #(300.0 + $urandom_range(0, 400000) / 1000.0); release_reset(CFG); end
    join
    // the node must be out of its reset synchronizer before the first frame
    repeat (12) @(posedge cfg_clock);
  endtask

  // stream bookkeeping at each clk_bm edge

  function automatic void note_input_beat();
    int a;
    logic [64:0] beat;
    a = driver_attempt;
    if (a < 0) fail("in_tready accepted a beat that the bench did not offer");
    beat = input_beats[sector_input_first[attempt_sector[a]] + driver_beat];
    if (!attempt_started[a]) begin
      attempt_started[a] = 1'b1;
      // a sector that starts while the core reset is on its way to the ports never reaches the core
      attempt_epoch[a] = core_edges_left > 0 ? core_epoch - 1 : core_epoch;
      attempt_first_cycle[a] = channel_cycles;
    end
    attempt_beats[a]++;
    attempt_samples[a] += beat_samples(beat);
    if (beat[64]) begin
      attempt_closed[a] = 1'b1;
      attempt_closed_time[a] = $realtime;
    end
    beat_accepted = 1'b1;
    last_progress = $realtime;
  endfunction

  function automatic void check_output_beat();
    int a;
    int s;
    logic [64:0] expected;
    logic [64:0] got;

    while (output_attempt < attempt_count && attempt_dropped[output_attempt]) begin
      output_attempt++;
      output_beat = 0;
    end
    got = {out_tlast, out_tdata};
    a = output_attempt;
    if (a >= attempt_count || !attempt_started[a])
      fail($sformatf("output beat %017h taken with no sector in flight", got));
    s = attempt_sector[a];
    expected = output_beats[sector_output_first[s] + output_beat];
    if (got !== expected && !attempt_unchecked[a])
      fail($sformatf("sector %0d (attempt %0d) output beat %0d of %0d: expected %017h, got %017h",
                     s, a, output_beat, sector_output_beats[s], expected, got));
    attempt_output_started[a] = 1'b1;
    output_beat++;
    attempt_output_taken[a] = output_beat;
    beats_checked++;
    last_progress = $realtime;
    if (out_tlast) begin
      attempt_done[a] = 1'b1;
      attempt_done_time[a] = $realtime;
      attempt_last_cycle[a] = channel_cycles;
      if (attempt_unchecked[a]) begin
        note($sformatf("sector %0d (attempt %0d) ended unchecked, %0d beats", s, a, output_beat));
      end else begin
        sectors_matched++;
        note($sformatf("sector %0d (attempt %0d) matched, %0d beats", s, a, output_beat));
      end
      output_attempt++;
      output_beat = 0;
    end
  endfunction

  // beats still pass at the first two clk_bm edges after core_reset_n falls, and the sectors
  // in flight after the second are dropped
  always @(negedge core_reset_n) if (core_edges_left == 0) core_edges_left = 2;

  always @(posedge bm_clock) begin
    if (checking) begin
      check_pulse_quiet();
      if (in_tvalid && in_tready) begin
        note_input_beat();
        if (core_edges_left > 0) begin
          late_input_beats++;
          if (in_tlast) note("in_tlast taken after core_reset_n fell");
        end
      end
      if (out_tvalid && out_tready && !closing_due && !core_ports_closed && bm_reset_n) begin
        check_output_beat();
        if (core_edges_left > 0) begin
          late_output_beats++;
          if (out_tlast) note("out_tlast taken after core_reset_n fell");
        end
      end
    end
    if (core_edges_left > 0) begin
      core_edges_left--;
      if (core_edges_left == 0) begin
        core_ports_closed = 1'b1;
        drop_in_flight();
      end
    end
    if (core_reset_n && core_edges_left == 0) core_ports_closed = 1'b0;
  end

  // The status counters' enables come from core flops, so they move only in the time step of
  // a core clock edge. A clk_bm reset must reach them through core edges too, and only
  // core_reset_n acts on them at once. Test mode is left out, because its resets act directly.
  // The check looks inside the design, so only the reset check's own build defines
  // INTERNAL_PROBES.
`ifdef INTERNAL_PROBES
  realtime core_edge_time = -1.0;

  always @(posedge dut.clk_core) core_edge_time = $realtime;

  always @(dut.u_sequencer.sector_end_write or dut.u_sequencer.accept or dut.u_sequencer.first_sample
           or dut.u_sequencer.rotate or dut.u_sequencer.status_capture
           or dut.u_packer.fifo_valid or dut.u_output_fifo.write_ready) begin
    if (checking && !test_mode && core_reset_n)
      assert ($realtime == core_edge_time)
      else fail($sformatf("status enables moved between core clock edges: sector_end_write %b accept %b first_sample %b rotate %b status_capture %b packer valid %b output buffer ready %b",
                          dut.u_sequencer.sector_end_write, dut.u_sequencer.accept, dut.u_sequencer.first_sample,
                          dut.u_sequencer.rotate, dut.u_sequencer.status_capture, dut.u_packer.fifo_valid,
                          dut.u_output_fifo.write_ready));
  end
`endif

  // input stream

  task automatic bm_step();
    @(posedge bm_clock);
    #1.0;
  endtask

  // the buffer manager restarts at a sector boundary after its own reset
  function automatic bit abandoned(input int a);
    if (!input_abandon) return 1'b0;
    input_abandon = 1'b0;
    return attempt_started[a] && !attempt_closed[a];
  endfunction

  task automatic send_attempt(input int a);
    int s;
    logic [64:0] beat;
    s = attempt_sector[a];
    driver_attempt = a;
    driver_beat = 0;
    while (driver_beat < sector_input_beats[s]) begin
      if (!in_tvalid && input_gap_percent > 0 && $urandom_range(0, 99) < input_gap_percent) begin
        repeat ($urandom_range(1, 8)) begin
          in_tdata = {$urandom, $urandom};
          bm_step();
          if (abandoned(a)) return;
        end
      end
      beat = input_beats[sector_input_first[s] + driver_beat];
      in_tdata = beat[63:0];
      in_tlast = beat[64];
      in_tvalid = 1'b1;
      bm_step();
      if (beat_accepted) begin
        beat_accepted = 1'b0;
        driver_beat++;
        in_tvalid = 1'b0;
      end
      if (abandoned(a)) begin
        in_tvalid = 1'b0;
        return;
      end
    end
  endtask

  task automatic drive_input();
    int a;
    a = 0;
    forever begin
      in_tvalid = 1'b0;
      in_tlast = 1'b0;
      while (!attempt_ready(a)) begin
        in_tdata = {$urandom, $urandom};
        input_abandon = 1'b0;
        bm_step();
      end
      send_attempt(a);
      a++;
    end
  endtask

  // out_tready moves later in the cycle than in_tvalid, so that in_tready is seen against in_tvalid alone
  task automatic drive_output_ready();
    forever begin
      @(posedge bm_clock);
      #3.0;
      if (ready_held) begin
        out_tready = 1'b0;
      end else if (ready_forced || output_stall_percent == 0) begin
        out_tready = 1'b1;
      end else if (long_output_stalls && $urandom_range(0, 1999) == 0) begin
        out_tready = 1'b0;
        repeat ($urandom_range(100, 400)) @(posedge bm_clock);
        #3.0;
      end else begin
        out_tready = $urandom_range(0, 99) >= output_stall_percent;
      end
    end
  endtask

  // register ring

  task automatic ring_acquire();
    ring_waiting++;
    while (ring_busy || !cfg_reset_n || $realtime < cfg_release_time + 6 * CFG_PERIOD)
      @(posedge cfg_clock);
    ring_busy = 1'b1;
    ring_waiting--;
  endtask

  task automatic ring_release();
    ring_busy = 1'b0;
  endtask

  function automatic frame_t read_frame(input logic [7:0] address);
    return '{node: NODE_ADDRESS, write: 1'b0, address: address, data: 16'($urandom)};
  endfunction

  function automatic frame_t write_frame(input logic [7:0] address, input logic [15:0] data);
    return '{node: NODE_ADDRESS, write: 1'b1, address: address, data: data};
  endfunction

  function automatic frame_t foreign_frame();
    logic [6:0] node;
    do node = 7'($urandom); while (node == NODE_ADDRESS);
    return '{node: node, write: 1'($urandom), address: 8'($urandom_range(0, 3) == 0 ? $urandom_range(0, 2) : $urandom),
             data: 16'($urandom)};
  endfunction

  function automatic void note_write(input frame_t frame);
    if (frame.node != NODE_ADDRESS || !frame.write || frame.address > SLICER_THRESHOLD) return;
    shadow[frame.address[1:0]] = frame.address == LOOP_GAINS ? {8'h00, frame.data[7:0]} : frame.data;
    if (config_quiet_from < $realtime + CONFIG_MARGIN) config_quiet_from = $realtime + CONFIG_MARGIN;
  endfunction

  // frames of one group follow each other with the frame flag held high
  task automatic ring_send(input frame_t frames [$], output logic [15:0] values [$], output realtime started);
    int expected_reads;
    int base;
    expected_reads = 0;
    foreach (frames[i]) if (frames[i].node == NODE_ADDRESS && !frames[i].write) expected_reads++;
    values = {};
    ring_driving = 1'b1;
    @(posedge cfg_clock);
    #1.0;
    base = ring_read_count;
    started = $realtime;
    foreach (frames[i]) begin
      for (int b = 0; b < 4; b++) begin
        ring_in_frame = 1'b1;
        case (b)
          0: ring_in_data = {frames[i].node, frames[i].write};
          1: ring_in_data = frames[i].address;
          2: ring_in_data = frames[i].data[15:8];
          default: ring_in_data = frames[i].data[7:0];
        endcase
        @(posedge cfg_clock);
        #1.0;
        if (ring_read_count - base > values.size()) values.push_back(ring_read_value);
      end
      note_write(frames[i]);
    end
    ring_in_frame = 1'b0;
    ring_in_data = 8'($urandom);
    repeat (3) begin
      @(posedge cfg_clock);
      #1.0;
      if (ring_read_count - base > values.size()) values.push_back(ring_read_value);
    end
    ring_driving = 1'b0;
    if (values.size() != expected_reads || ring_read_count - base != expected_reads)
      fail($sformatf("%0d read frames for the node gave %0d answers", expected_reads, ring_read_count - base));
  endtask

  // counter values that a read may return, from what the bench has seen of the streams
  function automatic void check_count(input logic [7:0] address, input logic [15:0] value, input realtime started);
    int settled;
    bit cfg_zero;
    bit zero_allowed;
    bit candidates;
    bit allowed;
    bit exact;
    int low;
    int high;
    int slip_limit;
    bit slips_unknown;
    logic [15:0] expected;
    real zeros_due;

    // After a core reset the registers show older values until the zeros arrive, 30 core cycles
    // and 4 clk_cfg cycles after the core clock resumes, which takes up to 4 clk_ref and 6 clk_ch
    // cycles. The core cycles are counted at the slower clk_ref, plus a clk_cfg cycle for sampling.
    zeros_due = 34 * REFERENCE_PERIOD + 6 * channel_period + 5 * CFG_PERIOD;
    if (!core_reset_n || core_assert_time >= started - CAPTURE_LATENCY
        || core_release_time >= started - zeros_due) begin
      reads_skipped++;
      return;
    end

    // latest sector whose end capture has surely reached the register file
    settled = -1;
    for (int a = 0; a < attempt_count; a++)
      if (attempt_epoch[a] == core_epoch && attempt_done[a]
          && attempt_done_time[a] <= started - CAPTURE_LATENCY)
        settled = a;
    // the end capture falls somewhere between in_tlast and the last beat taken, and a clk_cfg
    // reset clears the registers until the core sends its snapshot again
    cfg_zero = settled >= 0 && cfg_assert_time > attempt_closed_time[settled]
               && started < cfg_release_time + STATUS_RESTORE;
    zero_allowed = settled < 0 || cfg_zero;

    // a sector that did not run on its own values has no known slip count
    candidates = 1'b0;
    slip_limit = 0;
    slips_unknown = settled >= 0 && attempt_unchecked[settled];
    low = 0;
    high = 0;
    for (int a = 0; a < attempt_count; a++) begin
      if (attempt_epoch[a] != core_epoch || !attempt_started[a]) continue;
      if (attempt_done[a] && attempt_done_time[a] <= started - CAPTURE_LATENCY) low++;
      if (attempt_closed[a]) high++;
      if (a > settled) begin
        candidates = 1'b1;
        if (attempt_unchecked[a]) slips_unknown = 1'b1;
        if (sector_final_slips[attempt_sector[a]] > slip_limit)
          slip_limit = sector_final_slips[attempt_sector[a]];
      end
    end

    allowed = 1'b0;
    exact = !candidates && !cfg_zero;
    case (address)
      SECTOR_COUNT: begin
        allowed = (value >= low && value <= high) || (zero_allowed && value == 0);
        expected = 16'(low);
      end
      SAMPLE_COUNT: begin
        expected = settled >= 0 ? sector_final_samples[attempt_sector[settled]] : 16'h0;
        if (settled >= 0 && value == expected) allowed = 1'b1;
        if ((zero_allowed || candidates) && value == 0) allowed = 1'b1;
        for (int a = settled + 1; a < attempt_count; a++) begin
          int s;
          if (attempt_epoch[a] != core_epoch || !attempt_started[a]) continue;
          s = attempt_sector[a];
          if (attempt_closed[a] && value == sector_final_samples[s]) allowed = 1'b1;
          for (int k = 1024; k < sector_samples[s] && k <= attempt_samples[a]; k += 1024)
            if (value == 16'(k)) allowed = 1'b1;
        end
      end
      default: begin
        expected = settled >= 0 ? sector_final_slips[attempt_sector[settled]] : 16'h0;
        if (settled >= 0 && value == expected) allowed = 1'b1;
        if (zero_allowed && value == 0) allowed = 1'b1;
        if (candidates && value <= slip_limit) allowed = 1'b1;
        if (slips_unknown) begin
          allowed = 1'b1;
          exact = 1'b0;
        end
      end
    endcase

    if (!allowed)
      fail($sformatf("register %02h read %04h (%0d), which no capture can hold; last settled sector %0d gives %04h",
                     address, value, value, settled >= 0 ? attempt_sector[settled] : -1, expected));
    if (exact) reads_exact++;
    else reads_ranged++;
  endfunction

  function automatic void check_read(input frame_t frame, input logic [15:0] value, input realtime started);
    case (frame.address)
      NOMINAL_FREQUENCY, LOOP_GAINS, SLICER_THRESHOLD:
        if (value !== shadow[frame.address[1:0]])
          fail($sformatf("register %02h read %04h, expected %04h", frame.address, value, shadow[frame.address[1:0]]));
      CLOCK_STATUS: begin
        if (value[15:2] != 0) fail($sformatf("CLOCK_STATUS read %04h with bits 15:2 set", value));
        // the enables of the blocked branches are left unjudged in test mode
        if (started >= clock_valid_from && !test_mode) begin
          // while the core reset lasts, the clk_ref branch may still be held off
          if (value[1:0] != clock_expect && !(clock_idle_allowed && value[1:0] == 2'b00)) begin
            if (clock_idle_allowed)
              fail($sformatf("CLOCK_STATUS read %02b during the core reset, expected %02b or 00",
                             value[1:0], clock_expect));
            else
              fail($sformatf("CLOCK_STATUS read %02b, expected %02b for the settled clock", value[1:0], clock_expect));
          end
          clock_reads++;
        end
      end
      SECTOR_COUNT, SAMPLE_COUNT, SLIP_COUNT:
        check_count(frame.address, value, started);
      default:
        if (value !== 16'h0) fail($sformatf("unmapped register %02h read %04h", frame.address, value));
    endcase
  endfunction

  task automatic ring_exchange(input frame_t frames [$]);
    logic [15:0] values [$];
    realtime started;
    int r;
    ring_send(frames, values, started);
    r = 0;
    foreach (frames[i])
      if (frames[i].node == NODE_ADDRESS && !frames[i].write) begin
        check_read(frames[i], values[r], started);
        r++;
      end
  endtask

  task automatic ring_transaction(input frame_t frames [$]);
    ring_acquire();
    ring_exchange(frames);
    ring_release();
  endtask

  // a settled CLOCK_STATUS that must be judged, with the ring already held
  task automatic check_clock_status();
    int judged;
    while ($realtime < clock_valid_from) @(posedge cfg_clock);
    judged = clock_reads;
    ring_exchange('{read_frame(CLOCK_STATUS)});
    if (clock_reads == judged) fail("CLOCK_STATUS read could not be judged against a settled clock");
  endtask

  task automatic read_all_registers();
    frame_t frames [$];
    frames = {read_frame(NOMINAL_FREQUENCY), read_frame(LOOP_GAINS), read_frame(SLICER_THRESHOLD),
              read_frame(CLOCK_STATUS), read_frame(SECTOR_COUNT), read_frame(SAMPLE_COUNT),
              read_frame(SLIP_COUNT)};
    ring_exchange(frames);
  endtask

  task automatic drive_ring_idle();
    forever begin
      @(posedge cfg_clock);
      #2.0;
      if (!ring_driving) begin
        ring_in_frame = 1'b0;
        ring_in_data = 8'($urandom);
      end
    end
  endtask

  // configuration of each sector before its first beat

  task automatic configure_sectors();
    forever begin
      int a;
      bit earlier_running;
      frame_t frames [$];

      @(posedge cfg_clock);
      #1.0;
      a = 0;
      while (a < attempt_count && attempt_started[a]) a++;
      if (a >= attempt_count || attempt_manual[a] || !traffic_enabled || config_matches(a)) continue;

      // a write may only reach a sector whose first sample has surely been loaded
      earlier_running = 1'b0;
      for (int b = 0; b < a; b++) begin
        if (!attempt_dropped[b] && !attempt_output_started[b]) earlier_running = 1'b1;
        if (readback_spacing > 0 && a % readback_spacing == 0 && !attempt_dropped[b] && !attempt_checked[b])
          earlier_running = 1'b1;
      end
      if (earlier_running) continue;

      ring_acquire();
      frames = {};
      for (int i = 0; i < 3; i++)
        if (shadow[i] != sector_config[attempt_sector[a]][i])
          frames.push_back(write_frame(8'(i), i == 1 ? {8'($urandom), sector_config[attempt_sector[a]][1][7:0]}
                                                     : sector_config[attempt_sector[a]][i]));
      for (int i = 0; i < 3; i++) frames.push_back(read_frame(8'(i)));
      note($sformatf("registers set for sector %0d: %04h %04h %04h", attempt_sector[a],
                     sector_config[attempt_sector[a]][0], sector_config[attempt_sector[a]][1],
                     sector_config[attempt_sector[a]][2]));
      ring_exchange(frames);
      ring_release();
    end
  endtask

  // status read back at every sector end

  task automatic read_back_sectors();
    int a;
    a = 0;
    forever begin
      while (!(a < attempt_count && (attempt_done[a] || attempt_dropped[a]))) @(posedge cfg_clock);
      if (attempt_done[a]) begin
        while ($realtime < attempt_done_time[a] + CAPTURE_LATENCY) @(posedge cfg_clock);
        ring_transaction('{read_frame(SECTOR_COUNT), read_frame(SAMPLE_COUNT), read_frame(SLIP_COUNT)});
      end
      attempt_checked[a] = 1'b1;
      a++;
    end
  endtask

  // reads and foreign frames while the ring is otherwise idle

  task automatic ring_background();
    forever begin
      frame_t frames [$];
      int size;
      if (ring_traffic == 2) repeat ($urandom_range(1, 3)) @(posedge cfg_clock);
      else repeat ($urandom_range(40, 160)) @(posedge cfg_clock);
      if (ring_busy || ring_waiting > 0 || !cfg_reset_n || run_finished) continue;
      frames = {};
      size = $urandom_range(1, ring_traffic == 2 ? 8 : 3);
      for (int i = 0; i < size; i++) begin
        int pick;
        pick = $urandom_range(0, 9);
        if (ring_traffic == 2 && pick < 7) frames.push_back(read_frame(SAMPLE_COUNT));
        else if (pick < 3) frames.push_back(foreign_frame());
        else if (pick < 8) frames.push_back(read_frame(8'($urandom_range(0, 6) < 3 ? $urandom_range(0, 2)
                                                                                 : $urandom_range(16, 19))));
        else frames.push_back(read_frame(8'($urandom_range(0, 1) == 0 ? $urandom_range(3, 15)
                                                                      : $urandom_range(20, 255))));
      end
      ring_transaction(frames);
    end
  endtask

  // run scenarios

  task automatic wait_sectors_finished(input int last);
    forever begin
      bit finished;
      finished = 1'b1;
      for (int a = 0; a <= last && a < attempt_count; a++)
        if (!attempt_dropped[a] && !(attempt_done[a] && attempt_checked[a])) finished = 1'b0;
      if (finished) return;
      bm_step();
    end
  endtask

  task automatic stream_resets(input int kind);
    int mid_beats;
    int drain_beats;
    if (sector_total < 8) fail("the reset runs need eight sectors");
    attempt_hold[4] = 1'b1;
    attempt_hold[6] = 1'b1;
    // the second pass of the case is kept for the short core resets
    if (kind == CORE) begin
      if (attempt_count < 2 * sector_total) fail("the reset_core run needs the case twice");
      for (int a = sector_total; a < attempt_count; a++) attempt_hold[a] = 1'b1;
    end
    while (!traffic_enabled) bm_step();

    // in mid-input, often while the previous sector still drains
    mid_beats = sector_input_beats[1] * $urandom_range(20, 80) / 100;
    while (attempt_beats[1] < mid_beats) bm_step();
    pulse_reset(kind, $urandom_range(100, 400), -1);

    // in the drain after in_tlast, with the next sector offered from inside the reset
    drain_beats = $urandom_range(1, sector_output_beats[3] / 2);
    while (!(attempt_closed[3] && (attempt_output_taken[3] >= drain_beats || attempt_done[3]))) bm_step();
    pulse_reset(kind, $urandom_range(100, 400), 4);

    // between sectors, while done_irq is still high
    for (int a = 0; a <= 5; a++)
      while (!attempt_done[a] && !attempt_dropped[a]) bm_step();
    if (kind == CORE) begin
      realtime asserted;
      // the mux must hand the core to clk_ref while the reset lasts
      reset_moment();
      assert_reset(CORE);
      attempt_hold[6] = 1'b0;
      asserted = $realtime;
      ring_acquire();
      check_clock_status();
      ring_release();
      if ($realtime < asserted + 1500.0) #(asserted + 1500.0 - $realtime);
      release_reset(CORE);
      #(CAPTURE_LATENCY + CFG_PERIOD);
      ring_transaction('{read_frame(SECTOR_COUNT), read_frame(SAMPLE_COUNT), read_frame(SLIP_COUNT)});
      ring_acquire();
      check_clock_status();
      ring_release();
      short_core_resets(sector_total);
    end else begin
      pulse_reset(kind, $urandom_range(100, 400), 6);
    end
  endtask

  task automatic junk_writes();
    frame_t frames [$];
    frames = {write_frame(NOMINAL_FREQUENCY, 16'h2a5b), write_frame(LOOP_GAINS, 16'h7c47),
              write_frame(SLICER_THRESHOLD, 16'h0123), read_frame(NOMINAL_FREQUENCY),
              read_frame(LOOP_GAINS), read_frame(SLICER_THRESHOLD)};
    ring_exchange(frames);
  endtask

  task automatic cfg_reset_events();
    if (sector_total < 6) fail("the cfg reset run needs six sectors");
    attempt_hold[2] = 1'b1;
    attempt_hold[5] = 1'b1;
    while (!traffic_enabled) bm_step();

    // between sectors: programmed values are lost and the next sector uses reset values
    wait_sectors_finished(1);
    ring_acquire();
    junk_writes();
    pulse_reset(CFG, $urandom_range(100, 400), -1);
    #(COPY_MARGIN);
    read_all_registers();
    ring_release();
    attempt_hold[2] = 1'b0;

    // in mid-sector: the sector keeps the values it started with
    while (!attempt_output_started[4] && !attempt_dropped[4]) bm_step();
    ring_acquire();
    junk_writes();
    pulse_reset(CFG, $urandom_range(100, 400), -1);
    #(COPY_MARGIN);
    read_all_registers();
    ring_release();
    attempt_hold[5] = 1'b0;
  endtask

  task automatic register_events();
    int target;
    frame_t frames [$];
    int writes;

    // the last sector with programmed values gets its writes before a core reset
    target = sector_total - 1;
    for (int s = 0; s < sector_total; s++)
      if (sector_config[s][0] != reset_value(0) || sector_config[s][1] != reset_value(1)
          || sector_config[s][2] != reset_value(2))
        target = s;
    attempt_manual[target] = 1'b1;
    attempt_hold[target] = 1'b1;

    // read-only and unmapped addresses, and the unused bits of LOOP_GAINS
    while (!cfg_reset_n || $realtime < cfg_release_time + 6 * CFG_PERIOD) @(posedge cfg_clock);
    ring_acquire();
    frames = {write_frame(SECTOR_COUNT, 16'hbeef), write_frame(SAMPLE_COUNT, 16'h1357),
              write_frame(SLIP_COUNT, 16'h2468), write_frame(CLOCK_STATUS, 16'h0003),
              write_frame(8'h03, 16'h5555), write_frame(8'h20, 16'haaaa), write_frame(8'hff, 16'h1234),
              write_frame(LOOP_GAINS, {8'ha5, shadow[1][7:0]})};
    ring_exchange(frames);
    frames = {read_frame(SECTOR_COUNT), read_frame(SAMPLE_COUNT), read_frame(SLIP_COUNT),
              read_frame(CLOCK_STATUS), read_frame(8'h03), read_frame(8'h20), read_frame(8'hff),
              read_frame(LOOP_GAINS)};
    ring_exchange(frames);

    // writes to the configuration addresses with one upper bit set are ignored
    frames = {};
    for (int shift = 2; shift < 8; shift++)
      for (int i = 0; i < 3; i++) frames.push_back(write_frame(8'(i) | 8'(1 << shift), ~shadow[i]));
    for (int i = 0; i < 3; i++) frames.push_back(read_frame(8'(i)));
    for (int shift = 2; shift < 8; shift++)
      for (int i = 0; i < 3; i++) frames.push_back(read_frame(8'(i) | 8'(1 << shift)));
    ring_exchange(frames);
    ring_release();

    // an even number of writes, then a core reset with nothing in flight
    wait_sectors_finished(target - 1);
    ring_acquire();
    frames = {};
    for (int i = 0; i < 3; i++)
      if (shadow[i] != sector_config[target][i]) frames.push_back(write_frame(8'(i), sector_config[target][i]));
    if (frames.size() % 2 == 1) frames.push_front(write_frame(frames[0].address, ~frames[0].data));
    if (frames.size() == 0)
      frames = {write_frame(SLICER_THRESHOLD, ~sector_config[target][2]),
                write_frame(SLICER_THRESHOLD, sector_config[target][2])};
    writes = frames.size();
    ring_exchange(frames);
    ring_release();
    note($sformatf("%0d register writes for sector %0d before a core reset", writes, target));
    pulse_reset(CORE, $urandom_range(100, 300), -1);
    #(CLOCK_SETTLE + CFG_PERIOD);
    ring_acquire();
    read_all_registers();
    ring_release();
    attempt_hold[target] = 1'b0;
  endtask

  task automatic switch_events();
    bit channel_stopped;
    channel_stopped = 1'b0;
    while (!traffic_enabled) bm_step();
    while (!run_finished) begin
      bit long_hold;
      real hold;
      long_hold = $urandom_range(0, 99) < 35;
      hold = long_hold ? $urandom_range(1500, 3000) : $urandom_range(65, 400);
      #($urandom_range(0, 9999) / 1000.0);
      rate_select = !rate_select;
      switches++;
      clock_expect = rate_select ? 2'b10 : 2'b01;
      clock_valid_from = $realtime + CLOCK_SETTLE;
      if (long_hold) begin
        realtime flipped;
        flipped = $realtime;
        ring_acquire();
        check_clock_status();
        ring_release();
        // clk_ch may stop only once the status shows the core settled on clk_ref
        if (rate_select && !channel_stopped) begin
          channel_stopped = 1'b1;
          channel_running = 1'b0;
          #($urandom_range(1000, 2000));
          channel_running = 1'b1;
          repeat (10) @(posedge clk_ch);
        end
        if ($realtime < flipped + hold) #(flipped + hold - $realtime);
      end else begin
        #(hold);
      end
    end
  endtask

  // the select and clk_ch move freely, because the functional branches are blocked in test mode
  task automatic scan_events();
    fork
      forever begin
        @(posedge scan_clk);
        #1.0;
        scan_in = 8'($urandom);
      end
    join_none
    while (!traffic_enabled) bm_step();
    while (!run_finished) begin
      #($urandom_range(2000, 6000));
      rate_select = !rate_select;
      switches++;
      channel_running = $urandom_range(0, 3) != 0;
    end
  endtask

  // status registers across a clk_cfg reset, with the core idle after each sector
  task automatic read_counts(output logic [15:0] values [$], output realtime started);
    ring_send('{read_frame(SECTOR_COUNT), read_frame(SAMPLE_COUNT)}, values, started);
  endtask

  task automatic status_cfg_resets();
    for (int a = 1; a < attempt_count; a++) attempt_hold[a] = 1'b1;
    while (!traffic_enabled) bm_step();
    for (int a = 0; a < attempt_count; a++) begin
      logic [15:0] earlier [$];
      logic [15:0] later [$];
      realtime earlier_started;
      realtime later_started;
      int width;

      attempt_hold[a] = 1'b0;
      wait_sectors_finished(a);
      ring_acquire();
      read_counts(earlier, earlier_started);
      width = $urandom_range(20, 2000);
      pulse_reset(CFG, width, -1);
      repeat (20) @(posedge cfg_clock);
      read_counts(later, later_started);
      ring_release();

      if (later[0] !== earlier[0] || later[1] !== earlier[1])
        fail($sformatf("SECTOR_COUNT %04h and SAMPLE_COUNT %04h after a %0d ns clk_cfg reset, %04h and %04h before",
                       later[0], later[1], width, earlier[0], earlier[1]));
      check_read(read_frame(SECTOR_COUNT), earlier[0], earlier_started);
      check_read(read_frame(SAMPLE_COUNT), earlier[1], earlier_started);
      note($sformatf("sector %0d: SECTOR_COUNT %0d and SAMPLE_COUNT %0d kept through a %0d ns clk_cfg reset",
                     attempt_sector[a], earlier[0], earlier[1], width));
    end
  endtask

  // core resets that fall shortly before a clk_bm edge while both streams move
  task automatic reset_edge_events();
    int next;
    while (!traffic_enabled) bm_step();
    for (int r = 0; r < 6; r++) begin
      int flowing;
      real lead;

      flowing = beats_checked + $urandom_range(4, 60);
      while (beats_checked < flowing) bm_step();

      // aim at beats on both ports, or at a last beat that is surely or only perhaps taken
      forever begin
        @(posedge bm_clock);
        #4.0;
        if (output_attempt >= attempt_count) fail("the reset_edges run ran out of sectors");
        if (r % 3 == 0 && in_tvalid && in_tready && out_tvalid) break;
        if (r == 1 && out_tvalid && out_tlast && out_tready) break;
        if (r == 2 && in_tvalid && in_tlast && in_tready) break;
        if (r == 4 && out_tvalid && out_tlast) break;
        if (r == 5 && in_tvalid && in_tlast) break;
      end
      lead = $urandom_range(500, 6000) / 1000.0;
      #(BM_PERIOD - 4.0 - lead);
      assert_reset(CORE);
      #($urandom_range(1000, 60000) / 1000.0);
      release_reset(CORE);
    end

    // the next sector sent after the last reset comes out whole
    while (core_edges_left > 0) bm_step();
    next = 0;
    while (next < attempt_count && attempt_started[next]) next++;
    if (next >= attempt_count) fail("no sector is left to send after the resets");
    while (!attempt_done[next] && !attempt_dropped[next]) bm_step();
    if (attempt_dropped[next]) fail($sformatf("attempt %0d after the resets was dropped", next));
    note($sformatf("sector %0d (attempt %0d) came out whole after the resets", attempt_sector[next], next));
  endtask

  // clk_bm reset pulses while output flows
  localparam int PULSES_PER_CLOCK = 32;

  realtime bm_edge_time = 0.0;
  int quiet_attempt = -1;
  realtime pulse_time = 0.0;

  always @(posedge bm_clock) bm_edge_time = $realtime;

  function automatic string output_buffer_state();
`ifdef INTERNAL_PROBES
    return $sformatf(", output buffer write pointer %0d and read pointer %0d",
                     dut.u_output_fifo.write_pointer, dut.u_output_fifo.read_pointer);
`else
    return "";
`endif
  endfunction

  // A sector has no output before it has filled its first window or ended, so until then
  // nothing may leave the block after a pulse and done_irq must stay low.
  function automatic void check_pulse_quiet();
    int a;
    a = quiet_attempt;
    if (a < 0 || !bm_reset_n) return;
    if (attempt_closed[a] || attempt_samples[a] >= 1024) begin
      quiet_attempt = -1;
      return;
    end
    if (out_tvalid && out_tready)
      fail($sformatf("beat %017h left %0.3f ns after the clk_bm reset pulse, before sector %0d (attempt %0d) could have output%s",
                     {out_tlast, out_tdata}, $realtime - pulse_time, attempt_sector[a], a, output_buffer_state()));
    if (done_irq)
      fail($sformatf("done_irq is high %0.3f ns after the clk_bm reset pulse, before sector %0d (attempt %0d) could have output",
                     $realtime - pulse_time, attempt_sector[a], a));
  endfunction

  function automatic real cycle_phase(input realtime moment, input realtime start, input real period);
    real phase;
    phase = moment - start;
    return phase - $floor(phase / period) * period;
  endfunction

  function automatic bit clear_of_edges(input realtime moment, input realtime core_edge, input real core_period);
    real bm_phase;
    real core_phase;
    bm_phase = cycle_phase(moment, bm_edge_time, BM_PERIOD);
    core_phase = cycle_phase(moment, core_edge, core_period);
    return bm_phase > 0.3 && bm_phase < BM_PERIOD - 0.3 && core_phase > 0.3 && core_phase < core_period - 0.3;
  endfunction

  task automatic select_core_clock(input bit reference);
    rate_select = reference;
    switches++;
    clock_expect = reference ? 2'b10 : 2'b01;
    clock_valid_from = $realtime + CLOCK_SETTLE;
    ring_acquire();
    check_clock_status();
    ring_release();
  endtask

  // The pulses run on clk_ref, on clk_ch and on clk_ch 1.5 times slower. The first half on each
  // clock falls just after a core clock edge and rises just before a clk_bm edge, because that
  // lets the clk_bm side of the output buffer leave reset earliest against the core side.
  task automatic bm_pulse_events();
    int a;
    for (int b = 1; b < attempt_count; b++) attempt_hold[b] = 1'b1;
    while (!traffic_enabled) bm_step();

    a = 0;
    for (int p = 0; p < 3 * PULSES_PER_CLOCK; p++) begin
      int step;
      int taken;
      int best;
      real period;
      real offset;
      real width;
      real target;
      real best_miss;
      real lead;
      realtime core_edge;

      if (a + 1 >= attempt_count) fail("the bm_reset_pulses run ran out of sectors");

      // clock changes with nothing in flight
      if (p == PULSES_PER_CLOCK) begin
        select_core_clock(1'b0);
      end else if (p == 2 * PULSES_PER_CLOCK) begin
        select_core_clock(1'b1);
        channel_period = 1.5 * channel_period;
        repeat (10) @(posedge clk_ch);
        select_core_clock(1'b0);
      end

      // a few beats of the sector taken, and at every other pulse more waiting in the output buffer
      attempt_hold[a] = 1'b0;
      taken = $urandom_range(1, 40);
      while (attempt_output_taken[a] < taken && !attempt_done[a]) bm_step();
      if (p % 2 == 1) begin
        ready_held = 1'b1;
        repeat ($urandom_range(20, 100)) bm_step();
      end
      if (attempt_done[a]) fail($sformatf("sector %0d (attempt %0d) ended before its pulse", attempt_sector[a], a));

      // start after a core clock edge, width, and the time from the rise to the next clk_bm edge
      period = rate_select ? REFERENCE_PERIOD : channel_period;
      step = p % PULSES_PER_CLOCK;
      if (step < PULSES_PER_CLOCK / 2) begin
        offset = 0.3 + 0.25 * step;
        width = 1.0 + 0.2 * step;
        target = 0.3;
      end else begin
        offset = 0.3 + (period - 0.6) * cycle_phase(step * 0.618034, 0.0, 1.0);
        width = 1.0 + (BM_PERIOD - 1.0) * ((step * 3) % 8) / 7.0;
        target = cycle_phase(step * 4.1, 0.0, BM_PERIOD);
      end

      // of the next core clock edges, the one that brings the rise nearest the target, with
      // both ends of the pulse 0.3 ns clear of every edge
      if (rate_select) @(posedge clk_ref);
      else @(posedge clk_ch);
      core_edge = $realtime;
      best = -1;
      while (best < 0) begin
        best_miss = NEVER;
        for (int k = 0; k < 8; k++) begin
          realtime fall;
          real miss;
          fall = core_edge + k * period + offset;
          if (!clear_of_edges(fall, core_edge, period) || !clear_of_edges(fall + width, core_edge, period)) continue;
          miss = cycle_phase(bm_edge_time - (fall + width), 0.0, BM_PERIOD) - target;
          if (miss < 0.0) miss = -miss;
          if (miss < best_miss) begin
            best_miss = miss;
            best = k;
          end
        end
        if (best < 0) offset += 0.1;
      end
      #(best * period + offset);

      pulse_time = $realtime;
      assert_reset(BM);
      ready_held = 1'b0;
      attempt_hold[a + 1] = 1'b0;
      quiet_attempt = a + 1;
      lead = cycle_phase(bm_edge_time - ($realtime + width), 0.0, BM_PERIOD);
      note($sformatf("pulse %0d of %0.3f ns, falling %0.3f ns after a core clock edge and rising %0.3f ns before a clk_bm edge, %0d beats of sector %0d taken%s",
                     p, width, offset, lead, attempt_output_taken[a], attempt_sector[a], output_buffer_state()));
      #(width);
      release_reset(BM);

      // the next sector comes out whole
      while (!attempt_done[a + 1] && !attempt_dropped[a + 1]) bm_step();
      if (attempt_dropped[a + 1]) fail($sformatf("attempt %0d after pulse %0d was dropped", a + 1, p));
      a += 2;
    end
    for (int b = a; b < attempt_count; b++) attempt_hold[b] = 1'b0;
  endtask

  // core_reset_n pulses of 1 to 6 ns, which end before the clk_bm side of the stream buffers
  // takes the reset at its second edge
  int short_pulses = 0;

  function automatic bit clear_of_clock(input realtime moment, input realtime clock_edge, input real period);
    real phase;
    phase = cycle_phase(moment, clock_edge, period);
    return phase > 0.3 && phase < period - 0.3;
  endfunction

  function automatic bit clear_of_sources(input realtime moment);
    return clear_of_clock(moment, bm_edge_time, BM_PERIOD) && clear_of_clock(moment, channel_edge_time, channel_period)
        && clear_of_clock(moment, reference_edge_time, REFERENCE_PERIOD);
  endfunction

  // both ends of the pulse are kept 0.3 ns clear of the clk_bm, clk_ch and clk_ref edges
  task automatic short_core_pulse();
    realtime last_edge;
    real offset;
    real width;
    int tries;
    @(posedge bm_clock);
    last_edge = $realtime;
    offset = 0.3 + (BM_PERIOD - 0.6) * cycle_phase(short_pulses * 0.618034, 0.0, 1.0);
    width = 1.0 + 5.0 * ((short_pulses * 3) % 8) / 7.0;
    tries = 0;
    while (tries < 200 && (!clear_of_sources(last_edge + offset) || !clear_of_sources(last_edge + offset + width))) begin
      offset += 0.1;
      if (offset > BM_PERIOD - 0.3) offset -= BM_PERIOD - 0.6;
      tries++;
    end
    if (tries == 200) fail("no moment for a short core reset is clear of the clock edges");
    #(offset);
    assert_reset(CORE);
    #(width);
    release_reset(CORE);
    note($sformatf("short core reset %0d of %0.3f ns, falling %0.3f ns after a clk_bm edge",
                   short_pulses, width, offset));
    short_pulses++;
  endtask

  task automatic whole_after_reset(input int a);
    while (core_edges_left > 0) bm_step();
    attempt_hold[a] = 1'b0;
    while (!attempt_done[a] && !attempt_dropped[a]) bm_step();
    if (attempt_dropped[a]) fail($sformatf("attempt %0d after short core reset %0d was dropped", a, short_pulses - 1));
    note($sformatf("sector %0d (attempt %0d) came out whole after short core reset %0d",
                   attempt_sector[a], a, short_pulses - 1));
  endtask

  // three pulses with nothing in flight, then the held sector
  task automatic short_resets_between(input int a);
    wait_sectors_finished(a - 1);
    repeat (3) begin
      short_core_pulse();
      repeat ($urandom_range(10, 40)) bm_step();
    end
    whole_after_reset(a);
  endtask

  // the sector is dropped, and the port discards the rest of its input
  task automatic short_reset_in_input(input int a);
    int taken;
    attempt_hold[a] = 1'b0;
    taken = $urandom_range(1, sector_input_beats[attempt_sector[a]] - 1);
    while (attempt_beats[a] < taken) bm_step();
    short_core_pulse();
    whole_after_reset(a + 1);
  endtask

  // the sector is dropped, and the port closes its output with a zero beat
  task automatic short_reset_in_drain(input int a);
    int taken;
    attempt_hold[a] = 1'b0;
    taken = $urandom_range(1, sector_output_beats[attempt_sector[a]] / 2);
    while (!(attempt_closed[a] && attempt_output_taken[a] >= taken) && !attempt_done[a]) bm_step();
    if (attempt_done[a]) fail($sformatf("sector %0d (attempt %0d) ended before its short core reset", attempt_sector[a], a));
    short_core_pulse();
    whole_after_reset(a + 1);
  endtask

  task automatic short_core_resets(input int first);
    short_resets_between(first);
    short_reset_in_input(first + 1);
    short_reset_in_drain(first + 3);

    // the same on clk_ref
    wait_sectors_finished(first + 4);
    select_core_clock(1'b1);
    short_resets_between(first + 5);
    short_reset_in_input(first + 6);
  endtask

  // clk_bm resets inside a core cycle in which a status counter is enabled
`ifdef INTERNAL_PROBES
  task automatic assert_in_core_cycle(input int kind, input string cycle);
    realtime cycle_start;
    real delay;
    real phase;
    cycle_start = core_edge_time;
    if (cycle_start != $realtime) fail({"the ", cycle, " cycle did not start at a core clock edge"});

    // the moment is kept 0.5 ns clear of the core edges and of the clk_bm edges
    do begin
      delay = $urandom_range(500, int'(channel_period * 1000.0) - 500) / 1000.0;
      phase = $realtime + delay - bm_edge_time;
      while (phase >= BM_PERIOD) phase -= BM_PERIOD;
    end while (phase < 0.5 || phase > BM_PERIOD - 0.5);
    #(delay);
    if (core_edge_time != cycle_start) fail({"a core clock edge came before the reset in the ", cycle, " cycle"});
    note({"reset in the ", cycle, " cycle"});
    assert_reset(kind);
  endtask

  task automatic status_enable_events();
    while (!traffic_enabled) bm_step();
    for (int r = 0; r < 6; r++) begin
      int flowing;

      flowing = beats_checked + $urandom_range(4, 60);
      while (beats_checked < flowing) bm_step();
      case (r)
        1, 4: begin
          @(posedge dut.u_sequencer.rotate);
          assert_in_core_cycle(BM, "window rotation");
        end
        3: begin
          @(posedge dut.u_sequencer.accept iff dut.u_sequencer.first_sample);
          assert_in_core_cycle(BM, "first sample");
        end
        default: begin
          @(posedge dut.u_sequencer.sector_end_write);
          assert_in_core_cycle(BM, "last output beat write");
        end
      endcase
      #($urandom_range(100, 400));
      release_reset(BM);

      // and at a moment of no interest
      if (r % 2 == 1) begin
        flowing = beats_checked + $urandom_range(4, 60);
        while (beats_checked < flowing) bm_step();
        pulse_reset(BM, $urandom_range(100, 400), -1);
      end
    end
  endtask

  // clk_cfg resets at the core clock edge that copies a configuration write
  localparam int COPY_RESETS = 6;
  localparam real COPY_RESET_WIDTH = 2000.0;
  localparam logic [39:0] RESET_SET = {16'h0000, 8'h32, 16'h0500};

  // configuration sets hold nominal frequency, loop gains and slicer threshold
  function automatic logic [39:0] register_set(input logic [15:0] values [3]);
    return {values[0], values[1][7:0], values[2]};
  endfunction

  function automatic logic [15:0] set_field(input logic [39:0] set, input int index);
    case (index)
      0: return set[39:24];
      1: return {8'h00, set[23:16]};
      default: return set[15:0];
    endcase
  endfunction

  function automatic logic [39:0] with_write(input logic [39:0] set, input int index, input logic [15:0] value);
    case (index)
      0: set[39:24] = value;
      1: set[23:16] = value[7:0];
      default: set[15:0] = value;
    endcase
    return set;
  endfunction

  function automatic logic [15:0] fresh_value(input int index, input logic [39:0] first, input logic [39:0] second);
    logic [15:0] value;
    do value = index == 1 ? 16'($urandom_range(0, 255)) : 16'($urandom);
    while (value == set_field(first, index) || value == set_field(second, index));
    return value;
  endfunction

  function automatic bit whole_set(input logic [39:0] used, input logic [39:0] sets [$]);
    foreach (sets[i]) if (used === sets[i]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [39:0] ring_set();
    return {dut.u_ring_node.nominal_frequency_register, dut.u_ring_node.loop_gains_register,
            dut.u_ring_node.slicer_threshold_register};
  endfunction

  function automatic logic [39:0] core_set();
    return {dut.nominal_frequency, dut.integral_shift, dut.proportional_shift, dut.slicer_threshold};
  endfunction

  function automatic logic [39:0] sector_set();
    return {dut.u_sequencer.forward_nominal_frequency, dut.u_sequencer.forward_integral_shift,
            dut.u_sequencer.forward_proportional_shift, dut.u_sequencer.forward_slicer_threshold};
  endfunction

  // The core copies at the edge after update_at_core has moved away from update_seen. Both
  // are sampled at falling edges, because the bench may run before or after the design's
  // flops within the rising edge's time step.
  task automatic reset_at_copy(input logic [39:0] written, output realtime hit);
    while (ring_set() !== written) begin
      @(posedge cfg_clock);
      #1.0;
    end
    do @(negedge dut.clk_core);
    while (dut.u_ring_node.update_at_core == dut.u_ring_node.update_seen);
    @(posedge dut.clk_core);
    assert_reset(CFG);
    hit = $realtime;
  endtask

  task automatic check_copy_edge(input realtime hit, input logic [39:0] sets [$]);
    @(negedge dut.clk_core);
    if (!whole_set(core_set(), sets))
      fail($sformatf("the core copied %010h at the clk_cfg reset, a mix of the written, earlier and reset values",
                     core_set()));
`ifdef INTERNAL_CHECKS
    if (dut.u_ring_node.u_copy_window_check.copy_edge_at != hit)
      fail("the copy window check in the ring node did not see the copy edge");
`endif
  endtask

  task automatic end_copy_reset(input realtime hit);
    #(hit + COPY_RESET_WIDTH - $realtime);
    release_reset(CFG);
    #(COPY_MARGIN);
    if (core_set() !== RESET_SET)
      fail($sformatf("the core holds %010h after the clk_cfg reset, expected the reset values %010h",
                     core_set(), RESET_SET));
    ring_acquire();
    read_all_registers();
    ring_release();
  endtask

  task automatic cfg_copy_events();
    int compared;
`ifndef INTERNAL_CHECKS
    fail("the cfg_reset_copy test needs a build with INTERNAL_CHECKS and the copy window check bound into the ring node");
`endif
    for (int a = 0; a < attempt_count; a++) begin
      attempt_manual[a] = 1'b1;
      attempt_hold[a] = 1'b1;
      attempt_config_set[a] = 1'b1;
    end
    while (!traffic_enabled) bm_step();

    // one to three writes back to back, with no sector waiting
    for (int r = 0; r < COPY_RESETS; r++) begin
      logic [39:0] sets [$];
      logic [39:0] state;
      frame_t frames [$];
      int order [$];
      logic [15:0] values [$];
      realtime started;
      realtime hit;

      ring_acquire();
      state = register_set(shadow);
      sets = {RESET_SET, state};
      order = {0, 1, 2};
      order.shuffle();
      frames = {};
      for (int w = 0; w <= r % 3; w++) begin
        logic [15:0] value;
        value = fresh_value(order[w], state, RESET_SET);
        frames.push_back(write_frame(8'(order[w]), value));
        state = with_write(state, order[w], value);
        sets.push_back(state);
      end
      fork
        ring_send(frames, values, started);
        begin
          reset_at_copy(state, hit);
          check_copy_edge(hit, sets);
        end
      join
      ring_release();
      note($sformatf("clk_cfg reset at the copy of %0d writes, core copy %010h", frames.size(), core_set()));
      end_copy_reset(hit);
    end

    // the same with a sector's first sample inside the reset
    compared = 0;
    for (int a = 0; a < attempt_count; a++) begin
      logic [39:0] sets [$];
      logic [39:0] state;
      logic [39:0] own;
      logic [39:0] used;
      frame_t frames [$];
      int order [$];
      realtime hit;

      wait_sectors_finished(a - 1);
      own = register_set(sector_config[attempt_sector[a]]);
      ring_acquire();

      // earlier values of the bench's own, copied before the sector's writes
      frames = {};
      for (int i = 0; i < 3; i++) frames.push_back(write_frame(8'(i), fresh_value(i, own, RESET_SET)));
      ring_exchange(frames);
      #(CONFIG_MARGIN);
      state = register_set(shadow);
      if (core_set() !== state) fail($sformatf("the core holds %010h after the writes of %010h", core_set(), state));
      sets = {RESET_SET, state};

      // the sector's values one write at a time, each copied on its own, and the reset at the last copy
      order = {0, 1, 2};
      order.shuffle();
      for (int w = 0; w < 3; w++) begin
        state = with_write(state, order[w], set_field(own, order[w]));
        sets.push_back(state);
        frames = {write_frame(8'(order[w]), set_field(own, order[w]))};
        if (w < 2) begin
          ring_exchange(frames);
          repeat (8) @(posedge cfg_clock);
        end
      end
      fork
        ring_exchange(frames);
        begin
          reset_at_copy(state, hit);
          attempt_hold[a] = 1'b0;
          check_copy_edge(hit, sets);

          // the sequencer latches the sector's values with its first sample
          while (!(dut.u_sequencer.accept && dut.u_sequencer.first_sample)) @(negedge dut.clk_core);
          @(negedge dut.clk_core);
          if (cfg_reset_n)
            fail($sformatf("the first sample of sector %0d (attempt %0d) came after the clk_cfg reset",
                           attempt_sector[a], a));
        end
      join
      ring_release();
      used = sector_set();
      if (!whole_set(used, sets))
        fail($sformatf("sector %0d (attempt %0d) started on %010h, a mix of its own %010h, earlier and reset values",
                       attempt_sector[a], a, used, own));
      if (used === own) begin
        compared++;
      end else begin
        attempt_unchecked[a] = 1'b1;
        note($sformatf("sector %0d (attempt %0d) started on %010h, not its own values, so its output is not compared",
                       attempt_sector[a], a, used));
      end
      end_copy_reset(hit);
    end
    wait_sectors_finished(attempt_count - 1);
    note($sformatf("%0d of %0d sectors started in a clk_cfg reset ran on their own values and were compared",
                   compared, attempt_count));
  endtask
`else
  task automatic status_enable_events();
    fail("the status_enables test needs a build with INTERNAL_PROBES");
  endtask

  task automatic cfg_copy_events();
    fail("the cfg_reset_copy test needs a build with INTERNAL_PROBES");
  endtask
`endif

  task automatic run_scenario();
    case (test_name)
      "reset_core": stream_resets(CORE);
      "reset_bm": stream_resets(BM);
      "reset_cfg": cfg_reset_events();
      "registers": register_events();
      "switch": begin
        scenario_done = 1'b1;
        switch_events();
      end
      "scan": begin
        scenario_done = 1'b1;
        scan_events();
      end
      "status_cfg_reset": status_cfg_resets();
      "reset_edges": reset_edge_events();
      "status_enables": status_enable_events();
      "bm_reset_pulses": bm_pulse_events();
      "cfg_reset_copy": cfg_copy_events();
      default: ;
    endcase
    scenario_done = 1'b1;
  endtask

  // watchdog

  task automatic watchdog(input real limit);
    forever begin
      #(10000.0);
      if ($realtime - last_progress > 300000.0)
        fail($sformatf("watchdog: no beat moved for 300 us (output at sector attempt %0d beat %0d)",
                       output_attempt, output_beat));
      if ($realtime > limit) fail($sformatf("watchdog: run longer than %0.0f us", limit / 1000.0));
    end
  endtask

  // run

  initial run_test();

  task automatic run_test();
    $timeformat(-9, 3, " ns", 12);

    void'($value$plusargs("test=%s", test_name));
    seed = 0;
    foreach (test_name[i]) seed += test_name[i];
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_directory));
    void'($value$plusargs("period_ns=%f", channel_period));
    // the cast form of the seeding call is dropped by Verilator, so its value is kept
    seed_state = $urandom(seed);

    case (test_name)
      "workload": begin
        case_name = "workload";
      end
      "stalls": begin
        case_name = "stalls";
        readback_spacing = 2;
        input_gap_percent = 25;
        output_stall_percent = 30;
        long_output_stalls = 1'b1;
        ring_traffic = 1;
      end
      "background": begin
        case_name = "background";
        readback_spacing = 1;
        ring_traffic = 1;
        rate_select = 1'b1;
      end
      "lengths": begin
        case_name = "lengths";
        readback_spacing = 2;
        ring_traffic = 1;
      end
      "offset": begin
        case_name = "offset";
        readback_spacing = 1;
        ring_traffic = 1;
      end
      "registers": begin
        case_name = "registers";
        ring_traffic = 2;
        output_stall_percent = 10;
      end
      "reset_core": begin
        case_name = "resets";
        case_repeats = 2;
        resend_dropped = 1'b1;
        input_gap_percent = 5;
        output_stall_percent = 10;
        ring_traffic = 1;
      end
      "reset_bm": begin
        case_name = "resets";
        resend_dropped = 1'b1;
        input_gap_percent = 5;
        output_stall_percent = 10;
        ring_traffic = 1;
      end
      "reset_cfg": begin
        case_name = "resets";
        ring_traffic = 1;
      end
      "switch": begin
        case_name = "switch";
        readback_spacing = 2;
        output_stall_percent = 5;
      end
      "scan": begin
        case_name = "scan";
        test_mode = 1'b1;
        readback_spacing = 1;
        input_gap_percent = 10;
        output_stall_percent = 10;
        ring_traffic = 1;
      end
      "status_cfg_reset": begin
        case_name = "lengths";
        longest_sector = 2500;
      end
      "reset_edges": begin
        case_name = "resets";
        shortest_sector = 1500;
        longest_sector = 4000;
        case_repeats = 2;
        resend_dropped = 1'b1;
        output_stall_percent = 50;
      end
      "status_enables": begin
        case_name = "resets";
        case_repeats = 2;
        resend_dropped = 1'b1;
        output_stall_percent = 10;
        ring_traffic = 1;
      end
      "bm_reset_pulses": begin
        case_name = "resets";
        shortest_sector = 1200;
        longest_sector = 2500;
        case_repeats = 39;
        output_stall_percent = 50;
        rate_select = 1'b1;
      end
      "cfg_reset_copy": begin
        case_name = "registers";
        longest_sector = 3000;
        case_repeats = 2;
      end
      default: fail({"unknown test ", test_name});
    endcase
    note($sformatf("test %s, seed %0d, clk_ch period %0.3f ns", test_name, seed, channel_period));

    load_cases();
    if (bench_failed) return;
    for (int r = 0; r < case_repeats; r++)
      for (int s = 0; s < sector_total; s++)
        if (sector_samples[s] >= shortest_sector && sector_samples[s] <= longest_sector) begin
          queue_attempt(s);
          queued_samples += sector_samples[s];
        end
    if (attempt_count == 0) fail($sformatf("no sector of case %s holds %0d to %0d samples",
                                           case_name, shortest_sector, longest_sector));
    for (int i = 0; i < 3; i++) shadow[i] = reset_value(i);
    clock_expect = rate_select ? 2'b10 : 2'b01;

    fork
      run_channel_clock();
      run_clock(clk_ref, REFERENCE_PERIOD);
      run_clock(clk_bm, BM_PERIOD);
      run_clock(clk_cfg, CFG_PERIOD);
      run_clock(scan_clk, SCAN_PERIOD);
      watchdog((queued_samples > total_samples ? queued_samples : total_samples) * 60.0 + 2.0e6);
      drive_input();
      drive_output_ready();
      drive_ring_idle();
      run_scenario();
    join_none

    release_initial_resets();
    checking = 1'b1;
    last_progress = $realtime;

    fork
      configure_sectors();
      read_back_sectors();
    join_none
    if (ring_traffic > 0) fork ring_background(); join_none

    ring_transaction('{read_frame(NOMINAL_FREQUENCY), read_frame(LOOP_GAINS), read_frame(SLICER_THRESHOLD),
                       read_frame(CLOCK_STATUS), read_frame(SECTOR_COUNT), read_frame(SAMPLE_COUNT),
                       read_frame(SLIP_COUNT), read_frame(8'h14)});

    // background retry runs with clk_ch stopped once the core has settled on clk_ref
    if (test_name == "background") begin
      ring_acquire();
      check_clock_status();
      ring_release();
      channel_running = 1'b0;
      note("clk_ch stopped");
    end

    traffic_enabled = 1'b1;
    last_progress = $realtime;
    while (!all_finished()) bm_step();
    run_finished = 1'b1;

    // nothing more may come out
    ready_forced = 1'b1;
    repeat (40) bm_step();

    if (test_name == "workload") begin
      longint cycles;
      cycles = attempt_last_cycle[0] - attempt_first_cycle[0];
      if (!bench_failed) begin
        $display("FIGURE sector_samples %0d", sector_samples[0]);
        $display("FIGURE sector_cycles %0d", cycles);
      end
      if (cycles * 100 > longint'(sector_samples[0]) * 110)
        fail($sformatf("%0d clk_ch cycles for %0d samples is above 1.10 cycles per sample",
                       cycles, sector_samples[0]));
    end

    if (!bench_failed) begin
      $display("%0d sectors and %0d output beats matched, %0d sectors dropped by resets",
               sectors_matched, beats_checked, attempts_dropped);
      $display("%0d input and %0d output beats passed after core_reset_n fell", late_input_beats, late_output_beats);
      $display("counter reads: %0d exact, %0d within the possible values, %0d beside a core reset",
               reads_exact, reads_ranged, reads_skipped);
      $display("%0d settled CLOCK_STATUS reads, %0d rate_select changes", clock_reads, switches);
      $display("BENCH PASS");
      $finish;
    end
  endtask

endmodule
