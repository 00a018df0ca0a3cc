module loop_filter (
  input  logic clock,
  input  logic enable,
  input  logic load,
  input  logic [23:0] seed_frequency,
  input  logic signed [15:0] error,
  input  logic [3:0] proportional_shift,
  input  logic [3:0] integral_shift,
  output logic [23:0] frequency,
  output logic [15:0] proportional
);

  logic signed [23:0] integral;

  assign proportional = error >>> proportional_shift;
  assign integral = 24'(error) >>> integral_shift;

  always_ff @(posedge clock) begin
    if (load) begin
      frequency <= seed_frequency;
    end else if (enable) begin
      frequency <= frequency + integral;
    end
  end

endmodule
