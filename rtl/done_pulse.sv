module done_pulse (
  input  logic clock,
  input  logic reset_n,
  input  logic trigger,
  output logic done_irq
);

  logic [1:0] remaining;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      done_irq <= 1'b0;
      remaining <= 2'd0;
    end else if (trigger) begin
      done_irq <= 1'b1;
      remaining <= 2'd2;
    end else if (remaining != 2'd0) begin
      remaining <= remaining - 2'd1;
    end else begin
      done_irq <= 1'b0;
    end
  end

endmodule
