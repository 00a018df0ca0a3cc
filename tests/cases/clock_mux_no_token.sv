module clock_mux (
  input  logic clk_ch,
  input  logic clk_ref,
  input  logic scan_clk,
  input  logic rate_select,
  input  logic test_mode,
  input  logic reset_n,
  output logic clk_core,
  output logic ch_enabled,
  output logic ref_enabled
);

  // deliberately broken, each side enables on its synchronized select once the
  // other side's enable, synchronized, is low, with no token between them
  logic ch_reset_n;
  logic ch_select;
  logic ref_enabled_at_ch;
  logic ref_reset_n;
  logic ref_select;
  logic ch_enabled_at_ref;
  logic ch_gated;
  logic ref_gated;
  logic scan_gated;
  logic ch_gated_n;
  logic ref_gated_n;
  logic scan_gated_n;

  reset_synchronizer u_ch_reset (
    .clock       (clk_ch),
    .test_mode   (test_mode),
    .reset_a_n   (reset_n),
    .reset_b_n   (1'b1),
    .reset_out_n (ch_reset_n)
  );

  synchronizer u_ch_select (
    .clock    (clk_ch),
    .reset_n  (1'b1),
    .data_in  (rate_select),
    .data_out (ch_select)
  );

  synchronizer u_ref_enabled_at_ch (
    .clock    (clk_ch),
    .reset_n  (ch_reset_n),
    .data_in  (ref_enabled),
    .data_out (ref_enabled_at_ch)
  );

  always_ff @(posedge clk_ch or negedge ch_reset_n) begin
    if (!ch_reset_n) begin
      ch_enabled <= 1'b0;
    end else begin
      ch_enabled <= ~ch_select & ~ref_enabled_at_ch;
    end
  end

  reset_synchronizer u_ref_reset (
    .clock       (clk_ref),
    .test_mode   (test_mode),
    .reset_a_n   (reset_n),
    .reset_b_n   (1'b1),
    .reset_out_n (ref_reset_n)
  );

  synchronizer u_ref_select (
    .clock    (clk_ref),
    .reset_n  (1'b1),
    .data_in  (rate_select),
    .data_out (ref_select)
  );

  synchronizer u_ch_enabled_at_ref (
    .clock    (clk_ref),
    .reset_n  (ref_reset_n),
    .data_in  (ch_enabled),
    .data_out (ch_enabled_at_ref)
  );

  always_ff @(posedge clk_ref or negedge ref_reset_n) begin
    if (!ref_reset_n) begin
      ref_enabled <= 1'b0;
    end else begin
      ref_enabled <= ref_select & ~ch_enabled_at_ref;
    end
  end

  sky130_fd_sc_hd__dlclkp_1 u_ch_gate (
    .CLK  (clk_ch),
    .GATE (ch_enabled & ~test_mode),
    .GCLK (ch_gated)
  );

  sky130_fd_sc_hd__dlclkp_1 u_ref_gate (
    .CLK  (clk_ref),
    .GATE (ref_enabled & ~test_mode),
    .GCLK (ref_gated)
  );

  sky130_fd_sc_hd__dlclkp_1 u_scan_gate (
    .CLK  (scan_clk),
    .GATE (test_mode),
    .GCLK (scan_gated)
  );

  sky130_fd_sc_hd__clkinv_1 u_ch_inverter (
    .A (ch_gated),
    .Y (ch_gated_n)
  );

  sky130_fd_sc_hd__clkinv_1 u_ref_inverter (
    .A (ref_gated),
    .Y (ref_gated_n)
  );

  sky130_fd_sc_hd__clkinv_1 u_scan_inverter (
    .A (scan_gated),
    .Y (scan_gated_n)
  );

  sky130_fd_sc_hd__nand3_2 u_combine (
    .A (ch_gated_n),
    .B (ref_gated_n),
    .C (scan_gated_n),
    .Y (clk_core)
  );

endmodule
