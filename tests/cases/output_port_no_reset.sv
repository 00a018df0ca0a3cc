module output_port (
  input  logic        clock,
  input  logic        bm_only_reset_n,
  input  logic        stream_reset_n,
  input  logic        fifo_valid,
  input  logic [64:0] fifo_data,
  output logic        fifo_ready,
  output logic [63:0] out_tdata,
  output logic        out_tvalid,
  output logic        out_tlast,
  input  logic        out_tready,
  output logic        sector_done
);

  logic stream_active;
  logic packet_open;
  logic closing_pending;
  logic closing_beat;
  logic taken;
  logic load;

  assign taken = out_tvalid & out_tready;
  assign load = stream_active & (~out_tvalid | out_tready);
  assign fifo_ready = load & ~closing_pending;
  assign sector_done = taken & out_tlast & ~closing_beat;

  always_ff @(posedge clock or negedge stream_reset_n) begin
    if (!stream_reset_n) begin
      stream_active <= 1'b0;
    end else begin
      stream_active <= 1'b1;
    end
  end

  // output register, out_tvalid without its reset
  always_ff @(posedge clock or negedge stream_reset_n) begin
    if (!stream_reset_n) begin
      out_tlast <= 1'b0;
      closing_beat <= 1'b0;
    end else if (load) begin
      out_tlast <= closing_pending | fifo_data[64];
      closing_beat <= closing_pending;
    end
  end

  always_ff @(posedge clock) begin
    if (load) begin
      out_tvalid <= closing_pending | fifo_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (load && (closing_pending || fifo_valid)) begin
      out_tdata <= closing_pending ? 64'd0 : fifo_data[63:0];
    end
  end

  // open packet, kept through a core reset
  always_ff @(posedge clock or negedge bm_only_reset_n) begin
    if (!bm_only_reset_n) begin
      packet_open <= 1'b0;
    end else if (taken) begin
      packet_open <= ~out_tlast;
    end
  end

  // close a packet that a core reset cut off
  always_ff @(posedge clock or negedge bm_only_reset_n) begin
    if (!bm_only_reset_n) begin
      closing_pending <= 1'b0;
    end else if (!stream_active) begin
      closing_pending <= packet_open;
    end else if (load) begin
      closing_pending <= 1'b0;
    end
  end

endmodule
