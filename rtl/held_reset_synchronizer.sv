module held_reset_synchronizer (
  input  logic clock,
  input  logic test_mode,
  input  logic reset_in_n,
  input  logic clear_n,
  output logic reset_out_n
);

  logic first_stage;
  logic second_stage;

  // The reset reaches the output only at clock edges. It asserts on the
  // first or second edge after it falls and releases on the second or third
  // edge after it rises, and the first stage keeps a pulse shorter than a
  // cycle. clear_n clears the output at once and must rise no later than
  // reset_in_n, so that the output never changes at its release.
  always_ff @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
    end
  end

  always_ff @(posedge clock or negedge clear_n) begin
    if (!clear_n) begin
      second_stage <= 1'b0;
    end else begin
      second_stage <= first_stage;
    end
  end

  // scan bypass
  assign reset_out_n = test_mode ? reset_in_n : second_stage;

endmodule
