// Sign-bit preamble correlator and squelch of the four lanes
//
// Each lane keeps the sign bits of its last four words and correlates every second sample against
// its 32-bit preamble at all 24 positions of the oldest word. Popcounts, the four-lane sum and the
// word maximum take five registered stages, so the word peak of start word g leaves nine clocks
// after word g was in the raw input register. The squelch sums the sample magnitudes of four words
// on a clock gate of its own, which stays open after the correlator stops.
//
// During a search only the sign history runs until a word's magnitude sum reaches the squelch
// level of one word (8 SQ_THR). The popcounts and everything after them are held until then, and
// a held word comes out with zero peaks. The extra history word lets the correlator start on the
// two words before the one that opened it, which covers an early lane's peak.
module str_correlator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             corr_run,
  input  logic             squelch_run,
  input  logic [575:0]     raw_word,
  input  logic [3:0]       word_mask,
  input  logic [7:0]       squelch_threshold,
  output logic [7:0]       peak_value,
  output logic [4:0]       peak_sample,
  output logic [3:0][5:0]  lane_value,
  output logic [3:0][2:0]  lane_offset,
  output logic [3:0][4:0]  lane_sample,
  output logic             quiet
);

  localparam int LANES   = 4;
  localparam int SAMPLES = 24;

  // preamble bit i of each lane at bit i
  localparam logic [31:0] PREAMBLE [LANES] = '{
    32'h7B5B2470,
    32'hD533BA58,
    32'h385F2B9A,
    32'hE689E286
  };

  function automatic logic [4:0] count_ones16(input logic [15:0] bits);
    logic [1:0] pair [8];
    logic [2:0] quad [4];
    logic [3:0] octet [2];
    for (int i = 0; i < 8; i++) begin
      pair[i] = 2'(bits[2*i]) + 2'(bits[2*i+1]);
    end
    for (int i = 0; i < 4; i++) begin
      quad[i] = 3'(pair[2*i]) + 3'(pair[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      octet[i] = 4'(quad[2*i]) + 4'(quad[2*i+1]);
    end
    return 5'(octet[0]) + 5'(octet[1]);
  endfunction

  function automatic logic [8:0] sum_of_twelve(input logic [4:0] value [12]);
    logic [5:0] pair [6];
    logic [6:0] triple [3];
    for (int i = 0; i < 6; i++) begin
      pair[i] = 6'(value[2*i]) + 6'(value[2*i+1]);
    end
    for (int i = 0; i < 3; i++) begin
      triple[i] = 7'(pair[2*i]) + 7'(pair[2*i+1]);
    end
    return (9'(triple[0]) + 9'(triple[1])) + 9'(triple[2]);
  endfunction

  // Maximum trees over positions. Lane values enter zero-extended to 8 bits. A later candidate
  // wins only when strictly larger, so a tie keeps the lower position. Candidates carry only
  // their local index, so no register holds a constant position bit.
  function automatic logic [9:0] larger_of_four(input logic [7:0] value [4]);
    logic [8:0] low;
    logic [8:0] high;
    low  = (value[1] > value[0]) ? {value[1], 1'b1} : {value[0], 1'b0};
    high = (value[3] > value[2]) ? {value[3], 1'b1} : {value[2], 1'b0};
    return (high[8:1] > low[8:1]) ? {high[8:1], 1'b1, high[0]} : {low[8:1], 1'b0, low[0]};
  endfunction

  function automatic logic [11:0] larger_of_three(input logic [9:0] quad [3]);
    logic [10:0] first;
    first = (quad[1][9:2] > quad[0][9:2]) ? {quad[1][9:2], 1'b1, quad[1][1:0]} : {quad[0][9:2], 1'b0, quad[0][1:0]};
    return (quad[2][9:2] > first[10:3]) ? {quad[2][9:2], 2'd2, quad[2][1:0]} : {first[10:3], 1'b0, first[2:0]};
  endfunction

  // sample = 4 * (3 * half + quad) + local
  function automatic logic [12:0] word_peak(input logic [11:0] low_half, input logic [11:0] high_half);
    if (high_half[11:4] > low_half[11:4]) begin
      return {high_half[11:4], 3'(high_half[3:2]) + 3'd3, high_half[1:0]};
    end
    return {low_half[11:4], 1'b0, low_half[3:0]};
  endfunction

  function automatic logic [13:0] window_larger(input logic [13:0] earlier, input logic [13:0] later);
    return (later[13:8] > earlier[13:8]) ? later : earlier;
  endfunction

  logic reset_active;

  assign reset_active = !rst_n;

  // energy gate
  // Every pipeline stage takes zeros for DRAIN_CLOCKS clocks after the correlator stops, so a held
  // stage never keeps an old preamble that a later search could find.
  localparam logic [3:0] DRAIN_CLOCKS = 4'd10;

  logic       running;
  logic [3:0] drain_count;
  logic       front_run;
  logic       back_run;
  logic [1:0] squelch_ran;
  logic       squelch_energy;

  assign front_run = running | (drain_count == DRAIN_CLOCKS);
  assign back_run  = running | (drain_count != 4'd0);

  // The squelch parts hold a word of this search only after two clocks of squelch_run.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running     <= 1'b0;
      drain_count <= '0;
      squelch_ran <= '0;
    end else begin
      running     <= corr_run & (running | (&squelch_ran & squelch_energy));
      squelch_ran <= {squelch_ran[0], squelch_run};
      if (running) begin
        drain_count <= DRAIN_CLOCKS;
      end else if (drain_count != 4'd0) begin
        drain_count <= drain_count - 4'd1;
      end
    end
  end

  // per-lane stage 2 sums for the four-lane total
  logic [LANES-1:0][SAMPLES-1:0][5:0] lane_sum_next;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic history_clk;
    logic front_clk;
    logic back_clk;

    str_clock_gate u_history_gate (
      .clk          (clk),
      .enable       (corr_run),
      .reset_active (reset_active),
      .scan_en      (scan_en),
      .gclk         (history_clk)
    );

    str_clock_gate u_front_gate (
      .clk          (clk),
      .enable       (front_run),
      .reset_active (reset_active),
      .scan_en      (scan_en),
      .gclk         (front_clk)
    );

    str_clock_gate u_back_gate (
      .clk          (clk),
      .enable       (back_run),
      .reset_active (reset_active),
      .scan_en      (scan_en),
      .gclk         (back_clk)
    );

    // sign history, words g-1 to g-4
    logic [SAMPLES-1:0] sign_now;
    logic [SAMPLES-1:0] sign_history [4];
    logic [3:0]         mask_history;

    always_comb begin
      for (int k = 0; k < SAMPLES; k++) begin
        sign_now[k] = raw_word[144*l + 6*k + 5];
      end
    end

    always_ff @(posedge history_clk) begin
      if (!rst_n) begin
        sign_history[0] <= '0;
        sign_history[1] <= '0;
        sign_history[2] <= '0;
        sign_history[3] <= '0;
        mask_history    <= '0;
      end else begin
        sign_history[0] <= sign_now;
        sign_history[1] <= sign_history[0];
        sign_history[2] <= sign_history[1];
        sign_history[3] <= sign_history[2];
        mask_history    <= {mask_history[2:0], word_mask[l]};
      end
    end

    // matches against the preamble, sample j of the window is in word g-4+j/24
    // The window is forced to zero while held, so that the popcounts do not follow the history.
    logic [4*SAMPLES-1:0] window;
    logic [31:0]          match [SAMPLES];

    assign window = {sign_history[0], sign_history[1], sign_history[2], sign_history[3]} & {4*SAMPLES{running}};

    always_comb begin
      for (int k = 0; k < SAMPLES; k++) begin
        for (int i = 0; i < 32; i++) begin
          match[k][i] = window[k + 2*i] ~^ PREAMBLE[l][i];
        end
      end
    end

    // stage 1, popcounts of 16 matches
    logic [4:0] half_count [SAMPLES][2];
    logic       span_mask;

    always_ff @(posedge front_clk) begin
      if (!rst_n) begin
        for (int k = 0; k < SAMPLES; k++) begin
          half_count[k][0] <= '0;
          half_count[k][1] <= '0;
        end
        span_mask <= 1'b0;
      end else begin
        for (int k = 0; k < SAMPLES; k++) begin
          half_count[k][0] <= count_ones16(match[k][15:0]);
          half_count[k][1] <= count_ones16(match[k][31:16]);
        end
        span_mask <= !running | (|mask_history);
      end
    end

    // stage 2, lane correlation
    logic [5:0] lane_sum [SAMPLES];

    always_comb begin
      for (int k = 0; k < SAMPLES; k++) begin
        if (span_mask) begin
          lane_sum_next[l][k] = '0;
        end else begin
          lane_sum_next[l][k] = 6'(half_count[k][0]) + 6'(half_count[k][1]);
        end
      end
    end

    always_ff @(posedge back_clk) begin
      if (!rst_n) begin
        for (int k = 0; k < SAMPLES; k++) begin
          lane_sum[k] <= '0;
        end
      end else begin
        for (int k = 0; k < SAMPLES; k++) begin
          lane_sum[k] <= lane_sum_next[l][k];
        end
      end
    end

    // stage 3, maximum of each group of four positions
    logic [7:0] lane_group [6][4];
    logic [9:0] quad_best [6];

    always_comb begin
      for (int q = 0; q < 6; q++) begin
        for (int i = 0; i < 4; i++) begin
          lane_group[q][i] = 8'(lane_sum[4*q + i]);
        end
      end
    end

    always_ff @(posedge back_clk) begin
      if (!rst_n) begin
        for (int q = 0; q < 6; q++) begin
          quad_best[q] <= '0;
        end
      end else begin
        for (int q = 0; q < 6; q++) begin
          quad_best[q] <= larger_of_four(lane_group[q]);
        end
      end
    end

    // stage 4, maximum of each half word
    logic [11:0] half_best [2];

    always_ff @(posedge back_clk) begin
      if (!rst_n) begin
        half_best[0] <= '0;
        half_best[1] <= '0;
      end else begin
        half_best[0] <= larger_of_three(quad_best[0:2]);
        half_best[1] <= larger_of_three(quad_best[3:5]);
      end
    end

    // stage 5, word peak of the lane, six value bits kept
    logic [10:0] word_best;

    always_ff @(posedge back_clk) begin
      if (!rst_n) begin
        word_best <= '0;
      end else if (half_best[1][11:4] > half_best[0][11:4]) begin
        word_best <= {half_best[1][9:4], 3'(half_best[1][3:2]) + 3'd3, half_best[1][1:0]};
      end else begin
        word_best <= {half_best[0][9:4], 1'b0, half_best[0][3:0]};
      end
    end

    // stage 6, lane peak over five words, the oldest winning a tie
    //
    // Pairs of consecutive word peaks are kept with a flag for the later word, so the window
    // needs only two compare levels. Word offsets count from the centre word s-2.
    logic [10:0] previous_word;
    logic [11:0] pair_next;
    logic [11:0] pair_recent;
    logic [11:0] pair_middle;
    logic [11:0] pair_old;
    logic [13:0] window_next;
    logic [13:0] window_best;

    assign pair_next = (word_best[10:5] > previous_word[10:5]) ? {word_best, 1'b1} : {previous_word, 1'b0};

    assign window_next = window_larger(
      window_larger({pair_old[11:1], 2'b11, pair_old[0]}, {pair_recent[11:1], 2'b00, pair_recent[0]}),
      {word_best, 3'b010});

    always_ff @(posedge back_clk) begin
      if (!rst_n) begin
        previous_word <= '0;
        pair_recent   <= '0;
        pair_middle   <= '0;
        pair_old      <= '0;
        window_best   <= '0;
      end else begin
        previous_word <= word_best;
        pair_recent   <= pair_next;
        pair_middle   <= pair_recent;
        pair_old      <= pair_middle;
        window_best   <= window_next;
      end
    end

    assign lane_value[l]  = window_best[13:8];
    assign lane_sample[l] = window_best[7:3];
    assign lane_offset[l] = window_best[2:0];
  end

  // four-lane total, stages 2 to 5
  logic total_clk;

  str_clock_gate u_total_gate (
    .clk          (clk),
    .enable       (back_run),
    .reset_active (reset_active),
    .scan_en      (scan_en),
    .gclk         (total_clk)
  );

  logic [7:0]  total [SAMPLES];
  logic [7:0]  total_group [6][4];
  logic [9:0]  total_quad [6];
  logic [11:0] total_half [2];

  always_ff @(posedge total_clk) begin
    if (!rst_n) begin
      for (int k = 0; k < SAMPLES; k++) begin
        total[k] <= '0;
      end
    end else begin
      for (int k = 0; k < SAMPLES; k++) begin
        total[k] <= (8'(lane_sum_next[0][k]) + 8'(lane_sum_next[1][k])) + (8'(lane_sum_next[2][k]) + 8'(lane_sum_next[3][k]));
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 6; q++) begin
      for (int i = 0; i < 4; i++) begin
        total_group[q][i] = total[4*q + i];
      end
    end
  end

  always_ff @(posedge total_clk) begin
    if (!rst_n) begin
      for (int q = 0; q < 6; q++) begin
        total_quad[q] <= '0;
      end
      total_half[0] <= '0;
      total_half[1] <= '0;
      peak_value    <= '0;
      peak_sample   <= '0;
    end else begin
      for (int q = 0; q < 6; q++) begin
        total_quad[q] <= larger_of_four(total_group[q]);
      end
      total_half[0]             <= larger_of_three(total_quad[0:2]);
      total_half[1]             <= larger_of_three(total_quad[3:5]);
      {peak_value, peak_sample} <= word_peak(total_half[0], total_half[1]);
    end
  end

  // squelch
  logic squelch_clk;

  str_clock_gate u_squelch_gate (
    .clk          (clk),
    .enable       (squelch_run),
    .reset_active (reset_active),
    .scan_en      (scan_en),
    .gclk         (squelch_clk)
  );

  logic [4:0]  magnitude [LANES][SAMPLES];
  logic [8:0]  part_next [LANES][2];
  logic [8:0]  part [LANES][2];
  logic [11:0]        word_sum_next;
  logic [11:0]        word_sum [2];
  logic [12:0]        pair_recent;
  logic [12:0]        pair_middle;
  logic signed [14:0] room;

  // Ones' complement magnitude, 0 to 31, saves the increment of 96 negations.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < SAMPLES; k++) begin
        magnitude[l][k] = raw_word[144*l + 6*k +: 5] ^ {5{raw_word[144*l + 6*k + 5]}};
      end
    end
  end

  logic [4:0] half_word [LANES][2][12];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int h = 0; h < 2; h++) begin
        for (int k = 0; k < 12; k++) begin
          half_word[l][h][k] = magnitude[l][12*h + k];
        end
        if (word_mask[l]) begin
          part_next[l][h] = '0;
        end else begin
          part_next[l][h] = sum_of_twelve(half_word[l][h]);
        end
      end
    end
  end

  assign word_sum_next = ((12'(part[0][0]) + 12'(part[0][1])) + (12'(part[1][0]) + 12'(part[1][1])))
                       + ((12'(part[2][0]) + 12'(part[2][1])) + (12'(part[3][0]) + 12'(part[3][1])));

  assign squelch_energy = word_sum_next >= {1'b0, squelch_threshold, 3'b000};

  // The sum of four words is compared as one pair against the threshold less the other pair,
  // which keeps a single carry chain in each stage.
  always_ff @(posedge squelch_clk) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        part[l][0] <= '0;
        part[l][1] <= '0;
      end
      word_sum[0] <= '0;
      word_sum[1] <= '0;
      pair_recent <= '0;
      pair_middle <= '0;
      room        <= '0;
      quiet       <= 1'b0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        part[l][0] <= part_next[l][0];
        part[l][1] <= part_next[l][1];
      end
      word_sum[0] <= word_sum_next;
      word_sum[1] <= word_sum[0];
      pair_recent <= 13'(word_sum[0]) + 13'(word_sum[1]);
      pair_middle <= pair_recent;
      room        <= signed'({2'b00, squelch_threshold, 5'b00000}) - signed'({2'b00, pair_middle});
      quiet       <= signed'({2'b00, pair_recent}) < room;
    end
  end

endmodule
