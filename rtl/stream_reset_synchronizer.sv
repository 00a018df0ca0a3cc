module stream_reset_synchronizer (
  input  logic clock,
  input  logic test_mode,
  input  logic local_reset_n,
  input  logic remote_reset_n,
  input  logic other_side_reset_n,
  output logic reset_out_n
);

  logic remote_caught_n;
  logic other_side_set_n;
  logic other_side_entered;
  logic first_stage;
  logic second_stage;

  // the other domain's reset is caught at once, so that a pulse shorter than
  // a cycle is kept, and reaches the output only through the two stages below
  always_ff @(posedge clock or negedge remote_reset_n) begin
    if (!remote_reset_n) begin
      remote_caught_n <= 1'b0;
    end else begin
      remote_caught_n <= 1'b1;
    end
  end

  // after the domain's own reset ends, the output stays asserted until the
  // other side of the stream buffers is in reset too (other_side_reset_n is
  // that side's output), so neither side leaves reset before the other has
  // entered it
  assign other_side_set_n = other_side_reset_n | ~local_reset_n;

  // a flip-flop with asynchronous set and reset, which never act together:
  // cleared by the domain's own reset, set while the other side is in reset
  // after it
  sky130_fd_sc_hd__dfbbp_1 u_other_side_entered (
    .CLK     (clock),
    .D       (other_side_entered),
    .RESET_B (local_reset_n),
    .SET_B   (other_side_set_n),
    .Q       (other_side_entered),
    .Q_N     ()
  );

  // the domain's own reset asserts at once; the other domain's asserts on
  // the second or third edge after it; the output releases on the second or
  // third edge after both have ended and the other side has entered reset
  always_ff @(posedge clock or negedge local_reset_n) begin
    if (!local_reset_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= remote_caught_n & other_side_entered;
      second_stage <= first_stage;
    end
  end

  // scan bypass
  assign reset_out_n = test_mode ? (local_reset_n & remote_reset_n) : second_stage;

endmodule
