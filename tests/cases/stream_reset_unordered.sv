module stream_reset_synchronizer (
  input  logic clock,
  input  logic test_mode,
  input  logic local_reset_n,
  input  logic remote_reset_n,
  input  logic other_side_reset_n,
  output logic reset_out_n
);

  logic remote_caught_n;
  logic first_stage;
  logic second_stage;

  // broken on purpose: a side of the stream buffers can leave reset before
  // the other side has entered it

  // the other domain's reset is caught at once, so that a pulse shorter than
  // a cycle is kept, and reaches the output only through the two stages below
  always_ff @(posedge clock or negedge remote_reset_n) begin
    if (!remote_reset_n) begin
      remote_caught_n <= 1'b0;
    end else begin
      remote_caught_n <= 1'b1;
    end
  end

  // the domain's own reset asserts at once; the other domain's asserts on
  // the second or third edge after it, and both release on the second edge
  // after they end
  always_ff @(posedge clock or negedge local_reset_n) begin
    if (!local_reset_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= remote_caught_n;
      second_stage <= first_stage;
    end
  end

  // scan bypass
  assign reset_out_n = test_mode ? (local_reset_n & remote_reset_n) : second_stage;

endmodule
