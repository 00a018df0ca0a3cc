module input_port (
  input  logic        clock,
  input  logic        bm_only_reset_n,
  input  logic        stream_reset_n,
  input  logic [63:0] in_tdata,
  input  logic        in_tvalid,
  input  logic        in_tlast,
  output logic        in_tready,
  output logic        fifo_valid,
  output logic [64:0] fifo_data,
  input  logic        fifo_ready
);

  logic stream_active;
  logic sector_open;
  logic discarding;
  logic accept;

  assign in_tready = stream_active & (discarding | fifo_ready);
  assign accept = in_tvalid & in_tready;

  assign fifo_valid = in_tvalid & stream_active & ~discarding;
  assign fifo_data = {in_tlast, in_tdata};

  always_ff @(posedge clock or negedge stream_reset_n) begin
    if (!stream_reset_n) begin
      stream_active <= 1'b0;
    end else begin
      stream_active <= 1'b1;
    end
  end

  // open sector, kept through a core reset
  always_ff @(posedge clock or negedge bm_only_reset_n) begin
    if (!bm_only_reset_n) begin
      sector_open <= 1'b0;
    end else if (accept) begin
      sector_open <= ~in_tlast;
    end
  end

  // drop the rest of a sector that a core reset cut off
  always_ff @(posedge clock or negedge bm_only_reset_n) begin
    if (!bm_only_reset_n) begin
      discarding <= 1'b0;
    end else if (!stream_active) begin
      discarding <= sector_open;
    end else if (accept && in_tlast) begin
      discarding <= 1'b0;
    end
  end

endmodule
