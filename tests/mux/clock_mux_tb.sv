`timescale 1ns/1ps

module clock_mux_tb;

  localparam real CH_PERIOD = 12.0;
  localparam real REF_PERIOD = 20.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam real MIN_PULSE = 5.5;
  localparam real REVERSAL_HOLD = 3 * REF_PERIOD;
  localparam int SWITCHES_EACH_WAY = 100;
  localparam int RESET_PULSES = 6;
  localparam int TEST_MODE_CYCLES = 2000;
  localparam int MAX_REPORTS = 10;

  logic clk_ch = 1'b0;
  logic clk_ref = 1'b0;
  logic scan_clk = 1'b0;
  logic rate_select = 1'b1;
  logic test_mode = 1'b0;
  logic reset_n = 1'b0;
  logic ch_running = 1'b1;
  wire  clk_core;
  wire  ch_enabled;
  wire  ref_enabled;

  clock_mux dut (
    .clk_ch      (clk_ch),
    .clk_ref     (clk_ref),
    .scan_clk    (scan_clk),
    .rate_select (rate_select),
    .test_mode   (test_mode),
    .reset_n     (reset_n),
    .clk_core    (clk_core),
    .ch_enabled  (ch_enabled),
    .ref_enabled (ref_enabled)
  );

  integer seed = 1;
  integer first_seed;
  logic started = 1'b0;
  real ch_phase;
  real ref_phase;
  real scan_phase;
  string mode = "switch";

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

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("error at %0.3f ns: %s", $realtime, message);
    end
  endtask

  // pulse widths
  realtime core_change = -1.0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  int core_cycles = 0;

  always @(clk_core) begin
    if (clk_core === 1'b1 || clk_core === 1'b0) begin
      if (core_change >= 0.0) begin
        if (clk_core === 1'b0) begin
          if ($realtime - core_change < shortest_high) shortest_high = $realtime - core_change;
          if ($realtime - core_change < MIN_PULSE) begin
            fail($sformatf("high pulse of %0.3f ns on clk_core", $realtime - core_change));
          end
        end else begin
          core_cycles++;
          if ($realtime - core_change < shortest_low) shortest_low = $realtime - core_change;
          if ($realtime - core_change < MIN_PULSE) begin
            fail($sformatf("low pulse of %0.3f ns on clk_core", $realtime - core_change));
          end
        end
      end
      core_change = $realtime;
    end
  end

  // deadlines after a settled select, counting the deselected clock as the old one
  realtime settle_time = 1.0e9;
  logic    expected_ref = 1'b1;
  logic    in_reset = 1'b1;
  int      windows_checked = 0;
  logic    window_counted = 1'b0;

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
    window_counted = 1'b0;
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

  always @(posedge clk_core) begin
    #0.001;
    if (ref_rise == core_rise && (expected_ref || ch_rise != core_rise)) begin
      source = REF;
    end else if (ch_rise == core_rise) begin
      source = CH;
    end else if (scan_rise == core_rise) begin
      source = SCAN;
    end else begin
      source = NONE;
    end
    if (mode == "switch") begin
      if (source == SCAN || source == NONE) begin
        fail("core edge from neither functional source");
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
  task automatic check_enables();
    if (!in_reset && $realtime > enable_deadline()) begin
      if (ch_enabled !== !expected_ref || ref_enabled !== expected_ref) begin
        fail($sformatf("enables ch %b ref %b %0.1f ns after the select settled on %s",
                       ch_enabled, ref_enabled, $realtime - settle_time, clock_name(expected_ref)));
      end
    end
  endtask

  task automatic check_edge(input realtime rise);
    if (!in_reset && rise > edge_deadline()) begin
      if (core_rise != rise) begin
        fail($sformatf("%s edge missing on clk_core %0.1f ns after the select settled",
                       clock_name(expected_ref), rise - settle_time));
      end
      if (!window_counted) begin
        windows_checked++;
        window_counted = 1'b1;
      end
    end
  endtask

  always @(posedge clk_ch) begin
    #0.002;
    if (mode == "switch") begin
      check_enables();
      if (!expected_ref) check_edge(ch_rise);
    end
  end

  always @(posedge clk_ref) begin
    #0.002;
    if (mode == "switch") begin
      check_enables();
      if (expected_ref) check_edge(ref_rise);
    end
  end

  // test mode, clk_core follows scan_clk
  int scan_edges_compared = 0;

  always @(scan_clk or clk_core) begin
    #0.001;
    if (mode == "test" && $realtime > 1.0) begin
      if (clk_core !== scan_clk) begin
        fail($sformatf("clk_core %b with scan_clk %b in test mode", clk_core, scan_clk));
      end
    end
  end

  always @(posedge scan_clk) begin
    if (mode == "test") scan_edges_compared++;
  end

  // stimulus
  int ch_to_ref = 0;
  int ref_to_ch = 0;
  int reversals = 0;
  int resets = 0;
  int choice;

  task automatic pulse_reset(input real width);
    in_reset = 1'b1;
    reset_n = 1'b0;
    #(width);
    reset_n = 1'b1;
    in_reset = 1'b0;
    settle();
    resets++;
  endtask

  task automatic switch_run();
    rate_select = $random(seed);
    #(uniform(50.0, 150.0));
    reset_n = 1'b1;
    in_reset = 1'b0;
    settle();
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
  endtask

  task automatic test_run();
    test_mode = 1'b1;
    #(uniform(50.0, 150.0));
    reset_n = 1'b1;
    while (scan_edges_compared < TEST_MODE_CYCLES) begin
      #(uniform(200.0, 3000.0));
      choice = $unsigned($random(seed)) % 10;
      if (choice < 2) begin
        reset_n = 1'b0;
        #(uniform(5.0, 200.0));
        reset_n = 1'b1;
        resets++;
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
    ch_phase = uniform(0.0, CH_PERIOD);
    ref_phase = uniform(0.0, REF_PERIOD);
    scan_phase = uniform(0.0, SCAN_PERIOD);
    started = 1'b1;
    $display("mode %s, seed %0d, phases clk_ch %0.3f ns, clk_ref %0.3f ns, scan_clk %0.3f ns",
             mode, first_seed, ch_phase, ref_phase, scan_phase);
    if (mode == "switch") begin
      switch_run();
      $display("switchovers requested: %0d clk_ch to clk_ref, %0d clk_ref to clk_ch", ch_to_ref, ref_to_ch);
      $display("switchovers seen on clk_core: %0d clk_ch to clk_ref, %0d clk_ref to clk_ch", ch_to_ref_seen, ref_to_ch_seen);
      $display("reversals after %0.1f ns: %0d, resets: %0d, settled windows checked: %0d", REVERSAL_HOLD, reversals, resets, windows_checked);
      $display("longest switch from a settled select: %0.3f ns to the new enable, %0.3f ns to the first core edge",
               longest_enable, longest_switch);
      $display("core cycles: %0d, shortest high pulse %0.3f ns, shortest low pulse %0.3f ns", core_cycles, shortest_high, shortest_low);
      if (ch_to_ref_seen < SWITCHES_EACH_WAY || ref_to_ch_seen < SWITCHES_EACH_WAY) begin
        fail("fewer switchovers seen on clk_core than requested");
      end
    end else if (mode == "test") begin
      test_run();
      $display("test mode: %0d scan_clk cycles compared, select changes %0d, resets %0d", scan_edges_compared, ch_to_ref + ref_to_ch, resets);
      if (scan_edges_compared < TEST_MODE_CYCLES) begin
        fail("too few scan_clk cycles compared");
      end
    end else begin
      fail($sformatf("unknown mode %s", mode));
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
