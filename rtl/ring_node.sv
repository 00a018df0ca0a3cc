module ring_node #(
  parameter logic [6:0] NODE_ADDRESS = 7'h05
) (
  input  logic        cfg_clock,
  input  logic        cfg_reset_n,
  input  logic        config_reset_n,
  input  logic        both_reset_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic        core_clock,
  input  logic        core_reset_n,
  output logic [15:0] nominal_frequency,
  output logic [3:0]  proportional_shift,
  output logic [3:0]  integral_shift,
  output logic [15:0] slicer_threshold,
  input  logic        status_capture,
  input  logic [15:0] sector_count,
  input  logic [15:0] sample_count,
  input  logic [15:0] slip_count,
  input  logic        ch_enabled,
  input  logic        ref_enabled
);

  localparam logic [7:0] NOMINAL_FREQUENCY_ADDRESS = 8'h00;
  localparam logic [7:0] LOOP_GAINS_ADDRESS = 8'h01;
  localparam logic [7:0] SLICER_THRESHOLD_ADDRESS = 8'h02;
  localparam logic [7:0] CLOCK_STATUS_ADDRESS = 8'h10;
  localparam logic [7:0] SECTOR_COUNT_ADDRESS = 8'h11;
  localparam logic [7:0] SAMPLE_COUNT_ADDRESS = 8'h12;
  localparam logic [7:0] SLIP_COUNT_ADDRESS = 8'h13;

  localparam logic [15:0] NOMINAL_FREQUENCY_RESET = 16'h0000;
  localparam logic [7:0]  LOOP_GAINS_RESET = 8'h32;
  localparam logic [15:0] SLICER_THRESHOLD_RESET = 16'h0500;

  // After a core reset the clk_cfg side can still be answering the cleared
  // request for four clk_cfg cycles (200 ns), so the first transfer waits 24
  // core cycles and never changes the transfer register under a copy. The
  // same wait follows the end of a clk_cfg reset.
  localparam int STATUS_SETTLE_CYCLES = 24;

  logic        previous_frame;
  logic [1:0]  previous_position;
  logic [1:0]  position;
  logic        address_byte;
  logic        register_byte;
  logic        high_byte;
  logic        low_byte;

  logic        addressed;
  logic        write_frame;
  logic [7:0]  register_address;
  logic [7:0]  data_high;
  logic [15:0] read_value;
  logic [15:0] selected_value;
  logic [15:0] write_value;
  logic        register_write;
  logic        config_write;

  logic [15:0] nominal_frequency_register;
  logic [7:0]  loop_gains_register;
  logic [15:0] slicer_threshold_register;
  logic [1:0]  clock_status;
  logic [47:0] status_register;

  logic [15:0] nominal_frequency_next;
  logic [7:0]  loop_gains_next;
  logic [15:0] slicer_threshold_next;
  logic        load_pending;
  logic        update_acknowledge;
  logic        config_load;
  logic [39:0] config_transfer;
  logic        update_toggle;
  logic        update_at_core;
  logic        update_seen;

  logic [47:0] status_counts;
  logic [47:0] status_transfer;
  logic [47:0] status_held;
  logic        status_held_valid;
  logic        status_request;
  logic        status_resend;
  logic        cfg_running_at_core;
  logic        request_at_cfg;
  logic        status_acknowledge;
  logic        acknowledge_at_core;
  logic [4:0]  status_settle;
  logic        status_free;
  logic        status_send;

  // Resets. The ring output, the clock status and the status copy take the
  // ring's local reset (cfg_reset_n) at once. The configuration logic takes
  // config_reset_n, which changes only at clk_cfg edges. The transfer
  // register, the update handshake and the core's copy take both_reset_n,
  // which is asserted only while the ring and the core are both in reset,
  // so a reset of either domain alone never changes what the core copies.

  // byte position within a frame
  assign position = previous_frame ? previous_position + 2'd1 : 2'd0;
  assign address_byte = ring_in_frame & (position == 2'd0);
  assign register_byte = ring_in_frame & (position == 2'd1);
  assign high_byte = ring_in_frame & (position == 2'd2);
  assign low_byte = ring_in_frame & (position == 2'd3);

  always_ff @(posedge cfg_clock or negedge config_reset_n) begin
    if (!config_reset_n) begin
      previous_frame <= 1'b0;
      previous_position <= 2'd0;
    end else begin
      previous_frame <= ring_in_frame;
      previous_position <= position;
    end
  end

  // frame decode
  always_ff @(posedge cfg_clock or negedge config_reset_n) begin
    if (!config_reset_n) begin
      addressed <= 1'b0;
      write_frame <= 1'b0;
      register_address <= 8'd0;
      data_high <= 8'd0;
      read_value <= 16'd0;
    end else begin
      if (address_byte) begin
        addressed <= (ring_in_data[7:1] == NODE_ADDRESS);
        write_frame <= ring_in_data[0];
      end
      if (register_byte) begin
        register_address <= ring_in_data;
        read_value <= selected_value;
      end
      if (high_byte) begin
        data_high <= ring_in_data;
      end
    end
  end

  // register read
  always_comb begin
    case (ring_in_data)
      NOMINAL_FREQUENCY_ADDRESS: selected_value = nominal_frequency_register;
      LOOP_GAINS_ADDRESS:        selected_value = {8'd0, loop_gains_register};
      SLICER_THRESHOLD_ADDRESS:  selected_value = slicer_threshold_register;
      CLOCK_STATUS_ADDRESS:      selected_value = {14'd0, clock_status};
      SECTOR_COUNT_ADDRESS:      selected_value = status_register[47:32];
      SAMPLE_COUNT_ADDRESS:      selected_value = status_register[31:16];
      SLIP_COUNT_ADDRESS:        selected_value = status_register[15:0];
      default:                   selected_value = 16'd0;
    endcase
  end

  // forwarding, with read data in place of bytes 2 and 3
  always_ff @(posedge cfg_clock or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      ring_out_data <= 8'd0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_frame <= ring_in_frame;
      if (high_byte && addressed && !write_frame) begin
        ring_out_data <= read_value[15:8];
      end else if (low_byte && addressed && !write_frame) begin
        ring_out_data <= read_value[7:0];
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

  // register write
  assign write_value = {data_high, ring_in_data};
  assign register_write = low_byte & addressed & write_frame;
  assign config_write = register_write & ((register_address == NOMINAL_FREQUENCY_ADDRESS)
                                          | (register_address == LOOP_GAINS_ADDRESS)
                                          | (register_address == SLICER_THRESHOLD_ADDRESS));

  always_comb begin
    nominal_frequency_next = nominal_frequency_register;
    loop_gains_next = loop_gains_register;
    slicer_threshold_next = slicer_threshold_register;
    if (register_write) begin
      case (register_address)
        NOMINAL_FREQUENCY_ADDRESS: nominal_frequency_next = write_value;
        LOOP_GAINS_ADDRESS:        loop_gains_next = write_value[7:0];
        SLICER_THRESHOLD_ADDRESS:  slicer_threshold_next = write_value;
        default:                   ;
      endcase
    end
  end

  always_ff @(posedge cfg_clock or negedge config_reset_n) begin
    if (!config_reset_n) begin
      nominal_frequency_register <= NOMINAL_FREQUENCY_RESET;
      loop_gains_register <= LOOP_GAINS_RESET;
      slicer_threshold_register <= SLICER_THRESHOLD_RESET;
    end else begin
      nominal_frequency_register <= nominal_frequency_next;
      loop_gains_register <= loop_gains_next;
      slicer_threshold_register <= slicer_threshold_next;
    end
  end

  // Configuration transfer, a two-phase handshake. A load copies the
  // registers, with a write of the same edge, into the transfer register
  // and flips the update toggle. The core copies the transfer register once
  // it sees the flip, and its update_seen returns as the acknowledge. A load
  // waits until the acknowledge equals the toggle, so the transfer register
  // never changes between a flip and the core's copy, however late the core
  // takes it. A write waits as a pending load, and so does the one load
  // after a reset of the ring, which waits for the reset to end.
  assign config_load = (config_write | load_pending) & (update_acknowledge == update_toggle) & config_reset_n;

  always_ff @(posedge cfg_clock or negedge config_reset_n) begin
    if (!config_reset_n) begin
      load_pending <= 1'b1;
    end else begin
      load_pending <= (config_write | load_pending) & ~config_load;
    end
  end

  always_ff @(posedge cfg_clock or negedge both_reset_n) begin
    if (!both_reset_n) begin
      update_toggle <= 1'b0;
      config_transfer <= {NOMINAL_FREQUENCY_RESET, LOOP_GAINS_RESET, SLICER_THRESHOLD_RESET};
    end else if (config_load) begin
      update_toggle <= ~update_toggle;
      config_transfer <= {nominal_frequency_next, loop_gains_next, slicer_threshold_next};
    end
  end

  synchronizer u_update_acknowledge (
    .clock    (cfg_clock),
    .reset_n  (both_reset_n),
    .data_in  (update_seen),
    .data_out (update_acknowledge)
  );

  // configuration copy in the core
  synchronizer u_update_at_core (
    .clock    (core_clock),
    .reset_n  (both_reset_n),
    .data_in  (update_toggle),
    .data_out (update_at_core)
  );

  always_ff @(posedge core_clock or negedge both_reset_n) begin
    if (!both_reset_n) begin
      update_seen <= 1'b0;
      nominal_frequency <= NOMINAL_FREQUENCY_RESET;
      proportional_shift <= LOOP_GAINS_RESET[3:0];
      integral_shift <= LOOP_GAINS_RESET[7:4];
      slicer_threshold <= SLICER_THRESHOLD_RESET;
    end else begin
      update_seen <= update_at_core;
      if (update_at_core != update_seen) begin
        nominal_frequency <= config_transfer[39:24];
        proportional_shift <= config_transfer[19:16];
        integral_shift <= config_transfer[23:20];
        slicer_threshold <= config_transfer[15:0];
      end
    end
  end

  // clock status
  synchronizer #(
    .WIDTH (2)
  ) u_clock_status (
    .clock    (cfg_clock),
    .reset_n  (cfg_reset_n),
    .data_in  ({ref_enabled, ch_enabled}),
    .data_out (clock_status)
  );

  // status snapshot in the core, one transfer in flight, the newest one held
  assign status_counts = {sector_count, sample_count, slip_count};
  // A clk_cfg reset clears the status registers and the acknowledge. The
  // core sees it through a synchronizer, restarts the handshake from a
  // cleared request and, once the reset has ended and the wait has passed,
  // sends its last snapshot again, or a newer one.
  synchronizer u_cfg_running_at_core (
    .clock    (core_clock),
    .reset_n  (core_reset_n),
    .data_in  (cfg_reset_n),
    .data_out (cfg_running_at_core)
  );

  assign status_free = (status_request == acknowledge_at_core) && (status_settle == STATUS_SETTLE_CYCLES[4:0])
                       && cfg_running_at_core;
  assign status_send = status_free & (status_capture | status_held_valid | status_resend);

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      status_request <= 1'b0;
      status_held_valid <= 1'b1;
      status_resend <= 1'b0;
      status_settle <= 5'd0;
    end else begin
      if (!cfg_running_at_core) begin
        status_request <= 1'b0;
        status_resend <= 1'b1;
        status_settle <= 5'd0;
      end else if (status_settle != STATUS_SETTLE_CYCLES[4:0]) begin
        status_settle <= status_settle + 5'd1;
      end
      if (status_send) begin
        status_request <= ~status_request;
        status_held_valid <= 1'b0;
        status_resend <= 1'b0;
      end else if (status_capture) begin
        status_held_valid <= 1'b1;
      end
    end
  end

  // one load condition, so that the snapshot gets a clock gate that stays
  // closed between captures
  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      status_held <= 48'd0;
    end else if (status_capture && !status_send) begin
      status_held <= status_counts;
    end
  end

  // kept through a core reset, so that a copy under way never sees it change;
  // a send that repeats the last snapshot leaves it as it is, and a core reset
  // leaves a held snapshot to send, so the clk_cfg side never copies it before
  // the first send after power-up
  always_ff @(posedge core_clock) begin
    if (status_send && (status_capture || status_held_valid)) begin
      status_transfer <= status_capture ? status_counts : status_held;
    end
  end

  // status copy in clk_cfg
  synchronizer u_request_at_cfg (
    .clock    (cfg_clock),
    .reset_n  (cfg_reset_n),
    .data_in  (status_request),
    .data_out (request_at_cfg)
  );

  always_ff @(posedge cfg_clock or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      status_acknowledge <= 1'b0;
      status_register <= 48'd0;
    end else if (request_at_cfg != status_acknowledge) begin
      status_acknowledge <= request_at_cfg;
      status_register <= status_transfer;
    end
  end

  synchronizer u_acknowledge_at_core (
    .clock    (core_clock),
    .reset_n  (core_reset_n),
    .data_in  (status_acknowledge),
    .data_out (acknowledge_at_core)
  );

endmodule
