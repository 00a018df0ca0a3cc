`timescale 1ns/1ps

module ring_monitor (
  input  logic        clock,
  input  logic        reset_n,
  // edges after the release in which the node may still be held in reset
  input  int          release_edges,
  input  logic [7:0]  in_data,
  input  logic        in_frame,
  input  logic [7:0]  out_data,
  input  logic        out_frame,
  input  logic        quiet,
  output int          read_count,
  output logic [15:0] read_value,
  output logic        failed
);

  localparam logic [6:0] NODE_ADDRESS = 7'h05;
  localparam int SETTLE_EDGES = 4;

  int edges = 0;
  int grace = 0;
  logic [7:0] previous_data = '0;
  logic previous_frame = 1'b0;
  int previous_position = 0;
  logic previous_read = 1'b0;
  int position = 0;
  logic frame_read = 1'b0;
  logic [7:0] value_high = '0;
  int reads = 0;
  logic [15:0] value = '0;
  logic failure = 1'b0;
  logic reset_pulsed = 1'b0;

  assign read_count = reads;
  assign read_value = value;
  assign failed = failure;

  function automatic void report(input string message);
    if (failure || quiet) return;
    $display("FAIL %t: %s", $realtime, message);
    failure = 1'b1;
  endfunction

  // a reset shorter than a cycle still clears the node, which its synchronizer then holds
  always @(negedge reset_n) reset_pulsed = 1'b1;

  always @(posedge clock) begin
    logic in_reset;
    in_reset = !reset_n || reset_pulsed;
    reset_pulsed = 1'b0;
    edges++;

    if (in_reset) begin
      if (edges > SETTLE_EDGES && (out_data !== 8'h00 || out_frame !== 1'b0))
        report($sformatf("ring output is %02h frame %b during the cfg reset", out_data, out_frame));
      grace = release_edges;
      position = 0;
      frame_read = 1'b0;
    end else if (edges > SETTLE_EDGES) begin
      if (previous_frame && previous_read && previous_position >= 2) begin
        // data bytes of a read for this node carry the register value
        if (out_frame !== 1'b1)
          report($sformatf("frame flag dropped on byte %0d of a read frame", previous_position));
        if (previous_position == 2) begin
          value_high = out_data;
        end else begin
          value = {value_high, out_data};
          reads++;
        end
      end else if (out_data !== previous_data || out_frame !== previous_frame) begin
        // the node may still be held by its reset synchronizer just after the release
        if (!(grace > 0 && out_data === 8'h00 && out_frame === 1'b0))
          report($sformatf("ring byte %02h frame %b came out as %02h frame %b one cycle later",
                           previous_data, previous_frame, out_data, out_frame));
      end
      if (grace > 0) grace--;
    end

    // byte position of the byte taken at this edge
    if (!in_reset && in_frame) begin
      position = previous_frame ? (previous_position + 1) % 4 : 0;
      if (position == 0) frame_read = in_data[7:1] == NODE_ADDRESS && !in_data[0];
    end
    previous_position = position;
    previous_read = frame_read;
    previous_frame = in_reset ? 1'b0 : in_frame;
    previous_data = in_data;
  end

endmodule
