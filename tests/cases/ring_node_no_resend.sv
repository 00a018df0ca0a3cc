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
  // core cycles and never changes the transfer register under a copy.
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

  logic        update_toggle;
  logic        update_after_reset;
  logic        update_at_core;
  logic        update_seen;
  logic        copy_after_reset;

  logic [47:0] status_counts;
  logic [47:0] status_transfer;
  logic [47:0] status_held;
  logic        status_held_valid;
  logic        status_request;
  logic        request_at_cfg;
  logic        status_acknowledge;
  logic        acknowledge_at_core;
  logic [4:0]  status_settle;
  logic        status_free;
  logic        status_send;

  // byte position within a frame
  assign position = previous_frame ? previous_position + 2'd1 : 2'd0;
  assign address_byte = ring_in_frame & (position == 2'd0);
  assign register_byte = ring_in_frame & (position == 2'd1);
  assign high_byte = ring_in_frame & (position == 2'd2);
  assign low_byte = ring_in_frame & (position == 2'd3);

  always_ff @(posedge cfg_clock or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      previous_frame <= 1'b0;
      previous_position <= 2'd0;
    end else begin
      previous_frame <= ring_in_frame;
      previous_position <= position;
    end
  end

  // frame decode
  always_ff @(posedge cfg_clock or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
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

  always_ff @(posedge cfg_clock or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      nominal_frequency_register <= NOMINAL_FREQUENCY_RESET;
      loop_gains_register <= LOOP_GAINS_RESET;
      slicer_threshold_register <= SLICER_THRESHOLD_RESET;
    end else if (register_write) begin
      case (register_address)
        NOMINAL_FREQUENCY_ADDRESS: nominal_frequency_register <= write_value;
        LOOP_GAINS_ADDRESS:        loop_gains_register <= write_value[7:0];
        SLICER_THRESHOLD_ADDRESS:  slicer_threshold_register <= write_value;
        default:                   ;
      endcase
    end
  end

  // update toggle, also raised once after reset
  always_ff @(posedge cfg_clock or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      update_toggle <= 1'b0;
      update_after_reset <= 1'b1;
    end else begin
      update_after_reset <= 1'b0;
      if (config_write || update_after_reset) begin
        update_toggle <= ~update_toggle;
      end
    end
  end

  // configuration copy in the core
  synchronizer u_update_at_core (
    .clock    (core_clock),
    .reset_n  (core_reset_n),
    .data_in  (update_toggle),
    .data_out (update_at_core)
  );

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      update_seen <= 1'b0;
      copy_after_reset <= 1'b1;
      nominal_frequency <= NOMINAL_FREQUENCY_RESET;
      proportional_shift <= LOOP_GAINS_RESET[3:0];
      integral_shift <= LOOP_GAINS_RESET[7:4];
      slicer_threshold <= SLICER_THRESHOLD_RESET;
    end else begin
      update_seen <= update_at_core;
      copy_after_reset <= 1'b0;
      if (copy_after_reset || (update_at_core != update_seen)) begin
        nominal_frequency <= nominal_frequency_register;
        proportional_shift <= loop_gains_register[3:0];
        integral_shift <= loop_gains_register[7:4];
        slicer_threshold <= slicer_threshold_register;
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
  assign status_free = (status_request == acknowledge_at_core) && (status_settle == STATUS_SETTLE_CYCLES[4:0]);
  assign status_send = status_free & (status_capture | status_held_valid);

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      status_request <= 1'b0;
      status_held_valid <= 1'b1;
      status_settle <= 5'd0;
    end else begin
      if (status_settle != STATUS_SETTLE_CYCLES[4:0]) begin
        status_settle <= status_settle + 5'd1;
      end
      if (status_send) begin
        status_request <= ~status_request;
        status_held_valid <= 1'b0;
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

  // kept through a core reset, so that a copy under way never sees it change
  always_ff @(posedge core_clock) begin
    if (status_send) begin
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
