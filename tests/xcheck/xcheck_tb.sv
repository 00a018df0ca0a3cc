`timescale 1ns/1ps

module xcheck_tb;

  localparam real CH_PERIOD = 12.0;
  localparam real REF_PERIOD = 20.0;
  localparam real BM_PERIOD = 15.0;
  localparam real CFG_PERIOD = 50.0;
  localparam real SCAN_PERIOD = 40.0;

  localparam realtime RESET_ASSERT = 1.0;
  localparam int CHECK_CYCLES = 6000;
  localparam int SECTOR_SAMPLES = 45;
  localparam logic [6:0] NODE_ADDRESS = 7'h05;

  logic        clk_ch = 1'b0;
  logic        clk_ref = 1'b0;
  logic        rate_select = 1'b0;
  logic        core_reset_n = 1'bx;
  logic        clk_bm = 1'b0;
  logic        bm_reset_n = 1'bx;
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
  logic        cfg_reset_n = 1'bx;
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

  // clocks
  always #(CH_PERIOD / 2) clk_ch = ~clk_ch;
  always #(REF_PERIOD / 2) clk_ref = ~clk_ref;
  always #(BM_PERIOD / 2) clk_bm = ~clk_bm;
  always #(CFG_PERIOD / 2) clk_cfg = ~clk_cfg;
  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  // resets, unknown at power-up so that the assertion is a falling edge
  realtime bm_release = 1000.0;
  realtime cfg_release = 1200.0;
  realtime core_release = 1400.0;

  initial begin
    void'($value$plusargs("bm_release=%f", bm_release));
    void'($value$plusargs("cfg_release=%f", cfg_release));
    void'($value$plusargs("core_release=%f", core_release));
    #(RESET_ASSERT);
    core_reset_n = 1'b0;
    bm_reset_n = 1'b0;
    cfg_reset_n = 1'b0;
    fork
      #(bm_release - RESET_ASSERT) bm_reset_n = 1'b1;
      #(cfg_release - RESET_ASSERT) cfg_reset_n = 1'b1;
      #(core_release - RESET_ASSERT) core_reset_n = 1'b1;
    join
  end

  // checks
  localparam int IN_TREADY = 0;
  localparam int OUT_TVALID = 1;
  localparam int OUT_TLAST = 2;
  localparam int DONE_IRQ = 3;
  localparam int SCAN_OUT = 4;
  localparam int RING_OUT_FRAME = 5;
  localparam int OUT_TDATA = 6;
  localparam int RING_OUT_DATA = 7;
  localparam int SIGNALS = 8;

  string names [SIGNALS] = '{"in_tready", "out_tvalid", "out_tlast", "done_irq", "scan_out",
                             "ring_out_frame", "out_tdata", "ring_out_data"};
  int samples [SIGNALS];
  int unknown [SIGNALS];
  realtime first_unknown [SIGNALS];

  bit checking = 1'b0;
  int sectors_done = 0;
  logic done_previous = 1'b0;

  task automatic sample(input int index, input logic [63:0] value);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) first_unknown[index] = $realtime;
      unknown[index]++;
    end
  endtask

  // sampled mid-cycle, away from the receiving edge
  always @(negedge clk_bm) begin
    if (checking) begin
      sample(IN_TREADY, in_tready);
      sample(OUT_TVALID, out_tvalid);
      sample(OUT_TLAST, out_tlast);
      sample(DONE_IRQ, done_irq);
      sample(SCAN_OUT, scan_out);
      if (out_tvalid === 1'b1) sample(OUT_TDATA, out_tdata);
    end
  end

  always @(negedge clk_cfg) begin
    if (checking) begin
      sample(RING_OUT_FRAME, ring_out_frame);
      if (ring_out_frame === 1'b1) sample(RING_OUT_DATA, ring_out_data);
    end
  end

  always @(posedge clk_bm) begin
    if (checking && done_irq === 1'b1 && done_previous !== 1'b1) sectors_done++;
    done_previous <= done_irq;
  end

  // one short sector, offered once the core is out of reset
  function automatic logic [63:0] beat_data(input int first, input int count);
    logic [63:0] data;
    data = '0;
    for (int k = 0; k < 10; k++) begin
      if (k < count) data[6 * k +: 6] = 6'((first + k) * 7 % 41 - 20);
    end
    if (count < 10) data[63:60] = 4'(count);
    return data;
  endfunction

  initial begin
    int sent;
    int count;
    wait (core_reset_n === 1'b1 && bm_reset_n === 1'b1);
    sent = 0;
    while (sent < SECTOR_SAMPLES) begin
      count = (SECTOR_SAMPLES - sent < 10) ? SECTOR_SAMPLES - sent : 10;
      @(negedge clk_bm);
      in_tdata = beat_data(sent, count);
      in_tlast = (sent + count == SECTOR_SAMPLES);
      in_tvalid = 1'b1;
      @(posedge clk_bm);
      while (in_tready !== 1'b1) @(posedge clk_bm);
      sent += count;
    end
    @(negedge clk_bm);
    in_tvalid = 1'b0;
    in_tlast = 1'b0;
  end

  // output taken three cycles in four
  initial begin
    int cycle;
    cycle = 0;
    forever begin
      @(negedge clk_bm);
      out_tready = (cycle % 4 != 3);
      cycle++;
    end
  end

  // ring frames: a write, reads of every register and of an unused address,
  // and a frame for another node
  logic [7:0] addresses [8] = '{8'h00, 8'h01, 8'h02, 8'h10, 8'h11, 8'h12, 8'h13, 8'h20};

  task automatic send_frame(input logic [6:0] node, input logic write, input logic [7:0] address,
                            input logic [15:0] data);
    logic [31:0] bytes;
    bytes = {node, write, address, data};
    for (int k = 3; k >= 0; k--) begin
      @(negedge clk_cfg);
      ring_in_frame = 1'b1;
      ring_in_data = bytes[8 * k +: 8];
    end
    @(negedge clk_cfg);
    ring_in_frame = 1'b0;
    ring_in_data = 8'h00;
  endtask

  initial begin
    wait (cfg_reset_n === 1'b1 && core_reset_n === 1'b1);
    repeat (4) @(negedge clk_cfg);
    send_frame(NODE_ADDRESS, 1'b1, 8'h02, 16'h0500);
    foreach (addresses[k]) send_frame(NODE_ADDRESS, 1'b0, addresses[k], 16'h0000);
    send_frame(7'h06, 1'b0, 8'h00, 16'h1234);
  end

  // run
  initial begin
    int failures;
    $timeformat(-9, 1, " ns", 10);
    #(RESET_ASSERT + 2 * CFG_PERIOD);
    checking = 1'b1;
    wait (core_reset_n === 1'b1 && bm_reset_n === 1'b1 && cfg_reset_n === 1'b1);
    repeat (CHECK_CYCLES) @(posedge clk_bm);
    checking = 1'b0;

    $display("XCHECK releases: clk_bm domain %t, clk_cfg domain %t, core %t, then %0d clk_bm cycles",
             bm_release, cfg_release, core_release, CHECK_CYCLES);
    $display("XCHECK %-16s %8s %8s  %s", "output", "samples", "unknown", "first unknown");
    failures = 0;
    for (int k = 0; k < SIGNALS; k++) begin
      if (unknown[k] > 0) begin
        $display("XCHECK %-16s %8d %8d  %t", names[k], samples[k], unknown[k], first_unknown[k]);
        failures++;
      end else begin
        $display("XCHECK %-16s %8d %8d", names[k], samples[k], unknown[k]);
      end
    end

    // a sector that never leaves would leave out_tdata unchecked
    $display("XCHECK sectors done: %0d of 1", sectors_done);
    if (sectors_done != 1 || samples[OUT_TDATA] == 0 || samples[RING_OUT_DATA] == 0) begin
      $display("XCHECK the sector or the ring frames did not come out, so the data outputs went unchecked");
      failures++;
    end
    if (failures == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

endmodule
