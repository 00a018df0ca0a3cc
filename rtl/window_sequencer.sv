module window_sequencer #(
  parameter int TAPS = 8
) (
  input  logic                     clock,
  input  logic                     reset_n,
  input  logic                     status_reset_n,

  // sample stream
  input  logic                     sample_valid,
  input  logic signed [5:0]        sample,
  input  logic                     sample_last,
  output logic                     sample_ready,

  // configuration copies
  input  logic [15:0]              nominal_frequency,
  input  logic [3:0]               proportional_shift,
  input  logic [3:0]               integral_shift,
  input  logic [15:0]              slicer_threshold,

  // forward loop
  output logic                     forward_load,
  output logic                     forward_sample_valid,
  output logic signed [5:0]        forward_sample,
  output logic                     forward_advance,
  output logic [15:0]              forward_nominal_frequency,
  output logic [3:0]               forward_proportional_shift,
  output logic [3:0]               forward_integral_shift,
  output logic [15:0]              forward_slicer_threshold,
  input  logic                     forward_phase_valid,
  input  logic [15:0]              forward_phase,
  input  logic [23:0]              forward_frequency,

  // backward pass
  output logic                     splice_start,
  output logic [10:0]              splice_length,
  output logic [15:0]              splice_seed_phase,
  output logic [23:0]              splice_seed_frequency,
  output logic [6*(TAPS/2)-1:0]    splice_lead_in,
  output logic [6*(TAPS/2)-1:0]    splice_lead_out,
  output logic [15:0]              backward_nominal_frequency,
  output logic [3:0]               backward_proportional_shift,
  output logic [3:0]               backward_integral_shift,
  output logic [15:0]              backward_slicer_threshold,
  input  logic                     splice_busy,
  input  logic                     splice_done,
  input  logic                     splice_window_select,
  input  logic [9:0]               splice_window_address,
  output logic [7:0]               splice_window_read_data,
  input  logic                     splice_trajectory_select,
  input  logic                     splice_trajectory_write,
  input  logic [3:0]               splice_trajectory_mask,
  input  logic [8:0]               splice_trajectory_address,
  input  logic [31:0]              splice_trajectory_write_data,
  output logic [31:0]              splice_trajectory_read_data,

  // output pass
  output logic                     output_stage_start,
  output logic [10:0]              output_stage_length,
  output logic                     output_stage_sector_first,
  output logic                     output_stage_sector_last,
  output logic [6*(TAPS/2)-1:0]    output_stage_lead_in,
  output logic [6*(TAPS/2)-1:0]    output_stage_lead_out,
  input  logic                     output_stage_busy,
  input  logic                     output_stage_done,
  input  logic                     output_stage_window_select,
  input  logic [9:0]               output_stage_window_address,
  output logic [7:0]               output_stage_window_read_data,
  input  logic                     output_stage_trajectory_select,
  input  logic [8:0]               output_stage_trajectory_address,
  output logic [31:0]              output_stage_trajectory_read_data,
  input  logic [15:0]              output_stage_slip_count,
  input  logic                     packer_idle,
  input  logic                     packer_fifo_valid,
  input  logic                     packer_fifo_last,
  input  logic                     packer_fifo_ready,

  // memories, slot s in slice s
  output logic [2:0]               window_select,
  output logic [2:0]               window_write,
  output logic [29:0]              window_address,
  output logic [23:0]              window_write_data,
  input  logic [23:0]              window_read_data,
  output logic [2:0]               trajectory_select,
  output logic [2:0]               trajectory_write,
  output logic [11:0]              trajectory_mask,
  output logic [26:0]              trajectory_address,
  output logic [95:0]              trajectory_write_data,
  input  logic [95:0]              trajectory_read_data,

  // root clock gates
  output logic                     load_clock_enable,
  output logic                     backward_clock_enable,
  output logic                     output_clock_enable,

  // status
  output logic                     status_capture,
  output logic [15:0]              sector_count,
  output logic [15:0]              sample_count,
  output logic [15:0]              slip_count
);

  localparam int HALF = TAPS / 2;
  localparam int LEAD_WIDTH = 6 * HALF;

  typedef enum logic [2:0] {
    WAIT_SECTOR,
    LOADING,
    SECTOR,
    FLUSH,
    DRAIN
  } intake_state_t;

  // roles, one-hot over the slots
  logic [2:0] load_role;
  logic [2:0] backward_role;
  logic [2:0] output_role;

  // per-slot window records
  logic [2:0]                 slot_sector_first;
  logic [2:0]                 slot_sector_last;
  logic [2:0]                 slot_seed_known;
  logic [2:0][10:0]           slot_length;
  logic [2:0][LEAD_WIDTH-1:0] slot_lead_in;
  logic [2:0][LEAD_WIDTH-1:0] slot_lead_out;
  logic [2:0][15:0]           slot_seed_phase;
  logic [2:0][23:0]           slot_seed_frequency;
  logic [2:0][15:0]           slot_nominal_frequency;
  logic [2:0][3:0]            slot_proportional_shift;
  logic [2:0][3:0]            slot_integral_shift;
  logic [2:0][15:0]           slot_slicer_threshold;

  // load window
  intake_state_t         intake_state;
  logic [9:0]            load_count;
  logic                  load_complete;
  logic [2:0]            stream_index;
  logic [2:0]            flush_count;
  logic [LEAD_WIDTH-1:0] recent_samples;
  logic                  first_sample;
  logic                  accept;
  logic [2:0]            sample_index;
  logic                  load_request;

  // role status
  logic load_has_window;
  logic load_sector_first;
  logic backward_has_window;
  logic backward_seed_known;
  logic backward_started;
  logic backward_finished;
  logic output_has_window;
  logic output_started;
  logic output_finished;
  logic rotate;
  logic record_update;
  logic splice_start_next;
  logic output_start_next;

  // window write stage
  logic       window_write_valid;
  logic [2:0] window_write_slot;
  logic [9:0] window_write_address;
  logic [7:0] window_write_value;

  // forward phases
  logic [2:0]  phase_slot;
  logic [9:0]  phase_local;
  logic [15:0] held_phase;
  logic [10:0] phase_slot_length;
  logic        phase_window_last;
  logic        phase_sector_last;
  logic        trajectory_write_valid;
  logic [2:0]  trajectory_write_slot;
  logic [8:0]  trajectory_write_address;
  logic [31:0] trajectory_write_value;
  logic        trajectory_write_upper;

  // clock gate control
  logic forward_active;
  logic load_trailing;
  logic backward_running;
  logic backward_trailing;
  logic output_running;
  logic output_trailing;

  // status events
  logic [15:0] loaded_samples;
  logic        sector_end_write;

  // The sample is merged through a field mask rather than selected field by
  // field, so that synthesis sees one load enable for the whole lead-out
  // record and gives it a clock gate.
  function automatic logic [LEAD_WIDTH-1:0] with_lead_sample(
    input logic [LEAD_WIDTH-1:0] lead,
    input logic [9:0]            index,
    input logic signed [5:0]     value
  );
    logic [LEAD_WIDTH-1:0] field;
    field = '0;
    for (int k = 0; k < HALF; k++) begin
      if (index == 10'(k)) begin
        field[6*k +: 6] = '1;
      end
    end
    return (lead & ~field) | ({HALF{value}} & field);
  endfunction

  // slot lookups
  always_comb begin
    load_sector_first = |(load_role & slot_sector_first);
    backward_seed_known = |(backward_role & slot_seed_known);
    phase_slot_length = '0;
    phase_sector_last = 1'b0;
    for (int s = 0; s < 3; s++) begin
      if (phase_slot[s]) begin
        phase_slot_length = phase_slot_length | slot_length[s];
        phase_sector_last = phase_sector_last | slot_sector_last[s];
      end
    end
    phase_window_last = ({1'b0, phase_local} + 11'd1) == phase_slot_length;
    phase_sector_last = phase_sector_last & phase_window_last;
  end

  // rotation
  // an empty load slot rotates only between sectors, because mid-sector the
  // backward window cannot finish before the next window holds TAPS/2 samples
  always_comb begin
    rotate = (load_complete | (~load_has_window & backward_has_window))
           & (~backward_has_window | backward_finished)
           & (~output_has_window | output_finished);
    splice_start_next = backward_has_window & backward_seed_known & ~backward_started;
    output_start_next = output_has_window & ~output_started;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      load_role <= 3'b001;
      backward_role <= 3'b100;
      output_role <= 3'b010;
      load_has_window <= 1'b0;
      backward_has_window <= 1'b0;
      output_has_window <= 1'b0;
      backward_started <= 1'b0;
      backward_finished <= 1'b0;
      output_started <= 1'b0;
      output_finished <= 1'b0;
      splice_start <= 1'b0;
      output_stage_start <= 1'b0;
    end else begin
      splice_start <= splice_start_next;
      output_stage_start <= output_start_next;
      if (rotate) begin
        load_role <= output_role;
        backward_role <= load_role;
        output_role <= backward_role;
        load_has_window <= 1'b0;
        backward_has_window <= load_has_window;
        output_has_window <= backward_has_window;
        backward_started <= 1'b0;
        backward_finished <= 1'b0;
        output_started <= 1'b0;
        output_finished <= 1'b0;
      end else begin
        if (accept) begin
          load_has_window <= 1'b1;
        end
        if (splice_start_next) begin
          backward_started <= 1'b1;
        end
        if (splice_done) begin
          backward_finished <= 1'b1;
        end
        if (output_start_next) begin
          output_started <= 1'b1;
        end
        if (output_stage_done) begin
          output_finished <= 1'b1;
        end
      end
    end
  end

  // records of the backward and output windows
  // registered to keep the role registers off the units' paths, so a unit
  // starts two cycles after a rotation, once its record has settled
  // The records reload only in the cycle after a rotation, a sample or a
  // forward phase, the only events that change a slot record or a role. They
  // hold while idle, which lets their clock gate close.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      record_update <= 1'b0;
    end else begin
      record_update <= rotate | accept | forward_phase_valid;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      splice_length <= '0;
      splice_seed_phase <= '0;
      splice_seed_frequency <= '0;
      splice_lead_in <= '0;
      splice_lead_out <= '0;
      backward_nominal_frequency <= '0;
      backward_proportional_shift <= '0;
      backward_integral_shift <= '0;
      backward_slicer_threshold <= '0;
      output_stage_length <= '0;
      output_stage_sector_first <= 1'b0;
      output_stage_sector_last <= 1'b0;
      output_stage_lead_in <= '0;
      output_stage_lead_out <= '0;
    end else if (record_update) begin
      for (int s = 0; s < 3; s++) begin
        if (backward_role[s]) begin
          splice_length <= slot_length[s];
          splice_seed_phase <= slot_seed_phase[s];
          splice_seed_frequency <= slot_seed_frequency[s];
          splice_lead_in <= slot_lead_in[s];
          splice_lead_out <= slot_lead_out[s];
          backward_nominal_frequency <= slot_nominal_frequency[s];
          backward_proportional_shift <= slot_proportional_shift[s];
          backward_integral_shift <= slot_integral_shift[s];
          backward_slicer_threshold <= slot_slicer_threshold[s];
        end
        if (output_role[s]) begin
          output_stage_length <= slot_length[s];
          output_stage_sector_first <= slot_sector_first[s];
          output_stage_sector_last <= slot_sector_last[s];
          output_stage_lead_in <= slot_lead_in[s];
          output_stage_lead_out <= slot_lead_out[s];
        end
      end
    end
  end

  // sample intake
  always_comb begin
    first_sample = (intake_state == LOADING);
    sample_ready = ((intake_state == LOADING) | (intake_state == SECTOR)) & ~load_complete & ~rotate;
    accept = sample_valid & sample_ready;
    sample_index = first_sample ? 3'd0 : stream_index;
    load_request = (intake_state == WAIT_SECTOR) & sample_valid & ~load_complete;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      intake_state <= WAIT_SECTOR;
      stream_index <= '0;
      flush_count <= '0;
    end else begin
      case (intake_state)
        WAIT_SECTOR: begin
          if (load_request) begin
            intake_state <= LOADING;
          end
        end
        LOADING, SECTOR: begin
          if (accept) begin
            if (sample_last) begin
              intake_state <= FLUSH;
            end else begin
              intake_state <= SECTOR;
            end
            stream_index <= (sample_index == 3'(HALF)) ? sample_index : sample_index + 3'd1;
            flush_count <= '0;
          end
        end
        FLUSH: begin
          stream_index <= (stream_index == 3'(HALF)) ? stream_index : stream_index + 3'd1;
          flush_count <= flush_count + 3'd1;
          if (flush_count == 3'(HALF - 1)) begin
            intake_state <= DRAIN;
          end
        end
        // DRAIN, until the sector's last phase is written
        default: begin
          if (!forward_active) begin
            intake_state <= WAIT_SECTOR;
          end
        end
      endcase
    end
  end

  // forward loop drive
  // the first TAPS/2 samples of a sector only fill the loop, and TAPS/2 zero
  // samples after its last sample complete the last positions
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      forward_load <= 1'b0;
      forward_sample_valid <= 1'b0;
      forward_sample <= '0;
      forward_advance <= 1'b0;
    end else begin
      forward_load <= load_request;
      forward_sample_valid <= accept | (intake_state == FLUSH);
      forward_sample <= accept ? sample : 6'sd0;
      forward_advance <= accept ? (sample_index == 3'(HALF)) : (stream_index == 3'(HALF));
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      forward_nominal_frequency <= '0;
      forward_proportional_shift <= '0;
      forward_integral_shift <= '0;
      forward_slicer_threshold <= '0;
    end else if (accept && first_sample) begin
      forward_nominal_frequency <= nominal_frequency;
      forward_proportional_shift <= proportional_shift;
      forward_integral_shift <= integral_shift;
      forward_slicer_threshold <= slicer_threshold;
    end
  end

  // load window
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      load_count <= '0;
      load_complete <= 1'b0;
    end else if (rotate) begin
      load_count <= '0;
      load_complete <= 1'b0;
    end else if (accept) begin
      load_count <= load_count + 10'd1;
      load_complete <= sample_last | (load_count == 10'd1023);
    end
  end

  always_ff @(posedge clock) begin
    if (accept) begin
      recent_samples <= {sample, recent_samples[LEAD_WIDTH-1:6]};
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      window_write_valid <= 1'b0;
      window_write_slot <= '0;
    end else begin
      window_write_valid <= accept;
      window_write_slot <= load_role;
    end
  end

  always_ff @(posedge clock) begin
    if (accept) begin
      window_write_address <= load_count;
      window_write_value <= {{2{sample[5]}}, sample};
    end
  end

  // per-slot records, renewed by each window's first sample
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      slot_sector_first <= '0;
      slot_sector_last <= '0;
      slot_seed_known <= '0;
      slot_length <= '0;
      slot_lead_in <= '0;
      slot_lead_out <= '0;
      slot_seed_phase <= '0;
      slot_seed_frequency <= '0;
      slot_nominal_frequency <= '0;
      slot_proportional_shift <= '0;
      slot_integral_shift <= '0;
      slot_slicer_threshold <= '0;
    end else begin
      for (int s = 0; s < 3; s++) begin
        if (accept && load_role[s]) begin
          slot_length[s] <= {1'b0, load_count} + 11'd1;
          slot_sector_last[s] <= sample_last;
          if (load_count == 10'd0) begin
            slot_sector_first[s] <= first_sample;
            slot_seed_known[s] <= 1'b0;
            slot_lead_in[s] <= first_sample ? '0 : recent_samples;
            slot_lead_out[s] <= '0;
            if (first_sample) begin
              slot_nominal_frequency[s] <= nominal_frequency;
              slot_proportional_shift[s] <= proportional_shift;
              slot_integral_shift[s] <= integral_shift;
              slot_slicer_threshold[s] <= slicer_threshold;
            end else begin
              slot_nominal_frequency[s] <= forward_nominal_frequency;
              slot_proportional_shift[s] <= forward_proportional_shift;
              slot_integral_shift[s] <= forward_integral_shift;
              slot_slicer_threshold[s] <= forward_slicer_threshold;
            end
          end
        end

        // the next window's first samples are the backward window's lead-out
        // (the load slot's sector flag is stale until its first sample)
        if (accept && backward_role[s] && !first_sample && (load_count == 10'd0 || !load_sector_first)) begin
          slot_lead_out[s] <= with_lead_sample(slot_lead_out[s], load_count, sample);
        end

        if (forward_phase_valid && phase_window_last && phase_slot[s]) begin
          slot_seed_phase[s] <= forward_phase;
          slot_seed_frequency[s] <= forward_frequency;
          slot_seed_known[s] <= 1'b1;
        end
      end
    end
  end

  // forward phases into the trajectory, two positions a word
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      phase_slot <= 3'b001;
      phase_local <= '0;
      trajectory_write_valid <= 1'b0;
      trajectory_write_slot <= '0;
    end else begin
      trajectory_write_valid <= forward_phase_valid & (phase_local[0] | phase_window_last);
      trajectory_write_slot <= phase_slot;
      if (accept && first_sample) begin
        phase_slot <= load_role;
        phase_local <= '0;
      end else if (forward_phase_valid) begin
        if (phase_window_last) begin
          phase_slot <= {phase_slot[1:0], phase_slot[2]};
          phase_local <= '0;
        end else begin
          phase_local <= phase_local + 10'd1;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (forward_phase_valid) begin
      trajectory_write_address <= phase_local[9:1];
      if (phase_local[0]) begin
        trajectory_write_value <= {forward_phase, held_phase};
        trajectory_write_upper <= 1'b1;
      end else begin
        held_phase <= forward_phase;
        trajectory_write_value <= {16'd0, forward_phase};
        trajectory_write_upper <= 1'b0;
      end
    end
  end

  // root clock gates
  // each gate stays open two cycles past its unit's last strobe, so that the
  // strobe registers are low before the clock stops
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      forward_active <= 1'b0;
      load_trailing <= 1'b0;
      backward_running <= 1'b0;
      backward_trailing <= 1'b0;
      output_running <= 1'b0;
      output_trailing <= 1'b0;
      load_clock_enable <= 1'b0;
      backward_clock_enable <= 1'b0;
      output_clock_enable <= 1'b0;
    end else begin
      if (load_request) begin
        forward_active <= 1'b1;
      end else if (forward_phase_valid && phase_sector_last) begin
        forward_active <= 1'b0;
      end
      load_trailing <= forward_phase_valid & phase_sector_last;
      load_clock_enable <= load_request | forward_active | load_trailing;

      if (splice_start_next) begin
        backward_running <= 1'b1;
      end else if (splice_done) begin
        backward_running <= 1'b0;
      end
      backward_trailing <= splice_done;
      backward_clock_enable <= splice_start_next | backward_running | splice_busy | backward_trailing;

      if (output_start_next) begin
        output_running <= 1'b1;
      end else if (output_stage_done) begin
        output_running <= 1'b0;
      end
      output_trailing <= output_stage_done | ~packer_idle;
      output_clock_enable <= output_start_next | output_running | output_stage_busy | ~packer_idle | output_trailing;
    end
  end

  // memory ports by role
  // the sequencer's own writes take priority, and they reach a backward slot
  // only before its splice starts, so the two never meet in one cycle
  always_comb begin
    splice_window_read_data = '0;
    splice_trajectory_read_data = '0;
    output_stage_window_read_data = '0;
    output_stage_trajectory_read_data = '0;
    for (int s = 0; s < 3; s++) begin
      window_write_data[8*s +: 8] = window_write_value;
      if (window_write_valid && window_write_slot[s]) begin
        window_select[s] = 1'b1;
        window_write[s] = 1'b1;
        window_address[10*s +: 10] = window_write_address;
      end else if (backward_role[s]) begin
        window_select[s] = splice_window_select;
        window_write[s] = 1'b0;
        window_address[10*s +: 10] = splice_window_address;
      end else begin
        window_select[s] = output_role[s] & output_stage_window_select;
        window_write[s] = 1'b0;
        window_address[10*s +: 10] = output_stage_window_address;
      end

      if (trajectory_write_valid && trajectory_write_slot[s]) begin
        trajectory_select[s] = 1'b1;
        trajectory_write[s] = 1'b1;
        trajectory_mask[4*s +: 4] = {{2{trajectory_write_upper}}, 2'b11};
        trajectory_address[9*s +: 9] = trajectory_write_address;
        trajectory_write_data[32*s +: 32] = trajectory_write_value;
      end else if (backward_role[s]) begin
        trajectory_select[s] = splice_trajectory_select;
        trajectory_write[s] = splice_trajectory_write;
        trajectory_mask[4*s +: 4] = splice_trajectory_mask;
        trajectory_address[9*s +: 9] = splice_trajectory_address;
        trajectory_write_data[32*s +: 32] = splice_trajectory_write_data;
      end else begin
        trajectory_select[s] = output_role[s] & output_stage_trajectory_select;
        trajectory_write[s] = 1'b0;
        trajectory_mask[4*s +: 4] = 4'b0000;
        trajectory_address[9*s +: 9] = output_stage_trajectory_address;
        trajectory_write_data[32*s +: 32] = splice_trajectory_write_data;
      end

      if (backward_role[s]) begin
        splice_window_read_data = splice_window_read_data | window_read_data[8*s +: 8];
        splice_trajectory_read_data = splice_trajectory_read_data | trajectory_read_data[32*s +: 32];
      end
      if (output_role[s]) begin
        output_stage_window_read_data = output_stage_window_read_data | window_read_data[8*s +: 8];
        output_stage_trajectory_read_data = output_stage_trajectory_read_data | trajectory_read_data[32*s +: 32];
      end
    end
  end

  // status counters
  // these take the core reset alone, because a clk_bm reset keeps the counts
  assign sector_end_write = packer_fifo_valid & packer_fifo_ready & packer_fifo_last;

  always_ff @(posedge clock or negedge status_reset_n) begin
    if (!status_reset_n) begin
      loaded_samples <= '0;
      sector_count <= '0;
      sample_count <= '0;
      slip_count <= '0;
      status_capture <= 1'b0;
    end else begin
      if (accept) begin
        loaded_samples <= first_sample ? 16'd1 : loaded_samples + 16'd1;
      end

      // sampled at rotations only, so that a capture never shows a window half written
      if (rotate) begin
        sample_count <= loaded_samples;
      end

      if (sector_end_write) begin
        sector_count <= sector_count + 16'd1;
      end
      if (rotate || sector_end_write) begin
        slip_count <= output_stage_slip_count;
      end
      status_capture <= rotate | sector_end_write;
    end
  end

endmodule
