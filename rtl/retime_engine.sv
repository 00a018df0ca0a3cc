module retime_engine #(
  parameter int          TAPS = 10,
  parameter logic [6:0]  NODE_ADDRESS = 7'h05
) (
  input  logic        clk_ch,
  input  logic        clk_ref,
  input  logic        rate_select,
  input  logic        core_reset_n,

  input  logic        clk_bm,
  input  logic        bm_reset_n,
  input  logic [63:0] in_tdata,
  input  logic        in_tvalid,
  input  logic        in_tlast,
  output logic        in_tready,
  output logic [63:0] out_tdata,
  output logic        out_tvalid,
  output logic        out_tlast,
  input  logic        out_tready,
  output logic        done_irq,

  input  logic        clk_cfg,
  input  logic        cfg_reset_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_enable,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int LEAD_WIDTH = 6 * (TAPS / 2);

  // clocks
  logic clk_core;
  logic clk_load;
  logic clk_backward;
  logic clk_output;
  logic clk_bm_root;
  logic clk_cfg_root;
  logic ch_enabled;
  logic ref_enabled;
  logic load_clock_enable;
  logic backward_clock_enable;
  logic output_clock_enable;

  // resets
  logic core_only_reset_n;
  logic core_stream_reset_n;
  logic bm_only_reset_n;
  logic bm_stream_reset_n;
  logic cfg_local_reset_n;
  logic config_reset_n;
  logic config_clear_n;
  logic both_reset_n;

  // input stream
  logic        input_port_valid;
  logic [64:0] input_port_data;
  logic        input_port_ready;
  logic        input_fifo_valid;
  logic [64:0] input_fifo_data;
  logic        input_fifo_ready;
  logic              unpacker_sample_valid;
  logic signed [5:0] unpacker_sample;
  logic              unpacker_sample_last;
  logic              unpacker_sample_ready;

  // output stream
  logic        packer_sample_valid;
  logic [7:0]  packer_sample;
  logic        packer_sample_last;
  logic        packer_sample_ready;
  logic        packer_fifo_valid;
  logic [64:0] packer_fifo_data;
  logic        packer_fifo_ready;
  logic        packer_idle;
  logic        output_fifo_valid;
  logic [64:0] output_fifo_data;
  logic        output_fifo_ready;
  logic        sector_done;

  // configuration and status
  logic [15:0] nominal_frequency;
  logic [3:0]  proportional_shift;
  logic [3:0]  integral_shift;
  logic [15:0] slicer_threshold;
  logic        status_capture;
  logic [15:0] sector_count;
  logic [15:0] sample_count;
  logic [15:0] slip_count;

  // forward loop
  logic              forward_load;
  logic              forward_sample_valid;
  logic signed [5:0] forward_sample;
  logic              forward_advance;
  logic [15:0]       forward_nominal_frequency;
  logic [3:0]        forward_proportional_shift;
  logic [3:0]        forward_integral_shift;
  logic [15:0]       forward_slicer_threshold;
  logic              forward_phase_valid;
  logic [15:0]       forward_phase;
  logic [23:0]       forward_frequency;

  // backward pass
  logic                  splice_start;
  logic [10:0]           splice_length;
  logic [15:0]           splice_seed_phase;
  logic [23:0]           splice_seed_frequency;
  logic [LEAD_WIDTH-1:0] splice_lead_in;
  logic [LEAD_WIDTH-1:0] splice_lead_out;
  logic                  splice_busy;
  logic                  splice_done;
  logic                  splice_window_select;
  logic [9:0]            splice_window_address;
  logic [7:0]            splice_window_read_data;
  logic                  splice_trajectory_select;
  logic                  splice_trajectory_write;
  logic [3:0]            splice_trajectory_mask;
  logic [8:0]            splice_trajectory_address;
  logic [31:0]           splice_trajectory_write_data;
  logic [31:0]           splice_trajectory_read_data;
  logic [15:0]           backward_nominal_frequency;
  logic [3:0]            backward_proportional_shift;
  logic [3:0]            backward_integral_shift;
  logic [15:0]           backward_slicer_threshold;
  logic                  backward_load;
  logic [15:0]           backward_seed_phase;
  logic [23:0]           backward_seed_frequency;
  logic                  backward_sample_valid;
  logic signed [5:0]     backward_sample;
  logic                  backward_advance;
  logic                  backward_phase_valid;
  logic [15:0]           backward_phase;
  logic [23:0]           backward_frequency;

  // output pass
  logic                  output_stage_start;
  logic [10:0]           output_stage_length;
  logic                  output_stage_sector_first;
  logic                  output_stage_sector_last;
  logic [LEAD_WIDTH-1:0] output_stage_lead_in;
  logic [LEAD_WIDTH-1:0] output_stage_lead_out;
  logic                  output_stage_busy;
  logic                  output_stage_done;
  logic                  output_stage_window_select;
  logic [9:0]            output_stage_window_address;
  logic [7:0]            output_stage_window_read_data;
  logic                  output_stage_trajectory_select;
  logic [8:0]            output_stage_trajectory_address;
  logic [31:0]           output_stage_trajectory_read_data;
  logic [15:0]           output_stage_slip_count;

  // memories, slot s in slice s
  logic [2:0]  window_select;
  logic [2:0]  window_write;
  logic [29:0] window_address;
  logic [23:0] window_write_data;
  logic [23:0] window_read_data;
  logic [2:0]  trajectory_select;
  logic [2:0]  trajectory_write;
  logic [11:0] trajectory_mask;
  logic [26:0] trajectory_address;
  logic [95:0] trajectory_write_data;
  logic [95:0] trajectory_read_data;

  assign scan_out = 8'h00;

  // clock roots
  clock_mux u_clock_mux (
    .clk_ch      (clk_ch),
    .clk_ref     (clk_ref),
    .scan_clk    (scan_clk),
    .rate_select (rate_select),
    .test_mode   (test_mode),
    .reset_n     (core_reset_n),
    .clk_core    (clk_core),
    .ch_enabled  (ch_enabled),
    .ref_enabled (ref_enabled)
  );

  clock_test_override u_bm_clock (
    .functional_clock (clk_bm),
    .scan_clk         (scan_clk),
    .test_mode        (test_mode),
    .clock            (clk_bm_root)
  );

  clock_test_override u_cfg_clock (
    .functional_clock (clk_cfg),
    .scan_clk         (scan_clk),
    .test_mode        (test_mode),
    .clock            (clk_cfg_root)
  );

  clock_gate u_load_gate (
    .clock       (clk_core),
    .enable      (load_clock_enable),
    .test_enable (scan_enable),
    .gated_clock (clk_load)
  );

  clock_gate u_backward_gate (
    .clock       (clk_core),
    .enable      (backward_clock_enable),
    .test_enable (scan_enable),
    .gated_clock (clk_backward)
  );

  clock_gate u_output_gate (
    .clock       (clk_core),
    .enable      (output_clock_enable),
    .test_enable (scan_enable),
    .gated_clock (clk_output)
  );

  // reset release
  reset_synchronizer u_core_only_reset (
    .clock       (clk_core),
    .test_mode   (test_mode),
    .reset_a_n   (core_reset_n),
    .reset_b_n   (1'b1),
    .reset_out_n (core_only_reset_n)
  );

  // a clk_bm reset reaches the core's stream logic only at core clock edges,
  // since the status counters that it spares take their enables from there;
  // each side of the stream buffers leaves reset only after the other side
  // has entered it
  stream_reset_synchronizer u_core_stream_reset (
    .clock              (clk_core),
    .test_mode          (test_mode),
    .local_reset_n      (core_reset_n),
    .remote_reset_n     (bm_reset_n),
    .other_side_reset_n (bm_stream_reset_n),
    .reset_out_n        (core_stream_reset_n)
  );

  reset_synchronizer u_bm_only_reset (
    .clock       (clk_bm_root),
    .test_mode   (test_mode),
    .reset_a_n   (bm_reset_n),
    .reset_b_n   (1'b1),
    .reset_out_n (bm_only_reset_n)
  );

  // a core reset reaches the ports' stream logic only at clk_bm edges, since
  // the ports' sector state and the buffer manager take each beat from there
  stream_reset_synchronizer u_bm_stream_reset (
    .clock              (clk_bm_root),
    .test_mode          (test_mode),
    .local_reset_n      (bm_reset_n),
    .remote_reset_n     (core_reset_n),
    .other_side_reset_n (core_stream_reset_n),
    .reset_out_n        (bm_stream_reset_n)
  );

  reset_synchronizer u_cfg_reset (
    .clock       (clk_cfg_root),
    .test_mode   (test_mode),
    .reset_a_n   (cfg_reset_n),
    .reset_b_n   (1'b1),
    .reset_out_n (cfg_local_reset_n)
  );

  // The ring's configuration logic takes its reset only at clk_cfg edges,
  // and is cleared at once only while the core is in reset too. What the
  // core copies is cleared only while the ring and the core are both in
  // reset.
  assign config_clear_n = cfg_reset_n | core_only_reset_n;
  assign both_reset_n = cfg_local_reset_n | core_only_reset_n;

  held_reset_synchronizer u_config_reset (
    .clock       (clk_cfg_root),
    .test_mode   (test_mode),
    .reset_in_n  (cfg_reset_n),
    .clear_n     (config_clear_n),
    .reset_out_n (config_reset_n)
  );

  // sample input
  input_port u_input_port (
    .clock           (clk_bm_root),
    .bm_only_reset_n (bm_only_reset_n),
    .stream_reset_n  (bm_stream_reset_n),
    .in_tdata        (in_tdata),
    .in_tvalid       (in_tvalid),
    .in_tlast        (in_tlast),
    .in_tready       (in_tready),
    .fifo_valid      (input_port_valid),
    .fifo_data       (input_port_data),
    .fifo_ready      (input_port_ready)
  );

  stream_fifo #(
    .WIDTH (65),
    .DEPTH (8)
  ) u_input_fifo (
    .write_clock   (clk_bm_root),
    .write_reset_n (bm_stream_reset_n),
    .write_valid   (input_port_valid),
    .write_data    (input_port_data),
    .write_ready   (input_port_ready),
    .read_clock    (clk_core),
    .read_reset_n  (core_stream_reset_n),
    .read_valid    (input_fifo_valid),
    .read_data     (input_fifo_data),
    .read_ready    (input_fifo_ready)
  );

  sample_unpacker u_unpacker (
    .clock        (clk_core),
    .reset_n      (core_stream_reset_n),
    .fifo_valid   (input_fifo_valid),
    .fifo_data    (input_fifo_data),
    .fifo_ready   (input_fifo_ready),
    .sample_ready (unpacker_sample_ready),
    .sample_valid (unpacker_sample_valid),
    .sample       (unpacker_sample),
    .sample_last  (unpacker_sample_last)
  );

  // register ring
  ring_node #(
    .NODE_ADDRESS (NODE_ADDRESS)
  ) u_ring_node (
    .cfg_clock          (clk_cfg_root),
    .cfg_reset_n        (cfg_local_reset_n),
    .config_reset_n     (config_reset_n),
    .both_reset_n       (both_reset_n),
    .ring_in_data       (ring_in_data),
    .ring_in_frame      (ring_in_frame),
    .ring_out_data      (ring_out_data),
    .ring_out_frame     (ring_out_frame),
    .core_clock         (clk_core),
    .core_reset_n       (core_only_reset_n),
    .nominal_frequency  (nominal_frequency),
    .proportional_shift (proportional_shift),
    .integral_shift     (integral_shift),
    .slicer_threshold   (slicer_threshold),
    .status_capture     (status_capture),
    .sector_count       (sector_count),
    .sample_count       (sample_count),
    .slip_count         (slip_count),
    .ch_enabled         (ch_enabled),
    .ref_enabled        (ref_enabled)
  );

  // window sequencing
  window_sequencer #(
    .TAPS (TAPS)
  ) u_sequencer (
    .clock                             (clk_core),
    .reset_n                           (core_stream_reset_n),
    .status_reset_n                    (core_only_reset_n),
    .sample_valid                      (unpacker_sample_valid),
    .sample                            (unpacker_sample),
    .sample_last                       (unpacker_sample_last),
    .sample_ready                      (unpacker_sample_ready),
    .nominal_frequency                 (nominal_frequency),
    .proportional_shift                (proportional_shift),
    .integral_shift                    (integral_shift),
    .slicer_threshold                  (slicer_threshold),
    .forward_load                      (forward_load),
    .forward_sample_valid              (forward_sample_valid),
    .forward_sample                    (forward_sample),
    .forward_advance                   (forward_advance),
    .forward_nominal_frequency         (forward_nominal_frequency),
    .forward_proportional_shift        (forward_proportional_shift),
    .forward_integral_shift            (forward_integral_shift),
    .forward_slicer_threshold          (forward_slicer_threshold),
    .forward_phase_valid               (forward_phase_valid),
    .forward_phase                     (forward_phase),
    .forward_frequency                 (forward_frequency),
    .splice_start                      (splice_start),
    .splice_length                     (splice_length),
    .splice_seed_phase                 (splice_seed_phase),
    .splice_seed_frequency             (splice_seed_frequency),
    .splice_lead_in                    (splice_lead_in),
    .splice_lead_out                   (splice_lead_out),
    .backward_nominal_frequency        (backward_nominal_frequency),
    .backward_proportional_shift       (backward_proportional_shift),
    .backward_integral_shift           (backward_integral_shift),
    .backward_slicer_threshold         (backward_slicer_threshold),
    .splice_busy                       (splice_busy),
    .splice_done                       (splice_done),
    .splice_window_select              (splice_window_select),
    .splice_window_address             (splice_window_address),
    .splice_window_read_data           (splice_window_read_data),
    .splice_trajectory_select          (splice_trajectory_select),
    .splice_trajectory_write           (splice_trajectory_write),
    .splice_trajectory_mask            (splice_trajectory_mask),
    .splice_trajectory_address         (splice_trajectory_address),
    .splice_trajectory_write_data      (splice_trajectory_write_data),
    .splice_trajectory_read_data       (splice_trajectory_read_data),
    .output_stage_start                (output_stage_start),
    .output_stage_length               (output_stage_length),
    .output_stage_sector_first         (output_stage_sector_first),
    .output_stage_sector_last          (output_stage_sector_last),
    .output_stage_lead_in              (output_stage_lead_in),
    .output_stage_lead_out             (output_stage_lead_out),
    .output_stage_busy                 (output_stage_busy),
    .output_stage_done                 (output_stage_done),
    .output_stage_window_select        (output_stage_window_select),
    .output_stage_window_address       (output_stage_window_address),
    .output_stage_window_read_data     (output_stage_window_read_data),
    .output_stage_trajectory_select    (output_stage_trajectory_select),
    .output_stage_trajectory_address   (output_stage_trajectory_address),
    .output_stage_trajectory_read_data (output_stage_trajectory_read_data),
    .output_stage_slip_count           (output_stage_slip_count),
    .packer_idle                       (packer_idle),
    .packer_fifo_valid                 (packer_fifo_valid),
    .packer_fifo_last                  (packer_fifo_data[64]),
    .packer_fifo_ready                 (packer_fifo_ready),
    .window_select                     (window_select),
    .window_write                      (window_write),
    .window_address                    (window_address),
    .window_write_data                 (window_write_data),
    .window_read_data                  (window_read_data),
    .trajectory_select                 (trajectory_select),
    .trajectory_write                  (trajectory_write),
    .trajectory_mask                   (trajectory_mask),
    .trajectory_address                (trajectory_address),
    .trajectory_write_data             (trajectory_write_data),
    .trajectory_read_data              (trajectory_read_data),
    .load_clock_enable                 (load_clock_enable),
    .backward_clock_enable             (backward_clock_enable),
    .output_clock_enable               (output_clock_enable),
    .status_capture                    (status_capture),
    .sector_count                      (sector_count),
    .sample_count                      (sample_count),
    .slip_count                        (slip_count)
  );

  // forward pass
  phase_loop #(
    .TAPS (TAPS)
  ) u_forward_loop (
    .clock              (clk_load),
    .reset_n            (core_stream_reset_n),
    .load               (forward_load),
    .seed_phase         (16'h0000),
    .seed_frequency     (24'h000000),
    .sample_valid       (forward_sample_valid),
    .sample             (forward_sample),
    .advance            (forward_advance),
    .nominal_frequency  (forward_nominal_frequency),
    .proportional_shift (forward_proportional_shift),
    .integral_shift     (forward_integral_shift),
    .slicer_threshold   (forward_slicer_threshold),
    .phase_valid        (forward_phase_valid),
    .phase              (forward_phase),
    .frequency          (forward_frequency)
  );

  // backward pass
  trajectory_splice #(
    .TAPS (TAPS)
  ) u_splice (
    .clock                 (clk_backward),
    .reset_n               (core_stream_reset_n),
    .start                 (splice_start),
    .length                (splice_length),
    .seed_phase            (splice_seed_phase),
    .seed_frequency        (splice_seed_frequency),
    .lead_in               (splice_lead_in),
    .lead_out              (splice_lead_out),
    .busy                  (splice_busy),
    .done                  (splice_done),
    .window_select         (splice_window_select),
    .window_address        (splice_window_address),
    .window_read_data      (splice_window_read_data),
    .trajectory_select     (splice_trajectory_select),
    .trajectory_write      (splice_trajectory_write),
    .trajectory_mask       (splice_trajectory_mask),
    .trajectory_address    (splice_trajectory_address),
    .trajectory_write_data (splice_trajectory_write_data),
    .trajectory_read_data  (splice_trajectory_read_data),
    .loop_load             (backward_load),
    .loop_seed_phase       (backward_seed_phase),
    .loop_seed_frequency   (backward_seed_frequency),
    .loop_sample_valid     (backward_sample_valid),
    .loop_sample           (backward_sample),
    .loop_advance          (backward_advance),
    .loop_phase_valid      (backward_phase_valid),
    .loop_phase            (backward_phase),
    .loop_frequency        (backward_frequency)
  );

  phase_loop #(
    .TAPS (TAPS)
  ) u_backward_loop (
    .clock              (clk_backward),
    .reset_n            (core_stream_reset_n),
    .load               (backward_load),
    .seed_phase         (backward_seed_phase),
    .seed_frequency     (backward_seed_frequency),
    .sample_valid       (backward_sample_valid),
    .sample             (backward_sample),
    .advance            (backward_advance),
    .nominal_frequency  (backward_nominal_frequency),
    .proportional_shift (backward_proportional_shift),
    .integral_shift     (backward_integral_shift),
    .slicer_threshold   (backward_slicer_threshold),
    .phase_valid        (backward_phase_valid),
    .phase              (backward_phase),
    .frequency          (backward_frequency)
  );

  // output pass
  output_stage #(
    .TAPS (TAPS)
  ) u_output_stage (
    .clock                (clk_output),
    .reset_n              (core_stream_reset_n),
    .start                (output_stage_start),
    .length               (output_stage_length),
    .sector_first         (output_stage_sector_first),
    .sector_last          (output_stage_sector_last),
    .lead_in              (output_stage_lead_in),
    .lead_out             (output_stage_lead_out),
    .busy                 (output_stage_busy),
    .done                 (output_stage_done),
    .window_select        (output_stage_window_select),
    .window_address       (output_stage_window_address),
    .window_read_data     (output_stage_window_read_data),
    .trajectory_select    (output_stage_trajectory_select),
    .trajectory_address   (output_stage_trajectory_address),
    .trajectory_read_data (output_stage_trajectory_read_data),
    .sample_valid         (packer_sample_valid),
    .sample               (packer_sample),
    .sample_last          (packer_sample_last),
    .sample_ready         (packer_sample_ready),
    .slip_count           (output_stage_slip_count)
  );

  output_packer u_packer (
    .clock        (clk_output),
    .reset_n      (core_stream_reset_n),
    .sample_valid (packer_sample_valid),
    .sample       (packer_sample),
    .sample_last  (packer_sample_last),
    .sample_ready (packer_sample_ready),
    .fifo_valid   (packer_fifo_valid),
    .fifo_data    (packer_fifo_data),
    .fifo_ready   (packer_fifo_ready),
    .idle         (packer_idle)
  );

  // sample output
  stream_fifo #(
    .WIDTH (65),
    .DEPTH (8)
  ) u_output_fifo (
    .write_clock   (clk_core),
    .write_reset_n (core_stream_reset_n),
    .write_valid   (packer_fifo_valid),
    .write_data    (packer_fifo_data),
    .write_ready   (packer_fifo_ready),
    .read_clock    (clk_bm_root),
    .read_reset_n  (bm_stream_reset_n),
    .read_valid    (output_fifo_valid),
    .read_data     (output_fifo_data),
    .read_ready    (output_fifo_ready)
  );

  output_port u_output_port (
    .clock           (clk_bm_root),
    .bm_only_reset_n (bm_only_reset_n),
    .stream_reset_n  (bm_stream_reset_n),
    .fifo_valid      (output_fifo_valid),
    .fifo_data       (output_fifo_data),
    .fifo_ready      (output_fifo_ready),
    .out_tdata       (out_tdata),
    .out_tvalid      (out_tvalid),
    .out_tlast       (out_tlast),
    .out_tready      (out_tready),
    .sector_done     (sector_done)
  );

  done_pulse u_done_pulse (
    .clock    (clk_bm_root),
    .reset_n  (bm_only_reset_n),
    .trigger  (sector_done),
    .done_irq (done_irq)
  );

  // slot memories
  window_memory u_window [2:0] (
    .clock      (clk_core),
    .select     (window_select),
    .write      (window_write),
    .address    (window_address),
    .write_data (window_write_data),
    .read_data  (window_read_data)
  );

  trajectory_memory u_trajectory [2:0] (
    .clock      (clk_core),
    .select     (trajectory_select),
    .write      (trajectory_write),
    .write_mask (trajectory_mask),
    .address    (trajectory_address),
    .write_data (trajectory_write_data),
    .read_data  (trajectory_read_data)
  );

endmodule
