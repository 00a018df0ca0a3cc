`timescale 1ns/1ps

module scan_tb;

  localparam real CH_PERIOD = 12.0;
  localparam real REF_PERIOD = 20.0;
  localparam real BM_PERIOD = 15.0;
  localparam real CFG_PERIOD = 50.0;
  localparam real SCAN_PERIOD = 40.0;

  localparam int CHAINS = 8;
  localparam int SEGMENT = 64;
  // each output shows at least this many shifted bits, four segments
  localparam int OBSERVED = 4 * SEGMENT;
  localparam int MAX_CYCLES = 4096;

  logic        clk_ch = 1'b0;
  logic        clk_ref = 1'b0;
  logic        rate_select = 1'b0;
  logic        core_reset_n = 1'b1;
  logic        clk_bm = 1'b0;
  logic        bm_reset_n = 1'b1;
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
  logic        cfg_reset_n = 1'b1;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_frame = 1'b0;
  wire  [7:0]  ring_out_data;
  wire         ring_out_frame;
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_enable = 1'b1;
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

  // every functional clock runs during the shift, and the functional
  // inputs move, so that none of them can reach a chain unnoticed
  always #(CH_PERIOD / 2) clk_ch = ~clk_ch;
  always #(REF_PERIOD / 2) clk_ref = ~clk_ref;
  always #(BM_PERIOD / 2) clk_bm = ~clk_bm;
  always #(CFG_PERIOD / 2) clk_cfg = ~clk_cfg;

  integer input_seed = 7;

  always @(negedge clk_bm) begin
    in_tdata = {$random(input_seed), $random(input_seed)};
    {in_tvalid, in_tlast, out_tready} = $random(input_seed);
  end

  always @(negedge clk_cfg) begin
    {ring_in_frame, ring_in_data} = $random(input_seed);
  end

  // chain lengths from the database
  int lengths [CHAINS];
  int longest;
  int cycles;

  initial begin
    int length;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($value$plusargs($sformatf("length%0d=%%d", chain), length)) begin
        lengths[chain] = length;
      end else begin
        $display("SCAN no length given for chain %0d", chain);
        $display("SCAN FAIL");
        $finish;
      end
      if (lengths[chain] > longest) longest = lengths[chain];
    end
    cycles = longest + OBSERVED;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN chain of %0d flops is longer than the testbench allows", longest);
      $display("SCAN FAIL");
      $finish;
    end
  end

  // pattern, segments of 0011 alternating with random segments, its own
  // for every chain so that a crossed chain shows
  logic [MAX_CYCLES-1:0] shifted [CHAINS];
  logic [MAX_CYCLES-1:0] observed [CHAINS];

  initial begin
    integer seed;
    seed = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
        if ((cycle / SEGMENT) % 2 == 0) begin
          shifted[chain][cycle] = ((cycle + chain) % 4) >= 2;
        end else begin
          shifted[chain][cycle] = $random(seed);
        end
      end
    end
  end

  // observed[k] is scan_out after k rising edges of scan_clk, and
  // shifted[k] is taken at edge k + 1
  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = shifted[chain][0];
    fork
      forever #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;
      #(100 * SCAN_PERIOD + 1) rate_select = 1'b1;
    join_none
    for (int cycle = 1; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = shifted[chain][cycle];
      end
    end
    check();
    $finish;
  end

  // a chain of length L shows shifted[k - L] at cycle k
  function automatic int mismatches(input int chain, input int delay);
    int count;
    count = 0;
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (observed[chain][cycle] !== shifted[chain][cycle - delay]) count++;
    end
    return count;
  endfunction

  task automatic check();
    int failures;
    int errors;
    int first;
    int found;
    failures = 0;
    $display("SCAN %0d shift cycles of %.0f ns", cycles - 1, SCAN_PERIOD);
    $display("SCAN %-6s %7s %11s  %s", "chain", "length", "mismatches", "result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = mismatches(chain, lengths[chain]);
      if (errors == 0) begin
        $display("SCAN %-6d %7d %11d  pass", chain, lengths[chain], errors);
      end else begin
        failures++;
        first = -1;
        for (int cycle = cycles - 1; cycle >= lengths[chain]; cycle--) begin
          if (observed[chain][cycle] !== shifted[chain][cycle - lengths[chain]]) first = cycle;
        end
        found = -1;
        for (int delay = 1; delay <= cycles - OBSERVED; delay++) begin
          if (found < 0 && mismatches(chain, delay) == 0) found = delay;
        end
        if (found >= 0) begin
          $display("SCAN %-6d %7d %11d  fail, first at cycle %0d, output delayed by %0d", chain,
                   lengths[chain], errors, first, found);
        end else begin
          $display("SCAN %-6d %7d %11d  fail, first at cycle %0d, no delay fits", chain,
                   lengths[chain], errors, first);
        end
      end
    end
    if (failures == 0) $display("SCAN PASS");
    else $display("SCAN FAIL");
  endtask

endmodule
