module stream_reset_synchronizer (
  input  logic clock,
  input  logic test_mode,
  input  logic local_reset_n,
  input  logic remote_reset_n,
  input  logic other_side_reset_n,
  output logic reset_out_n
);

  logic reset_in_n;
  logic first_stage;
  logic second_stage;

  // broken on purpose: the other domain's reset clears the output at once
  assign reset_in_n = local_reset_n & remote_reset_n;

  always_ff @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign reset_out_n = test_mode ? reset_in_n : second_stage;

endmodule
