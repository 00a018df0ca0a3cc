// Behavioural models of the library cells that the rtl instantiates, because
// the PDK's cell models do not build in this simulator.

module sky130_fd_sc_hd__clkinv_2 (input wire A, output wire Y);
  assign Y = ~A;
endmodule

module sky130_fd_sc_hd__inv_1 (input wire A, output wire Y);
  assign Y = ~A;
endmodule

module sky130_fd_sc_hd__nand2_2 (input wire A, input wire B, output wire Y);
  assign Y = ~(A & B);
endmodule

module sky130_fd_sc_hd__nand3_4 (input wire A, input wire B, input wire C, output wire Y);
  assign Y = ~(A & B & C);
endmodule

module sky130_fd_sc_hd__dlclkp_2 (input wire CLK, input wire GATE, output wire GCLK);
  logic enabled;
  always_latch if (!CLK) enabled = GATE;
  assign GCLK = CLK & enabled;
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (input wire CLK, input wire GATE, input wire SCE, output wire GCLK);
  logic enabled;
  always_latch if (!CLK) enabled = GATE | SCE;
  assign GCLK = CLK & enabled;
endmodule

module sky130_fd_sc_hd__dfbbp_1 (input wire CLK, input wire D, input wire RESET_B, input wire SET_B,
                                 output logic Q, output wire Q_N);
  always @(posedge CLK or negedge RESET_B or negedge SET_B) begin
    if (!RESET_B) Q <= 1'b0;
    else if (!SET_B) Q <= 1'b1;
    else Q <= D;
  end
  assign Q_N = ~Q;
endmodule
