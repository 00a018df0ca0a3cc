`timescale 1ns/1ps

module stream_monitor (
  input  logic        clock,
  input  logic        core_reset_n,
  input  logic        bm_reset_n,
  input  logic        in_tready,
  input  logic [63:0] out_tdata,
  input  logic        out_tvalid,
  input  logic        out_tlast,
  input  logic        out_tready,
  input  logic        done_irq,
  input  logic        quiet,
  output logic        closing_due,
  output logic        failed
);

  // outputs are judged only after the reset has acted
  localparam int SETTLE_EDGES = 8;

  int edges = 0;
  realtime edge_time = 0.0;
  realtime core_assert_time = -1.0;
  realtime bm_assert_time = -1.0;
  logic output_open = 1'b0;
  logic closing = 1'b0;
  logic held = 1'b0;
  logic [64:0] held_beat = '0;
  int done_left = 0;
  logic failure = 1'b0;
  logic closing_registered = 1'b0;

  assign failed = failure;
  assign closing_due = closing_registered;

  function automatic void report(input string message);
    if (failure || quiet) return;
    $display("FAIL %t: %s", $realtime, message);
    failure = 1'b1;
  endfunction

  always @(negedge core_reset_n) core_assert_time = $realtime;
  always @(negedge bm_reset_n) bm_assert_time = $realtime;

  always @(posedge clock) begin
    logic core_event;
    logic bm_event;
    logic in_reset;
    logic taken;
    logic done_expected;

    core_event = core_assert_time > edge_time;
    bm_event = bm_assert_time > edge_time;
    in_reset = !core_reset_n || !bm_reset_n;
    edge_time = $realtime;
    edges++;

    if (edges > SETTLE_EDGES) begin
      // ports closed in reset
      if (in_reset && in_tready !== 1'b0)
        report("in_tready is high while a reset is asserted");
      if (in_reset && out_tvalid !== 1'b0)
        report("out_tvalid is high while a reset is asserted");

      // offered beat holds
      if (held && !core_event && !bm_event && !in_reset) begin
        if (out_tvalid !== 1'b1)
          report($sformatf("out_tvalid fell before beat %017h was taken", held_beat));
        else if ({out_tlast, out_tdata} !== held_beat)
          report($sformatf("offered beat changed from %017h to %017h before it was taken",
                           held_beat, {out_tlast, out_tdata}));
      end

      // done pulse
      done_expected = bm_reset_n && !bm_event && done_left > 0;
      if (done_irq !== done_expected)
        report($sformatf("done_irq is %b, expected %b (%0d cycles of the pulse left)",
                         done_irq, done_expected, done_left));
    end

    taken = out_tvalid && out_tready && !in_reset;

    if (done_left > 0) done_left--;

    if (taken && closing) begin
      if (out_tdata !== 64'h0 || out_tlast !== 1'b1)
        report($sformatf("closing beat after the core reset is %017h, expected zero samples with out_tlast",
                         {out_tlast, out_tdata}));
      if (!quiet) $display("%t: closing beat taken", $realtime);
      closing = 1'b0;
      output_open = 1'b0;
    end else if (taken) begin
      output_open = !out_tlast;
      if (out_tlast) done_left = 3;
    end

    // reset outcomes at the output port
    if (bm_event || !bm_reset_n) begin
      output_open = 1'b0;
      closing = 1'b0;
      done_left = 0;
    end else if (core_event && output_open) begin
      closing = 1'b1;
    end

    held = out_tvalid && !out_tready && !in_reset;
    held_beat = {out_tlast, out_tdata};
    closing_registered <= closing;
  end

  // in_tvalid changes 1 ns after each edge, so in_tready is sampled on both sides of that
  initial forever begin
    logic earlier_ready;
    realtime start;
    @(posedge clock);
    start = $realtime;
    #0.5;
    earlier_ready = in_tready;
    #1.0;
    if (edges > SETTLE_EDGES && core_reset_n && bm_reset_n && in_tready !== earlier_ready
        && core_assert_time < start && bm_assert_time < start)
      report($sformatf("in_tready changed from %b to %b between clock edges", earlier_ready, in_tready));
  end

endmodule
