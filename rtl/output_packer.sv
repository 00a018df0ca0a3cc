module output_packer (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        sample_valid,
  input  logic [7:0]  sample,
  input  logic        sample_last,
  output logic        sample_ready,
  output logic        fifo_valid,
  output logic [64:0] fifo_data,
  input  logic        fifo_ready,
  output logic        idle
);

  logic [63:0] beat;
  logic [63:0] merged;
  logic [2:0]  lane;
  logic        take;
  logic        beat_complete;

  assign sample_ready = !fifo_valid || fifo_ready;
  assign take = sample_valid && sample_ready;
  assign beat_complete = (lane == 3'd7) || sample_last;
  assign idle = !fifo_valid && (lane == 3'd0);

  // lanes above the current one are still zero, which pads a short beat
  always_comb begin
    merged = beat;
    for (int k = 0; k < 8; k++) begin
      if (lane == 3'(k)) begin
        merged[8*k +: 8] = sample;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      beat <= '0;
      lane <= '0;
      fifo_valid <= 1'b0;
    end else begin
      if (fifo_valid && fifo_ready) begin
        fifo_valid <= 1'b0;
      end
      if (take) begin
        if (beat_complete) begin
          beat <= '0;
          lane <= '0;
          fifo_valid <= 1'b1;
        end else begin
          beat <= merged;
          lane <= lane + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (take && beat_complete) begin
      fifo_data <= {sample_last, merged};
    end
  end

endmodule
