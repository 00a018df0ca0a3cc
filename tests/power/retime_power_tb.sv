`timescale 1ns/1ps

module retime_power_tb;

  localparam int MAX_BEATS = 16384;
  localparam real CHANNEL_PERIOD = 12.0;
  localparam real REFERENCE_PERIOD = 20.0;
  localparam real BM_PERIOD = 15.0;
  localparam real CFG_PERIOD = 50.0;

  // the root gates close a few core cycles after the last output sample,
  // and the last beat leaves the FIFO later still, so 2 us is ample
  localparam real IDLE_SETTLE = 2000.0;
  localparam real IDLE_LENGTH = 100000.0;
  localparam real RUN_LIMIT = 2.0e6;

  // the mux hands the core to clk_ch within six source cycles of the release
  localparam real START_DELAY = 1000.0;

  import "DPI-C" function void activity_window(input string file_name);

  logic        clk_ch = 1'b0;
  logic        clk_ref = 1'b0;
  logic        rate_select = 1'b0;
  logic        core_reset_n = 1'b0;
  logic        clk_bm = 1'b0;
  logic        bm_reset_n = 1'b0;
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
  logic        cfg_reset_n = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [7:0]  scan_out;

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
    .ring_in_data   (8'h00),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_clk       (1'b0),
    .test_mode      (1'b0),
    .scan_enable    (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // clocks
  // the offsets keep the edges of the four clocks apart
  always #(CHANNEL_PERIOD / 2.0) clk_ch = ~clk_ch;
  initial begin
    #3.1;
    forever #(REFERENCE_PERIOD / 2.0) clk_ref = ~clk_ref;
  end
  initial begin
    #5.3;
    forever #(BM_PERIOD / 2.0) clk_bm = ~clk_bm;
  end
  initial begin
    #7.7;
    forever #(CFG_PERIOD / 2.0) clk_cfg = ~clk_cfg;
  end

  // case files
  string case_directory = "tests/cases";
  string case_name = "workload";
  logic [64:0] input_beats [MAX_BEATS];
  logic [64:0] output_beats [MAX_BEATS];
  logic [111:0] sector_lines [2];
  int input_count;
  int output_count;

  // run state
  string window = "full";
  string saif_file = "activity.saif";
  bit idle_in_flight = 1'b0;
  int input_position = 0;
  int output_position = 0;
  bit first_taken = 1'b0;
  bit last_taken = 1'b0;
  bit streaming = 1'b0;
  realtime window_start;

  function automatic void fail(input string reason);
    $display("POWER BENCH FAIL %t: %s", $realtime, reason);
    $fatal(1);
  endfunction

  // input and output streams at full rate
  always @(posedge clk_bm) begin
    if (in_tvalid && in_tready) begin
      first_taken <= 1'b1;
      input_position <= input_position + 1;
    end
    if (out_tvalid && out_tready) begin
      if (output_position >= output_count)
        fail($sformatf("output beat %017h after the last expected one", {out_tlast, out_tdata}));
      else if ({out_tlast, out_tdata} !== output_beats[output_position])
        fail($sformatf("output beat %0d: expected %017h, got %017h", output_position,
                       output_beats[output_position], {out_tlast, out_tdata}));
      if (out_tlast) last_taken <= 1'b1;
      output_position <= output_position + 1;
    end
  end

  always @(posedge clk_bm) begin
    #1.0;
    if (streaming && input_position < input_count) begin
      in_tvalid = 1'b1;
      in_tdata = input_beats[input_position][63:0];
      in_tlast = input_beats[input_position][64];
    end else begin
      in_tvalid = 1'b0;
      in_tlast = 1'b0;
    end
    out_tready = bm_reset_n;
  end

  task automatic load_case();
    string prefix;
    prefix = {case_directory, "/", case_name};
    foreach (input_beats[i]) input_beats[i] = '1;
    foreach (output_beats[i]) output_beats[i] = '1;
    foreach (sector_lines[i]) sector_lines[i] = '1;
    $readmemh({prefix, "_sectors.hex"}, sector_lines);
    $readmemh({prefix, "_input.hex"}, input_beats);
    $readmemh({prefix, "_output.hex"}, output_beats);
    if (sector_lines[0] === '1 || sector_lines[1] !== '1)
      fail({prefix, "_sectors.hex must hold exactly one sector"});
    input_count = int'(sector_lines[0][111:96]);
    output_count = int'(sector_lines[0][95:80]);
    // the ring stays quiet, so the sector must use the reset values
    if (sector_lines[0][79:32] != {16'h0000, 8'h00, 8'h32, 16'h0500})
      fail("the sector needs register writes, which this testbench does not make");
    if (input_beats[input_count - 1][64] !== 1'b1 || input_beats[input_count] !== '1)
      fail("the input file does not end with the sector's last beat");
    if (output_beats[output_count - 1][64] !== 1'b1 || output_beats[output_count] !== '1)
      fail("the output file does not end with the sector's last beat");
  endtask

  task automatic open_window();
    window_start = $realtime;
    activity_window(saif_file);
  endtask

  task automatic close_window();
    activity_window("");
    $display("WINDOW %s %0.3f %0.3f ns", window, window_start, $realtime);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("cases=%s", case_directory));
    void'($value$plusargs("window=%s", window));
    void'($value$plusargs("saif=%s", saif_file));
    idle_in_flight = $test$plusargs("idle_in_flight");
    if (window != "full" && window != "idle") fail({"unknown window ", window});
    load_case();

    #300.0;
    cfg_reset_n = 1'b1;
    #40.0;
    bm_reset_n = 1'b1;
    #40.0;
    core_reset_n = 1'b1;
    #(START_DELAY);
    streaming = 1'b1;

    fork
      begin
        #(RUN_LIMIT);
        fail($sformatf("watchdog: %0d of %0d output beats after %0.0f us", output_position, output_count,
                       RUN_LIMIT / 1000.0));
      end
    join_none

    wait (first_taken);
    if (window == "full") begin
      open_window();
      wait (last_taken);
      close_window();
    end else if (idle_in_flight) begin
      $display("idle window opened with the sector in flight");
      open_window();
      #(IDLE_LENGTH);
      close_window();
    end else begin
      wait (last_taken);
      #(IDLE_SETTLE);
      open_window();
      #(IDLE_LENGTH);
      close_window();
    end

    if (!idle_in_flight && output_position != output_count)
      fail($sformatf("%0d of %0d output beats", output_position, output_count));
    $display("%0d input and %0d output beats", input_position, output_position);
    $display("POWER BENCH PASS");
    $finish;
  end

endmodule
