module clock_test_override (
  input  logic functional_clock,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clock
);

  logic functional_mode;
  logic functional_branch_n;
  logic scan_branch_n;

  // two nand levels, so every edge passes one rising and one falling stage
  sky130_fd_sc_hd__inv_1 u_mode_inverter (
    .A (test_mode),
    .Y (functional_mode)
  );

  sky130_fd_sc_hd__nand2_2 u_functional_branch (
    .A (functional_clock),
    .B (functional_mode),
    .Y (functional_branch_n)
  );

  sky130_fd_sc_hd__nand2_2 u_scan_branch (
    .A (scan_clk),
    .B (test_mode),
    .Y (scan_branch_n)
  );

  sky130_fd_sc_hd__nand2_2 u_combine (
    .A (functional_branch_n),
    .B (scan_branch_n),
    .Y (clock)
  );

endmodule
