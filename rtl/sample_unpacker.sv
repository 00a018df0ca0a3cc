module sample_unpacker (
  input  logic              clock,
  input  logic              reset_n,
  input  logic              fifo_valid,
  input  logic [64:0]       fifo_data,
  output logic              fifo_ready,
  input  logic              sample_ready,
  output logic              sample_valid,
  output logic signed [5:0] sample,
  output logic              sample_last
);

  logic [59:0] beat_samples;
  logic [3:0]  remaining;
  logic        beat_last;
  logic        take;
  logic [3:0]  last_count;
  logic [3:0]  beat_count;

  assign sample_valid = (remaining != 4'd0);
  assign sample = beat_samples[5:0];
  assign sample_last = beat_last & (remaining == 4'd1);
  assign take = sample_valid & sample_ready;

  // next beat moves in as the current one hands over its last sample
  assign fifo_ready = (remaining == 4'd0) | (take & (remaining == 4'd1));

  // sample count of the beat
  assign last_count = fifo_data[63:60];
  always_comb begin
    if (!fifo_data[64] || last_count == 4'd0 || last_count > 4'd10) begin
      beat_count = 4'd10;
    end else begin
      beat_count = last_count;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      remaining <= 4'd0;
      beat_last <= 1'b0;
    end else if (fifo_valid && fifo_ready) begin
      remaining <= beat_count;
      beat_last <= fifo_data[64];
    end else if (take) begin
      remaining <= remaining - 4'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (fifo_valid && fifo_ready) begin
      beat_samples <= fifo_data[59:0];
    end else if (take) begin
      beat_samples <= {6'd0, beat_samples[59:6]};
    end
  end

endmodule
