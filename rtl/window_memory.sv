module window_memory (
  input  logic       clock,
  input  logic       select,
  input  logic       write,
  input  logic [9:0] address,
  input  logic [7:0] write_data,
  output logic [7:0] read_data
);

  logic       read_pending;
  logic [7:0] macro_read_data;

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0   (clock),
    .csb0   (~select),
    .web0   (~write),
    .wmask0 (1'b1),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (macro_read_data),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (10'd0),
    .dout1  ()
  );

  // the macro drives dout0 after the falling edge and lets it go unknown after
  // the next rising edge, so the register captures only in the cycle after a read
  always_ff @(posedge clock) begin
    read_pending <= select & ~write;
  end

  always_ff @(posedge clock) begin
    if (read_pending) begin
      read_data <= macro_read_data;
    end
  end

endmodule
