// Burst search, lane start and alignment, and burst control towards the lanes and the tracker
//
// The search takes one descriptor at a time, starts the correlator ahead of its window and takes
// the burst start from the first word peak above threshold and the word after it, then runs the
// burst on the raw side until the squelch or the length limit ends it. Each raw word of a forwarded
// burst leaves a bit in a replay shift register, so lookup, load, gate and valid come out at fixed
// delays after the word's tag, in step with the delay line.
module str_burst_ctl (
  input  logic            clk,
  input  logic            rst_n,

  // timestamp of the raw input register, low bits for the delay line address
  output logic [5:0]      tstamp_low,

  // lane flags at the raw input register
  input  logic [3:0]      adc_in_reset_q,
  input  logic [3:0]      raw_valid_q,
  output logic [3:0]      word_mask,

  // descriptor queue
  input  logic            head_valid,
  input  logic [15:0]     head_data,
  output logic            pop,

  // correlator and clock enables
  output logic            corr_run,
  output logic            squelch_run,
  output logic            raw_run,
  output logic            read_run,
  input  logic [7:0]      peak_value,
  input  logic [4:0]      peak_sample,
  input  logic [3:0][5:0] lane_value,
  input  logic [3:0][2:0] lane_offset,
  input  logic [3:0][4:0] lane_sample,
  input  logic            quiet,

  // registers
  input  logic [7:0]      corr_thr,
  input  logic [7:0]      lane_thr,
  input  logic [7:0]      win_half,
  input  logic [7:0]      min_len,
  input  logic [15:0]     max_len,

  // lanes
  output logic [3:0]      fifo_start,
  output logic [3:0][1:0] lane_skew,
  output logic [3:0][3:0] trk_ctl,
  output logic [3:0]      dly_valid,

  // tracker
  output logic            lookup_req,
  output logic [7:0]      lookup_onu,
  output logic            burst_load,
  output logic [15:0]     seed_phase,
  output logic            burst_active,
  output logic            burst_close,

  // status
  output logic [3:0][1:0] lane_state,
  output logic            burst_event,
  output logic            align_event,
  output logic            miss_event,
  output logic [7:0]      last_peak_value,
  output logic [4:0]      last_peak_sample
);

  import str_pkg::CTL_GATE;
  import str_pkg::CTL_VALID;
  import str_pkg::CTL_FIRST;
  import str_pkg::CTL_ERR_EN;

  typedef enum logic [2:0] {
    IDLE   = 3'd0,
    WAIT   = 3'd1,
    SEARCH = 3'd2,
    BURST  = 3'd3,
    ENDING = 3'd4
  } search_state_t;

  localparam logic [1:0] LANE_STOPPED   = 2'd0;
  localparam logic [1:0] LANE_UNALIGNED = 2'd1;
  localparam logic [1:0] LANE_ALIGNED   = 2'd2;

  // correlator result latency and the lead of its start before the window
  localparam logic [11:0]        RESULT_LATENCY = 12'd9;
  localparam logic signed [12:0] START_MARGIN   = 13'sd26;
  localparam logic [3:0]         FLUSH_CLOCKS   = 4'd12;
  localparam logic [4:0]         GATE_LAG       = 5'd20;

  // Timestamp, kept to 12 bits because the arrival field spans 4096 clocks.
  logic [11:0] tstamp;

  assign tstamp_low = tstamp[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tstamp <= '0;
    end else begin
      tstamp <= tstamp + 12'd1;
    end
  end

  assign word_mask = ~raw_valid_q | adc_in_reset_q;

  // search state
  search_state_t state;
  logic [7:0]    onu;
  logic [12:0]   offset;
  logic [3:0]    flush_count;
  logic          armed;
  logic [7:0]    best_value;
  logic [4:0]    best_sample;
  logic          forwarded;
  logic          measure_pending;
  logic [20:0]   word_count;
  logic [1:0]    ending_count;
  logic          head_busy;
  logic [20:0]   length_limit;

  // window comparisons on the tag of the correlator output
  logic signed [12:0] offset_signed;
  logic signed [12:0] half_width;
  logic signed [12:0] start_offset;
  logic               in_window;
  logic               window_passed;
  logic               start_reached;
  logic [11:0]        take_lead;
  logic signed [12:0] take_offset;

  assign offset_signed = $signed(offset);
  assign half_width    = $signed({5'b0, win_half});
  assign start_offset  = -(half_width + START_MARGIN);
  assign in_window     = offset_signed >= -half_width && offset_signed <= half_width;
  assign window_passed = offset_signed > half_width;
  assign start_reached = offset_signed >= start_offset;

  // 16A less tstamp of the take as a 12-bit signed difference (16A from 2048 clocks before the
  // take to 2047 after it), then the offset of the next clock's correlator result in 13 bits
  assign take_lead   = {head_data[7:0], 4'b0000} - tstamp;
  assign take_offset = 13'sd1 - $signed({1'b0, RESULT_LATENCY}) - $signed({take_lead[11], take_lead});

  // search decisions
  logic any_unaligned;
  logic candidate;
  logic later_wins;
  logic end_now;
  logic end_at_start;
  logic flushed;
  logic deciding;

  always_comb begin
    any_unaligned = 1'b0;
    for (int l = 0; l < 4; l++) begin
      if (lane_state[l] == LANE_UNALIGNED) begin
        any_unaligned = 1'b1;
      end
    end
  end

  assign flushed    = flush_count == FLUSH_CLOCKS;
  assign candidate  = flushed && in_window && peak_value >= corr_thr;
  assign later_wins = peak_value > best_value;
  // at or past the limit, so a limit lowered below the running count ends the burst at once
  assign end_now    = (quiet && word_count >= 21'(min_len) + 21'd5) || word_count >= length_limit;
  assign deciding   = state == SEARCH && armed;

  // The decision comes a clock after the start word's first squelch sum when the earlier word
  // wins, so with MIN_LEN at 0 that sum ends the burst there.
  assign end_at_start = !later_wins && quiet && min_len == 8'd0;
  assign pop        = state == IDLE && head_valid && !head_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length_limit <= '0;
    end else begin
      length_limit <= {1'b0, max_len, 4'b0000} + 21'd17;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= IDLE;
      onu             <= '0;
      offset          <= '0;
      flush_count     <= '0;
      armed           <= 1'b0;
      best_value      <= '0;
      best_sample     <= '0;
      forwarded       <= 1'b0;
      measure_pending <= 1'b0;
      word_count      <= '0;
      ending_count    <= '0;
      miss_event      <= 1'b0;
      burst_event     <= 1'b0;
      align_event     <= 1'b0;
    end else begin
      miss_event  <= 1'b0;
      burst_event <= 1'b0;
      align_event <= 1'b0;

      if (state == BURST || state == ENDING) begin
        word_count <= word_count + 21'd1;
      end

      if (measure_pending && word_count == 21'd7) begin
        measure_pending <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (pop) begin
            onu    <= head_data[15:8];
            offset <= take_offset;
            state  <= WAIT;
          end
        end

        WAIT: begin
          offset      <= offset + 13'd1;
          flush_count <= '0;
          armed       <= 1'b0;
          if (window_passed) begin
            miss_event <= 1'b1;
            state      <= IDLE;
          end else if (start_reached) begin
            state <= SEARCH;
          end
        end

        SEARCH: begin
          offset <= offset + 13'd1;
          if (!flushed) begin
            flush_count <= flush_count + 4'd1;
          end

          if (armed) begin
            forwarded       <= !any_unaligned;
            measure_pending <= any_unaligned;
            burst_event     <= !any_unaligned;
            align_event     <= any_unaligned;
            ending_count    <= '0;
            state           <= end_at_start ? ENDING : BURST;
            if (later_wins) begin
              best_value  <= peak_value;
              best_sample <= peak_sample;
              word_count  <= 21'd5;
            end else begin
              word_count <= 21'd6;
            end
          end else if (candidate) begin
            armed       <= 1'b1;
            best_value  <= peak_value;
            best_sample <= peak_sample;
          end else if (window_passed) begin
            miss_event <= 1'b1;
            state      <= IDLE;
          end
        end

        BURST: begin
          ending_count <= '0;
          if (end_now) begin
            state <= ENDING;
          end
        end

        ENDING: begin
          // The last three words of the burst still enter the replay register after the end.
          ending_count <= ending_count + 2'd1;
          if (ending_count == 2'd2) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign corr_run    = state == SEARCH || ((state == BURST || state == ENDING) && word_count < 21'd7);
  assign raw_run     = state == SEARCH || state == BURST || state == ENDING;
  assign squelch_run = raw_run;

  // replay register, bit d holds word tstamp - d of a forwarded burst, emit holds word tstamp - 9
  // Word F is marked at the decision itself when the earlier word wins.
  logic        emit;
  logic [62:10] replay;

  assign emit = (deciding && !later_wins && !any_unaligned)
              || (forwarded && (state == BURST || state == ENDING) && word_count >= 21'd5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay <= '0;
    end else begin
      replay <= {replay[61:10], emit};
    end
  end

  // tracker controls and gate
  logic       valid_now;
  logic [4:0] lag_count;
  logic       gate_now;

  assign valid_now = trk_ctl[0][CTL_VALID];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_req   <= 1'b0;
      burst_load   <= 1'b0;
      burst_active <= 1'b0;
      burst_close  <= 1'b0;
      lag_count    <= '0;
      gate_now     <= 1'b0;
      head_busy    <= 1'b0;
    end else begin
      lookup_req   <= replay[53] & ~replay[54];
      burst_load   <= replay[60] & ~replay[61];
      burst_active <= replay[60] | replay[61] | replay[62] | valid_now;
      burst_close  <= valid_now & ~replay[62];
      gate_now     <= replay[58] | (lag_count != 5'd0);

      if (replay[58]) begin
        lag_count <= GATE_LAG;
      end else if (lag_count != 5'd0) begin
        lag_count <= lag_count - 5'd1;
      end

      if (deciding && !any_unaligned) begin
        head_busy <= 1'b1;
      end else if (trk_ctl[0][CTL_FIRST]) begin
        head_busy <= 1'b0;
      end
    end
  end

  assign read_run   = gate_now;
  assign lookup_onu = onu;
  assign seed_phase = {1'b0, best_sample[0], 14'b0};

  assign last_peak_value  = best_value;
  assign last_peak_sample = best_sample;

  // lanes: start, alignment, hold
  logic measure_now;

  assign measure_now = measure_pending && word_count == 21'd7;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [1:0]        state_now;
    logic [1:0]        state_next;
    logic [4:0]        low_count;
    logic              start;
    logic [1:0]        skew;
    logic              hold;
    logic              delayed_valid;
    logic [3:0]        control;
    logic signed [7:0] word_shift;
    logic signed [7:0] difference;
    logic [1:0]        measured_skew;

    // position of the lane peak against the burst start, -71 to 71 samples
    assign word_shift = 8'(signed'(lane_offset[l])) * 8'sd24;
    assign difference = word_shift + signed'({3'b0, lane_sample[l]}) - signed'({3'b0, best_sample});

    always_comb begin
      if (difference >= 8'sd12) begin
        measured_skew = 2'b01;
      end else if (difference <= -8'sd12) begin
        measured_skew = 2'b11;
      end else begin
        measured_skew = 2'b00;
      end
    end

    always_comb begin
      state_next = state_now;
      if (adc_in_reset_q[l]) begin
        state_next = LANE_STOPPED;
      end else if (state_now == LANE_STOPPED && low_count == 5'd31) begin
        state_next = LANE_UNALIGNED;
      end else if (state_now == LANE_UNALIGNED && measure_now && 8'(lane_value[l]) >= lane_thr) begin
        state_next = LANE_ALIGNED;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state_now     <= LANE_STOPPED;
        low_count     <= '0;
        start         <= 1'b0;
        skew          <= '0;
        hold          <= 1'b1;
        delayed_valid <= 1'b0;
        control       <= '0;
      end else begin
        state_now     <= state_next;
        start         <= state_now == LANE_STOPPED && state_next == LANE_UNALIGNED;
        hold          <= state_next != LANE_ALIGNED || (hold && gate_now);
        delayed_valid <= !hold;

        if (state_now == LANE_STOPPED && !adc_in_reset_q[l]) begin
          low_count <= low_count + 5'd1;
        end else begin
          low_count <= '0;
        end

        if (state_next == LANE_STOPPED) begin
          skew <= '0;
        end else if (state_now == LANE_UNALIGNED && state_next == LANE_ALIGNED) begin
          skew <= measured_skew;
        end

        control[CTL_GATE]   <= replay[58] | (lag_count != 5'd0);
        control[CTL_VALID]  <= replay[62];
        control[CTL_FIRST]  <= replay[62] & ~control[CTL_VALID];
        control[CTL_ERR_EN] <= replay[62] & ~hold;
      end
    end

    assign lane_state[l] = state_now;
    assign fifo_start[l] = start;
    assign lane_skew[l]  = skew;
    assign dly_valid[l]  = delayed_valid;
    assign trk_ctl[l]    = control;
  end

endmodule
