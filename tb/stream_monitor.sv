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
  // beats still pass at the first two clk_bm edges after core_reset_n falls
  localparam int CORE_RESET_EDGES = 2;

  int edges = 0;
  realtime edge_time = 0.0;
  realtime bm_assert_time = -1.0;
  int core_edges_left = 0;
  logic core_closed = 1'b0;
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

  always @(negedge core_reset_n) if (core_edges_left == 0) core_edges_left = CORE_RESET_EDGES;
  always @(negedge bm_reset_n) bm_assert_time = $realtime;

  always @(posedge clock) begin
    logic bm_event;
    logic closed;
    logic landed;
    logic taken;
    logic done_expected;

    bm_event = bm_assert_time > edge_time;
    closed = core_closed || !bm_reset_n || bm_event;
    edge_time = $realtime;
    edges++;

    if (edges > SETTLE_EDGES) begin
      // ports closed in reset
      if (closed && in_tready !== 1'b0)
        report("in_tready is high while a reset holds the input port");
      if (closed && out_tvalid !== 1'b0)
        report("out_tvalid is high while a reset holds the output port");

      // offered beat holds
      if (held && !closed) begin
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

    taken = out_tvalid && out_tready && !closed;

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

    // the core reset reaches the ports after the transfers of its second edge
    landed = 1'b0;
    if (core_edges_left > 0) begin
      core_edges_left--;
      if (core_edges_left == 0) begin
        landed = 1'b1;
        core_closed = 1'b1;
        if (output_open) closing = 1'b1;
      end
    end
    if (core_reset_n && core_edges_left == 0) core_closed = 1'b0;

    // a clk_bm reset forgets the open sector and the pulse
    if (bm_event || !bm_reset_n) begin
      output_open = 1'b0;
      closing = 1'b0;
      done_left = 0;
    end

    held = out_tvalid && !out_tready && !closed && !landed;
    held_beat = {out_tlast, out_tdata};
    closing_registered <= closing;
  end

  // Outputs come from clk_bm flops, so in zero-delay simulation they move in
  // the time step of a rising edge. Only bm_reset_n may move them between
  // edges. A move at the in_tvalid drive time also shows a combinational path
  // from in_tvalid to in_tready.
  always @(in_tready or out_tvalid or out_tlast or out_tdata or done_irq) begin
    if (edges > SETTLE_EDGES && bm_reset_n && $realtime != edge_time)
      report($sformatf("stream outputs moved between clk_bm edges: in_tready %b out_tvalid %b out_tlast %b done_irq %b",
                       in_tready, out_tvalid, out_tlast, done_irq));
  end

endmodule
