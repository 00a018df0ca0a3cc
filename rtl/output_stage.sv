module output_stage #(
  parameter int TAPS = 8
) (
  input  logic                    clock,
  input  logic                    reset_n,
  input  logic                    start,
  input  logic [10:0]             length,
  input  logic                    sector_first,
  input  logic                    sector_last,
  input  logic [6*(TAPS/2)-1:0]   lead_in,
  input  logic [6*(TAPS/2)-1:0]   lead_out,
  output logic                    busy,
  output logic                    done,
  output logic                    window_select,
  output logic [9:0]              window_address,
  input  logic [7:0]              window_read_data,
  output logic                    trajectory_select,
  output logic [8:0]              trajectory_address,
  input  logic [31:0]             trajectory_read_data,
  output logic                    sample_valid,
  output logic [7:0]              sample,
  output logic                    sample_last,
  input  logic                    sample_ready,
  output logic [15:0]             slip_count
);

  localparam int HALF = TAPS / 2;
  localparam int INPUT_DEPTH = 8;
  localparam int OUTPUT_DEPTH = 8;

  // window in flight
  logic                active;
  logic                last_window;
  logic signed [11:0]  length_value;
  logic signed [11:0]  fetch_end;
  logic                finished;

  // fetch x(0) to x(L+HALF-1), a trajectory word at every even position
  logic                fetching;
  logic signed [11:0]  fetch_index;
  logic signed [11:0]  fetch_position;
  logic                fetch_go;
  logic                fetch_from_memory;
  logic [3:0]          lead_out_index;
  logic signed [5:0]   lead_sample;
  logic [3:0]          input_reserved;

  assign fetch_go = fetching && (input_reserved < 4'(INPUT_DEPTH));
  assign fetch_from_memory = fetch_index < length_value;
  assign fetch_position = fetch_index - 12'(HALF);
  assign lead_out_index = fetch_index[3:0] - length_value[3:0];

  always_comb begin
    lead_sample = '0;
    for (int k = 0; k < HALF; k++) begin
      if (lead_out_index == 4'(k)) begin
        lead_sample = lead_out[6*k +: 6];
      end
    end
  end

  // read tags, from the request to the cycle its data is registered
  logic                issue_valid;
  logic                issue_from_lead;
  logic signed [5:0]   issue_lead_sample;
  logic                issue_position;
  logic                issue_odd;
  logic                issue_last;
  logic                wait_valid;
  logic                wait_from_lead;
  logic signed [5:0]   wait_lead_sample;
  logic                wait_position;
  logic                wait_odd;
  logic                wait_last;
  logic                arrive_valid;
  logic                arrive_from_lead;
  logic signed [5:0]   arrive_lead_sample;
  logic                arrive_position;
  logic                arrive_odd;
  logic                arrive_last;

  // input buffer: sample, phase, position flag, last position flag
  logic [23:0]         input_entries [INPUT_DEPTH];
  logic [2:0]          input_write_pointer;
  logic [2:0]          input_read_pointer;
  logic [3:0]          input_count;
  logic [23:0]         input_head;
  logic                input_pop;

  assign input_head = input_entries[input_read_pointer];

  // position under evaluation, window holds x(j-HALF) to x(j+HALF)
  logic [6*(TAPS+1)-1:0] window_samples;
  logic                current_valid;
  logic [15:0]         current_phase;
  logic                current_last;
  logic                extra_done;
  logic [15:0]         previous_phase;
  logic                have_previous;
  logic                positions_done;

  // wrap from the previous position, found as the position enters
  logic [15:0]         head_phase;
  logic [15:0]         reference_phase;
  logic                reference_valid;
  logic [16:0]         head_step;
  logic                head_upward;
  logic                head_downward;
  logic                upward;
  logic                downward;
  logic                credit;
  logic                emit;
  logic                emit_extra;
  logic                complete;

  // a position enters only as the current one completes, so the current
  // phase is the previous one for it
  assign head_phase = input_head[21:6];
  assign reference_phase = current_valid ? current_phase : previous_phase;
  assign reference_valid = current_valid || have_previous;
  assign head_step = {1'b0, head_phase} - {1'b0, reference_phase};
  assign head_upward = reference_valid && head_step[16] && !head_step[15];
  assign head_downward = reference_valid && !head_step[16] && head_step[15];
  assign emit_extra = downward && !extra_done;
  assign emit = current_valid && !upward && credit;
  assign complete = current_valid && (upward || (emit && !emit_extra));
  assign input_pop = (input_count != 4'd0) && (!current_valid || complete);

  // interpolator and its two pipeline stages
  logic [6*TAPS-1:0]   interpolator_samples;
  logic [4:0]          interpolator_phase_set;
  logic                interpolator_valid;
  logic                stage_1_valid;
  logic                stage_2_valid;
  logic [15:0]         sum_row;
  logic [15:0]         carry_row;
  logic [15:0]         value;
  logic [7:0]          saturated;

  polyphase_interpolator #(
    .TAPS(TAPS)
  ) u_interpolator (
    .clock(clock),
    .enable(1'b1),
    .samples(interpolator_samples),
    .phase_set(interpolator_phase_set),
    .sum_row(sum_row),
    .carry_row(carry_row)
  );

  assign value = sum_row + carry_row;

  always_comb begin
    if (value[15:12] == 4'b0000 || value[15:12] == 4'b1111) begin
      saturated = value[12:5];
    end else if (value[15]) begin
      saturated = 8'h80;
    end else begin
      saturated = 8'h7f;
    end
  end

  // output buffer
  // the newest sample is held back until the next one arrives or the sector
  // ends, because an upward wrap at the sector's last position makes an
  // earlier sample the sector's last, and the hold lasts across windows
  logic [7:0]          held_sample;
  logic                held_valid;
  logic [8:0]          output_entries [OUTPUT_DEPTH];
  logic [2:0]          output_write_pointer;
  logic [2:0]          output_read_pointer;
  logic [3:0]          output_count;
  logic [3:0]          output_reserved;
  logic                output_push;
  logic [8:0]          output_push_entry;
  logic                output_pop;
  logic                flush;

  assign credit = output_reserved < 4'(OUTPUT_DEPTH);
  assign flush = positions_done && !current_valid && !interpolator_valid && !stage_1_valid && !stage_2_valid && last_window && held_valid;
  assign output_push = (stage_2_valid && held_valid) || flush;
  assign output_push_entry = {flush, held_sample};
  assign output_pop = sample_valid && sample_ready;

  assign sample_valid = output_count != 4'd0;
  assign sample = output_entries[output_read_pointer][7:0];
  assign sample_last = output_entries[output_read_pointer][8];

  assign finished = active && positions_done && !current_valid && !interpolator_valid && !stage_1_valid && !stage_2_valid && !(last_window && held_valid) && (output_count == 4'd0);

  // window control
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      active <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      last_window <= 1'b0;
      length_value <= '0;
      fetch_end <= '0;
      slip_count <= '0;
      have_previous <= 1'b0;
      positions_done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (done) begin
        busy <= 1'b0;
      end

      if (start && !active) begin
        active <= 1'b1;
        busy <= 1'b1;
        last_window <= sector_last;
        length_value <= 12'(length);
        fetch_end <= 12'(length) + 12'(HALF - 1);
        positions_done <= 1'b0;
        if (sector_first) begin
          slip_count <= '0;
          have_previous <= 1'b0;
        end
      end else if (finished) begin
        active <= 1'b0;
        done <= 1'b1;
      end

      if (complete) begin
        have_previous <= 1'b1;
        if (upward || downward) begin
          slip_count <= slip_count + 16'd1;
        end
        if (current_last) begin
          positions_done <= 1'b1;
        end
      end
    end
  end

  // fetch requests
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fetching <= 1'b0;
      fetch_index <= '0;
      window_select <= 1'b0;
      trajectory_select <= 1'b0;
      issue_valid <= 1'b0;
      wait_valid <= 1'b0;
      arrive_valid <= 1'b0;
    end else begin
      if (start && !active) begin
        fetching <= 1'b1;
        fetch_index <= '0;
      end else if (fetch_go) begin
        fetch_index <= fetch_index + 12'sd1;
        if (fetch_index == fetch_end) begin
          fetching <= 1'b0;
        end
      end
      window_select <= fetch_go && fetch_from_memory;
      trajectory_select <= fetch_go && !fetch_position[11] && !fetch_position[0];
      issue_valid <= fetch_go;
      wait_valid <= issue_valid;
      arrive_valid <= wait_valid;
    end
  end

  always_ff @(posedge clock) begin
    window_address <= fetch_index[9:0];
    trajectory_address <= fetch_position[9:1];
    issue_from_lead <= !fetch_from_memory;
    issue_lead_sample <= lead_sample;
    issue_position <= !fetch_position[11];
    issue_odd <= fetch_position[0];
    issue_last <= fetch_index == fetch_end;
    wait_from_lead <= issue_from_lead;
    wait_lead_sample <= issue_lead_sample;
    wait_position <= issue_position;
    wait_odd <= issue_odd;
    wait_last <= issue_last;
    arrive_from_lead <= wait_from_lead;
    arrive_lead_sample <= wait_lead_sample;
    arrive_position <= wait_position;
    arrive_odd <= wait_odd;
    arrive_last <= wait_last;
  end

  // input buffer
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      input_write_pointer <= '0;
      input_read_pointer <= '0;
      input_count <= '0;
      input_reserved <= '0;
    end else begin
      if (arrive_valid) begin
        input_write_pointer <= input_write_pointer + 3'd1;
      end
      if (input_pop) begin
        input_read_pointer <= input_read_pointer + 3'd1;
      end
      input_count <= input_count + 4'(arrive_valid) - 4'(input_pop);
      input_reserved <= input_reserved + 4'(fetch_go) - 4'(input_pop);
    end
  end

  always_ff @(posedge clock) begin
    if (arrive_valid) begin
      input_entries[input_write_pointer] <= {
        arrive_last,
        arrive_position,
        arrive_odd ? trajectory_read_data[31:16] : trajectory_read_data[15:0],
        arrive_from_lead ? arrive_lead_sample : window_read_data[5:0]
      };
    end
  end

  // sample window, primed with the lead-in at the start
  always_ff @(posedge clock) begin
    if (start && !active) begin
      for (int k = 0; k < HALF; k++) begin
        window_samples[6*(HALF+1+k) +: 6] <= lead_in[6*k +: 6];
      end
    end else if (input_pop) begin
      for (int k = 0; k < TAPS; k++) begin
        window_samples[6*k +: 6] <= window_samples[6*(k+1) +: 6];
      end
      window_samples[6*TAPS +: 6] <= input_head[5:0];
    end
  end

  // position under evaluation
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      current_valid <= 1'b0;
      extra_done <= 1'b0;
    end else begin
      if (input_pop) begin
        current_valid <= input_head[22];
      end else if (complete) begin
        current_valid <= 1'b0;
      end
      if (complete) begin
        extra_done <= 1'b0;
      end else if (emit && emit_extra) begin
        extra_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (input_pop) begin
      current_phase <= head_phase;
      current_last <= input_head[23];
      upward <= head_upward;
      downward <= head_downward;
    end
    if (complete) begin
      previous_phase <= current_phase;
    end
  end

  // interpolator requests
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      interpolator_valid <= 1'b0;
      stage_1_valid <= 1'b0;
      stage_2_valid <= 1'b0;
    end else begin
      interpolator_valid <= emit;
      stage_1_valid <= interpolator_valid;
      stage_2_valid <= stage_1_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (emit) begin
      for (int k = 0; k < TAPS; k++) begin
        interpolator_samples[6*k +: 6] <= emit_extra ? window_samples[6*k +: 6] : window_samples[6*(k+1) +: 6];
      end
      interpolator_phase_set <= current_phase[15:11];
    end
  end

  // output buffer
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      held_valid <= 1'b0;
      output_write_pointer <= '0;
      output_read_pointer <= '0;
      output_count <= '0;
      output_reserved <= '0;
    end else begin
      if (stage_2_valid) begin
        held_valid <= 1'b1;
      end else if (flush) begin
        held_valid <= 1'b0;
      end
      if (output_push) begin
        output_write_pointer <= output_write_pointer + 3'd1;
      end
      if (output_pop) begin
        output_read_pointer <= output_read_pointer + 3'd1;
      end
      output_count <= output_count + 4'(output_push) - 4'(output_pop);
      output_reserved <= output_reserved + 4'(emit) - 4'(output_pop);
    end
  end

  always_ff @(posedge clock) begin
    if (stage_2_valid) begin
      held_sample <= saturated;
    end
    if (output_push) begin
      output_entries[output_write_pointer] <= output_push_entry;
    end
  end

endmodule
