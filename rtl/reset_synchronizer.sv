module reset_synchronizer (
  input  logic clock,
  input  logic test_mode,
  input  logic reset_a_n,
  input  logic reset_b_n,
  output logic reset_out_n
);

  logic reset_in_n;
  logic first_stage;
  logic second_stage;

  assign reset_in_n = reset_a_n & reset_b_n;

  // assert at once, release on the second edge
  always_ff @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // scan bypass
  assign reset_out_n = test_mode ? reset_in_n : second_stage;

endmodule
