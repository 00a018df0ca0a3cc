module trajectory_memory (
  input  logic        clock,
  input  logic        select,
  input  logic        write,
  input  logic [3:0]  write_mask,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic        read_pending;
  logic [31:0] macro_read_data;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clock),
    .csb0   (~select),
    .web0   (~write),
    .wmask0 (write_mask),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (macro_read_data),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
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
