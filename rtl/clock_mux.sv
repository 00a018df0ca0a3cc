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

  logic ch_reset_n;
  logic ch_select;
  logic ch_pass;
  logic ref_pass_at_ch;
  logic ch_holds;
  logic ch_wanted;

  logic ref_reset_n;
  logic ref_select;
  logic ref_pass;
  logic ch_pass_at_ref;
  logic ref_holds;
  logic ref_wanted;

  logic ch_gate_enable;
  logic ref_gate_enable;
  logic ch_gated;
  logic ref_gated;
  logic scan_gated;
  logic ch_gated_n;
  logic ref_gated_n;
  logic scan_gated_n;

  // The ref side holds the token while the two pass toggles are equal and the
  // ch side while they differ. A side toggles its pass bit in the edge in which
  // its enable register falls. The other side takes three of its own edges to
  // enable, so the old gate has closed well before the new one opens. Reset
  // clears both enables, which stops the core clock without a short pulse, and
  // leaves the token with the ref side.

  // ch side
  reset_synchronizer u_ch_reset (
    .clock       (clk_ch),
    .test_mode   (test_mode),
    .reset_a_n   (reset_n),
    .reset_b_n   (1'b1),
    .reset_out_n (ch_reset_n)
  );

  // the select synchronizers have no reset, so that they hold the live select
  // by the time the side's own reset releases
  synchronizer u_ch_select (
    .clock    (clk_ch),
    .reset_n  (1'b1),
    .data_in  (rate_select),
    .data_out (ch_select)
  );

  synchronizer u_ref_pass_at_ch (
    .clock    (clk_ch),
    .reset_n  (ch_reset_n),
    .data_in  (ref_pass),
    .data_out (ref_pass_at_ch)
  );

  assign ch_holds = ch_pass ^ ref_pass_at_ch;
  assign ch_wanted = ~ch_select;

  always_ff @(posedge clk_ch or negedge ch_reset_n) begin
    if (!ch_reset_n) begin
      ch_enabled <= 1'b0;
      ch_pass <= 1'b0;
    end else begin
      ch_enabled <= ch_holds & ch_wanted;
      if (ch_holds && !ch_wanted) begin
        ch_pass <= ~ch_pass;
      end
    end
  end

  // ref side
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

  synchronizer u_ch_pass_at_ref (
    .clock    (clk_ref),
    .reset_n  (ref_reset_n),
    .data_in  (ch_pass),
    .data_out (ch_pass_at_ref)
  );

  assign ref_holds = ~(ref_pass ^ ch_pass_at_ref);
  assign ref_wanted = ref_select;

  always_ff @(posedge clk_ref or negedge ref_reset_n) begin
    if (!ref_reset_n) begin
      ref_enabled <= 1'b0;
      ref_pass <= 1'b0;
    end else begin
      ref_enabled <= ref_holds & ref_wanted;
      if (ref_holds && !ref_wanted) begin
        ref_pass <= ~ref_pass;
      end
    end
  end

  // branch gates, functional branches blocked in test mode
  assign ch_gate_enable = ch_enabled & ~test_mode;
  assign ref_gate_enable = ref_enabled & ~test_mode;

  sky130_fd_sc_hd__dlclkp_2 u_ch_gate (
    .CLK  (clk_ch),
    .GATE (ch_gate_enable),
    .GCLK (ch_gated)
  );

  sky130_fd_sc_hd__dlclkp_2 u_ref_gate (
    .CLK  (clk_ref),
    .GATE (ref_gate_enable),
    .GCLK (ref_gated)
  );

  sky130_fd_sc_hd__dlclkp_2 u_scan_gate (
    .CLK  (scan_clk),
    .GATE (test_mode),
    .GCLK (scan_gated)
  );

  // or of the three branches through inverters and a nand3
  sky130_fd_sc_hd__clkinv_2 u_ch_inverter (
    .A (ch_gated),
    .Y (ch_gated_n)
  );

  sky130_fd_sc_hd__clkinv_2 u_ref_inverter (
    .A (ref_gated),
    .Y (ref_gated_n)
  );

  sky130_fd_sc_hd__clkinv_2 u_scan_inverter (
    .A (scan_gated),
    .Y (scan_gated_n)
  );

  sky130_fd_sc_hd__nand3_4 u_combine (
    .A (ch_gated_n),
    .B (ref_gated_n),
    .C (scan_gated_n),
    .Y (clk_core)
  );

endmodule
