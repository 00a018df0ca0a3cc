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

  // phase, nominal step and frequency are compressed while the proportional term is shifted
  logic [15:0] first_sum;
  logic [15:0] first_carry;
  logic [15:0] second_sum;
  logic [15:0] second_carry;

  assign first_sum = phase ^ nominal_frequency ^ frequency_integer;
  assign first_carry = {(phase[14:0] & nominal_frequency[14:0]) | (phase[14:0] & frequency_integer[14:0]) | (nominal_frequency[14:0] & frequency_integer[14:0]), 1'b0};
  assign second_sum = first_sum ^ first_carry ^ proportional;
  assign second_carry = {(first_sum[14:0] & first_carry[14:0]) | (first_sum[14:0] & proportional[14:0]) | (first_carry[14:0] & proportional[14:0]), 1'b0};

  always_ff @(posedge clock) begin
    if (load) begin
      phase <= seed_phase;
    end else if (enable) begin
      phase <= second_sum + second_carry;
    end
  end

endmodule
