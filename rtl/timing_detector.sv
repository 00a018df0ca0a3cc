module timing_detector (
  input  logic clock,
  input  logic enable,
  input  logic clear,
  input  logic [15:0] sum_row,
  input  logic [15:0] carry_row,
  input  logic [15:0] threshold,
  output logic signed [15:0] error
);

  // 3:2 compression, carry row in 31:16 with spare in its free low bit
  function automatic logic [31:0] compress(logic [15:0] a, logic [15:0] b, logic [15:0] c, logic spare);
    logic [14:0] majority;
    majority = (a[14:0] & b[14:0]) | (a[14:0] & c[14:0]) | (b[14:0] & c[14:0]);
    return {majority, spare, a ^ b ^ c};
  endfunction

  // two-row add with a carry in
  function automatic logic [15:0] add(logic [31:0] rows, logic carry_in);
    return 16'(({rows[15:0], carry_in} + {rows[31:16], carry_in}) >> 1);
  endfunction

  logic signed [15:0] interpolant;
  logic above;
  logic below;
  logic signed [15:0] previous;
  logic previous_above;
  logic previous_below;
  logic primed;

  // ternary slicer
  assign interpolant = sum_row + carry_row;
  assign above = 17'(interpolant) > $signed({1'b0, threshold});
  assign below = 17'(interpolant) < -$signed({1'b0, threshold});

  // y(i) d(i-1) in carry-save form, negated as ~sum + ~carry + 2
  logic [15:0] current_sum;
  logic [15:0] current_carry;
  logic negate;

  assign negate = previous_below;
  assign current_sum = previous_above ? sum_row : previous_below ? ~sum_row : '0;
  assign current_carry = previous_above ? carry_row : previous_below ? ~carry_row : '0;

  // error for each decision of this position, formed while the slicer settles
  logic [31:0] level_rows;
  logic [31:0] below_rows;
  logic [31:0] above_partial_rows;
  logic [31:0] above_rows;
  logic signed [15:0] error_level;
  logic signed [15:0] error_below;
  logic signed [15:0] error_above;

  assign level_rows = compress(current_sum, current_carry, {14'd0, negate, 1'b0}, 1'b0);
  assign error_level = add(level_rows, 1'b0);

  assign below_rows = compress(current_sum, current_carry, previous, negate);
  assign error_below = add(below_rows, negate);

  // -y(i-1) = ~previous + 1 brings a third correction bit, so one more level makes room for it
  assign above_partial_rows = compress(current_sum, current_carry, ~previous, 1'b1);
  assign above_rows = compress(above_partial_rows[15:0], above_partial_rows[31:16], {15'd0, negate}, negate);
  assign error_above = add(above_rows, 1'b0);

  // the two terms of e have opposite signs whenever both are nonzero, so |e| < 2^15 and the
  // error is kept in 16 bits. This holds only while the threshold is constant between loads.
  // the first step after a clear sees the interpolator's stale rows, whose error is
  // zero anyway, so they are dropped here to keep unknown values out of the loop
  always_ff @(posedge clock) begin
    if (clear) begin
      primed <= 1'b0;
      previous <= '0;
      previous_above <= 1'b0;
      previous_below <= 1'b0;
      error <= '0;
    end else if (enable) begin
      primed <= 1'b1;
      previous <= primed ? interpolant : '0;
      previous_above <= primed & above;
      previous_below <= primed & below;
      error <= !primed ? '0 : above ? error_above : below ? error_below : error_level;
    end
  end

endmodule
