module timing_detector (
  input  logic clock,
  input  logic enable,
  input  logic clear,
  input  logic [15:0] sum_row,
  input  logic [15:0] carry_row,
  input  logic [15:0] threshold,
  output logic signed [15:0] error
);

  logic signed [15:0] interpolant;
  logic above;
  logic below;
  logic signed [15:0] previous;
  logic previous_above;
  logic previous_below;

  // ternary slicer
  assign interpolant = sum_row + carry_row;
  assign above = 17'(interpolant) > $signed({1'b0, threshold});
  assign below = 17'(interpolant) < -$signed({1'b0, threshold});

  // y(i) d(i-1) from the rows, negated as ~sum + ~carry + 2
  logic [15:0] current_sum;
  logic [15:0] current_carry;
  logic [15:0] current_offset;

  assign current_sum = previous_above ? sum_row : previous_below ? ~sum_row : '0;
  assign current_carry = previous_above ? carry_row : previous_below ? ~carry_row : '0;
  assign current_offset = {14'd0, previous_below, 1'b0};

  // error for each decision of this position, formed while the slicer settles
  logic signed [15:0] error_above;
  logic signed [15:0] error_level;
  logic signed [15:0] error_below;

  assign error_above = current_sum + current_carry + current_offset - previous;
  assign error_level = current_sum + current_carry + current_offset;
  assign error_below = current_sum + current_carry + current_offset + previous;

  always_ff @(posedge clock) begin
    if (clear) begin
      previous <= '0;
      previous_above <= 1'b0;
      previous_below <= 1'b0;
      error <= '0;
    end else if (enable) begin
      previous <= interpolant;
      previous_above <= above;
      previous_below <= below;
      error <= above ? error_above : below ? error_below : error_level;
    end
  end

endmodule
