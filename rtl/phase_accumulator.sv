module phase_accumulator (
  input  logic clock,
  input  logic enable,
  input  logic load,
  input  logic [15:0] seed_phase,
  input  logic [15:0] nominal_frequency,
  input  logic [15:0] frequency_integer,
  input  logic [15:0] proportional,
  output logic [15:0] phase
);

  always_ff @(posedge clock) begin
    if (load) begin
      phase <= seed_phase;
    end else if (enable) begin
      phase <= phase + nominal_frequency + frequency_integer + proportional;
    end
  end

endmodule
