module phase_loop #(
  parameter int TAPS = 8
) (
  input  logic clock,
  input  logic reset_n,
  input  logic load,
  input  logic [15:0] seed_phase,
  input  logic [23:0] seed_frequency,
  input  logic sample_valid,
  input  logic signed [5:0] sample,
  input  logic advance,
  input  logic [15:0] nominal_frequency,
  input  logic [3:0] proportional_shift,
  input  logic [3:0] integral_shift,
  input  logic [15:0] slicer_threshold,
  output logic phase_valid,
  output logic [15:0] phase,
  output logic [23:0] frequency
);

  logic position_strobe;
  logic load_delayed;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      position_strobe <= 1'b0;
      load_delayed <= 1'b0;
    end else begin
      position_strobe <= sample_valid & advance;
      load_delayed <= load;
    end
  end

  // sample window, newest at the top
  logic [6*TAPS-1:0] window;

  always_ff @(posedge clock) begin
    if (load) begin
      window <= '0;
    end else if (sample_valid) begin
      window <= {sample, window[6*TAPS-1:6]};
    end
  end

  // interpolator, cycles 1 and 2
  logic interpolator_enable;
  logic [15:0] sum_row;
  logic [15:0] carry_row;

  // the interpolator also steps once after a load, on the cleared window, so that its rows are zero
  // by the second position strobe. The detector history is cleared by the load, which makes the
  // error from the stale rows at the first strobe zero as well.
  assign interpolator_enable = position_strobe | load_delayed;

  polyphase_interpolator #(
    .TAPS(TAPS)
  ) u_interpolator (
    .clock(clock),
    .enable(interpolator_enable),
    .samples(window),
    .phase_set(phase[15:11]),
    .sum_row(sum_row),
    .carry_row(carry_row)
  );

  // slicer and timing error, cycle 3
  logic signed [15:0] error;

  timing_detector u_detector (
    .clock(clock),
    .enable(position_strobe),
    .clear(load),
    .sum_row(sum_row),
    .carry_row(carry_row),
    .threshold(slicer_threshold),
    .error(error)
  );

  // loop filter and phase, cycle 4
  logic [15:0] proportional;

  loop_filter u_filter (
    .clock(clock),
    .enable(position_strobe),
    .load(load),
    .seed_frequency(seed_frequency),
    .error(error),
    .proportional_shift(proportional_shift),
    .integral_shift(integral_shift),
    .frequency(frequency),
    .proportional(proportional)
  );

  phase_accumulator u_accumulator (
    .clock(clock),
    .enable(position_strobe),
    .load(load),
    .seed_phase(seed_phase),
    .nominal_frequency(nominal_frequency),
    .frequency_integer(frequency[23:8]),
    .proportional(proportional),
    .phase(phase)
  );

  assign phase_valid = position_strobe;

endmodule
