module trajectory_splice #(
  parameter int TAPS = 8
) (
  input  logic                    clock,
  input  logic                    reset_n,
  input  logic                    start,
  input  logic [10:0]             length,
  input  logic [15:0]             seed_phase,
  input  logic [23:0]             seed_frequency,
  input  logic [6*(TAPS/2)-1:0]   lead_in,
  input  logic [6*(TAPS/2)-1:0]   lead_out,
  output logic                    busy,
  output logic                    done,
  output logic                    window_select,
  output logic [9:0]              window_address,
  input  logic [7:0]              window_read_data,
  output logic                    trajectory_select,
  output logic                    trajectory_write,
  output logic [3:0]              trajectory_mask,
  output logic [8:0]              trajectory_address,
  output logic [31:0]             trajectory_write_data,
  input  logic [31:0]             trajectory_read_data,
  output logic                    loop_load,
  output logic [15:0]             loop_seed_phase,
  output logic [23:0]             loop_seed_frequency,
  output logic                    loop_sample_valid,
  output logic signed [5:0]       loop_sample,
  output logic                    loop_advance,
  input  logic                    loop_phase_valid,
  input  logic [15:0]             loop_phase,
  input  logic [23:0]             loop_frequency
);

  localparam int HALF = TAPS / 2;
  localparam int REGION_HALF = 32;

  // a position's backward phase is registered six cycles after its sample is chosen
  localparam int PHASE_DELAY = 6;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] RUN = 2'd1;
  localparam logic [1:0] WRITEBACK = 2'd2;
  localparam logic [1:0] FINISH = 2'd3;

  logic [1:0] state;

  // window geometry
  logic [9:0]          middle;
  logic signed [11:0]  length_value;
  logic signed [11:0]  region_low;
  logic signed [11:0]  region_high;

  assign middle = length[10:1];

  // counters, down by one every cycle in RUN
  logic signed [11:0]  feed_position;
  logic signed [11:0]  sample_index;
  logic signed [11:0]  position;

  // sample feed
  logic                feed_active;
  logic                feed_from_memory;
  logic                feed_advance;
  logic [3:0]          lead_in_index;
  logic [3:0]          lead_out_index;
  logic signed [5:0]   lead_sample;

  logic                issue_valid;
  logic                issue_advance;
  logic                issue_from_lead;
  logic signed [5:0]   issue_lead_sample;
  logic                wait_valid;
  logic                wait_advance;
  logic                wait_from_lead;
  logic signed [5:0]   wait_lead_sample;
  logic                arrive_valid;
  logic                arrive_advance;
  logic                arrive_from_lead;
  logic signed [5:0]   arrive_lead_sample;

  assign feed_active = (state == RUN) && (feed_position >= region_low);
  assign feed_from_memory = !sample_index[11] && (sample_index < length_value);
  assign feed_advance = feed_position < length_value;
  assign lead_in_index = sample_index[3:0] + 4'(HALF);
  assign lead_out_index = sample_index[3:0] - length_value[3:0];

  always_comb begin
    lead_sample = '0;
    for (int k = 0; k < HALF; k++) begin
      if (sample_index[11] && lead_in_index == 4'(k)) begin
        lead_sample = lead_in[6*k +: 6];
      end
      if (!sample_index[11] && lead_out_index == 4'(k)) begin
        lead_sample = lead_out[6*k +: 6];
      end
    end
  end

  // backward phases in flight
  logic                phase_valid_1;
  logic [15:0]         backward_phase_1;
  logic                region_1;
  logic                region_last_1;

  logic                phase_valid_2;
  logic [15:0]         backward_phase_2;
  logic [9:0]          position_2;
  logic                region_2;
  logic                region_last_2;

  logic [15:0]         forward_phase_3;
  logic [15:0]         backward_phase_3;
  logic [9:0]          position_3;
  logic                region_3;
  logic                region_last_3;

  logic signed [15:0]  difference_4;
  logic [9:0]          position_4;
  logic                region_4;
  logic                region_last_4;

  // region flags of the next position, registered ahead of the splice buffer enables
  logic                position_in_region;
  logic                position_at_low;

  assign region_1 = phase_valid_1 && position_in_region;
  assign region_last_1 = region_1 && position_at_low;

  // least distance search
  logic [15:0]         distance;
  logic                closer;
  logic                best_valid;
  logic [15:0]         best_distance;
  logic [9:0]          best_position;
  logic [9:0]          best_position_next;

  assign distance = difference_4[15] ? 16'(-difference_4) : 16'(difference_4);
  assign closer = region_4 && (!best_valid || distance < best_distance);
  assign best_position_next = closer ? position_4 : best_position;

  // trajectory requests
  logic                write_high;
  logic                write_low;
  logic                read_forward;
  logic signed [11:0]  read_word;

  // direct words are formed on even positions and presented on odd cycles,
  // because the forward reads of the region take the even cycles
  assign write_high = (state == RUN) && !position[0] && phase_valid_2 && (position + 1 >= region_high);
  assign write_low = (state == RUN) && !position[0] && phase_valid_1 && (position >= region_high);
  assign read_forward = (state == RUN) && position[0] && (position - 2 >= region_low) && (position <= region_high + 2);
  assign read_word = (position - 3) >>> 1;

  // splice buffer, one entry per position modulo 64
  logic [15:0]         splice_buffer [64];
  logic [8:0]          writeback_word;
  logic [8:0]          writeback_last;

  always_ff @(posedge clock) begin
    if (region_1) begin
      splice_buffer[position[5:0]] <= backward_phase_1;
    end
  end

  // control
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      loop_load <= 1'b0;
      feed_position <= '0;
      sample_index <= '0;
      position <= '0;
      position_in_region <= 1'b0;
      position_at_low <= 1'b0;
      length_value <= '0;
      region_low <= '0;
      region_high <= '0;
      best_valid <= 1'b0;
      writeback_word <= '0;
      writeback_last <= '0;
    end else begin
      done <= 1'b0;
      loop_load <= 1'b0;

      case (state)
        IDLE: begin
          if (done) begin
            busy <= 1'b0;
          end
          if (start) begin
            state <= RUN;
            busy <= 1'b1;
            loop_load <= 1'b1;
            length_value <= 12'(length);
            region_low <= (middle > 10'(REGION_HALF)) ? 12'(middle - 10'(REGION_HALF)) : 12'd0;
            region_high <= (12'(middle) + 12'(REGION_HALF) < 12'(length)) ? 12'(middle) + 12'(REGION_HALF) : 12'(length);
            feed_position <= 12'(length) + 12'(TAPS - 2);
            sample_index <= 12'(length) + 12'(HALF - 1);
            position <= 12'(length) + 12'(TAPS - 2 + PHASE_DELAY);
            position_in_region <= 1'b0;
            position_at_low <= 1'b0;
            best_valid <= 1'b0;
          end
        end

        RUN: begin
          feed_position <= feed_position - 12'sd1;
          sample_index <= sample_index - 12'sd1;
          position <= position - 12'sd1;
          position_in_region <= (position - 1 >= region_low) && (position - 1 < region_high);
          position_at_low <= position - 1 == region_low;
          if (closer) begin
            best_valid <= 1'b1;
          end
          if (region_last_4) begin
            state <= WRITEBACK;
            writeback_word <= best_position_next[9:1];
            writeback_last <= 9'((region_high - 12'sd1) >>> 1);
          end
        end

        WRITEBACK: begin
          writeback_word <= writeback_word + 9'd1;
          if (writeback_word == writeback_last) begin
            state <= FINISH;
          end
        end

        default: begin
          state <= IDLE;
          done <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (start && state == IDLE) begin
      loop_seed_phase <= 16'(-seed_phase);
      loop_seed_frequency <= seed_frequency;
    end
  end

  always_ff @(posedge clock) begin
    if (closer) begin
      best_distance <= distance;
      best_position <= position_4;
    end
  end

  // feed pipeline: choose, read, wait, data arrives, hand to the loop
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      window_select <= 1'b0;
      issue_valid <= 1'b0;
      wait_valid <= 1'b0;
      arrive_valid <= 1'b0;
      loop_sample_valid <= 1'b0;
      loop_advance <= 1'b0;
    end else begin
      window_select <= feed_active && feed_from_memory;
      issue_valid <= feed_active;
      wait_valid <= issue_valid;
      arrive_valid <= wait_valid;
      loop_sample_valid <= arrive_valid;
      loop_advance <= arrive_valid && arrive_advance;
    end
  end

  always_ff @(posedge clock) begin
    window_address <= sample_index[9:0];
    issue_advance <= feed_advance;
    issue_from_lead <= !feed_from_memory;
    issue_lead_sample <= lead_sample;
    wait_advance <= issue_advance;
    wait_from_lead <= issue_from_lead;
    wait_lead_sample <= issue_lead_sample;
    arrive_advance <= wait_advance;
    arrive_from_lead <= wait_from_lead;
    arrive_lead_sample <= wait_lead_sample;
    loop_sample <= arrive_from_lead ? arrive_lead_sample : window_read_data[5:0];
  end

  // phase pipeline: negate, select forward phase, subtract, compare
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      phase_valid_1 <= 1'b0;
      phase_valid_2 <= 1'b0;
      region_2 <= 1'b0;
      region_last_2 <= 1'b0;
      region_3 <= 1'b0;
      region_last_3 <= 1'b0;
      region_4 <= 1'b0;
      region_last_4 <= 1'b0;
    end else begin
      phase_valid_1 <= loop_phase_valid;
      phase_valid_2 <= phase_valid_1;
      region_2 <= region_1;
      region_last_2 <= region_last_1;
      region_3 <= region_2;
      region_last_3 <= region_last_2;
      region_4 <= region_3;
      region_last_4 <= region_last_3;
    end
  end

  always_ff @(posedge clock) begin
    backward_phase_1 <= 16'(-loop_phase);
    backward_phase_2 <= backward_phase_1;
    position_2 <= position[9:0];
    forward_phase_3 <= position_2[0] ? trajectory_read_data[31:16] : trajectory_read_data[15:0];
    backward_phase_3 <= backward_phase_2;
    position_3 <= position_2;
    difference_4 <= backward_phase_3 - forward_phase_3;
    position_4 <= position_3;
  end

  // trajectory port: direct words, forward reads, splice write-back
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      trajectory_select <= 1'b0;
      trajectory_write <= 1'b0;
    end else begin
      trajectory_select <= write_high || write_low || read_forward || (state == WRITEBACK);
      trajectory_write <= write_high || write_low || (state == WRITEBACK);
    end
  end

  always_ff @(posedge clock) begin
    if (state == WRITEBACK) begin
      trajectory_address <= writeback_word;
      trajectory_mask <= {{2{{1'b0, writeback_word, 1'b1} < 11'(region_high)}}, {2{{writeback_word, 1'b0} >= best_position}}};
      trajectory_write_data <= {splice_buffer[{writeback_word[4:0], 1'b1}], splice_buffer[{writeback_word[4:0], 1'b0}]};
    end else if (read_forward) begin
      trajectory_address <= read_word[8:0];
    end else begin
      trajectory_address <= position[9:1];
      trajectory_mask <= {{2{write_high}}, {2{write_low}}};
      trajectory_write_data <= {backward_phase_2, backward_phase_1};
    end
  end

endmodule
