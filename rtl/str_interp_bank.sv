// Interpolator bank of one lane
// Each clock one word of 24 samples comes in with its phase, step, count and controls, and its
// 11 to 13 symbols leave 10 clocks later, followed one clock after by the word's Mueller-Muller
// error. The window adds the previous word's last sample and the next word's first three, so a
// symbol may lie up to sample 24.25. The burst path runs on clock gates opened by the registered
// gate control, and the control register is the only one left ungated.
module str_interp_bank
  import str_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic [WORD_BITS-1:0]               dly_data,
  input  logic                               dly_valid,
  input  logic [PHASE_BITS-1:0]              trk_phase,
  input  logic [PHASE_BITS-1:0]              trk_step,
  input  logic [1:0]                         trk_count,
  input  logic [3:0]                         trk_ctl,
  output logic [SYMBOLS_MAX*SYMBOL_BITS-1:0] sym_data,
  output logic [SYMBOLS_MAX-1:0]             sym_mask,
  output logic [ERROR_BITS-1:0]              ted_err,
  output logic                               ted_valid
);

  localparam int LAST = 9;

  logic [3:0]                                    control;
  logic                                          burst_gate;
  logic                                          reset_active;
  logic                                          input_clk;
  logic                                          window_clk;
  logic                                          output_clk;

  logic [WORD_BITS-1:0]                          word_in;
  logic                                          word_in_valid;
  logic [PHASE_BITS-1:0]                         phase_in;
  logic [PHASE_BITS-1:0]                         step_in;
  logic [1:0]                                    count_in;

  logic [WORD_BITS-1:0]                          current_word;
  logic [SAMPLE_BITS-1:0]                        previous_last;
  logic [WINDOW_SAMPLES-1:0][SAMPLE_BITS-1:0]    window;

  logic [LAST:1]                                 word_valid;
  logic [LAST:1]                                 symbol_11_valid;
  logic [LAST:1]                                 symbol_12_valid;
  logic [LAST:1]                                 first_word;
  logic [LAST:1]                                 error_enable;

  logic [SYMBOLS_MAX-1:0][SYMBOL_BITS-1:0]       symbols;
  logic [SYMBOLS_MAX-1:0][SYMBOL_BITS-1:0]       output_symbols;

  // controls, never gated
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      control <= 4'd0;
    end else begin
      control <= trk_ctl;
    end
  end

  assign burst_gate   = control[CTL_GATE];
  assign reset_active = !rst_n;

  // clock gates of the burst path
  str_clock_gate u_gate_input (
    .clk          (core_clk),
    .enable       (burst_gate),
    .reset_active (reset_active),
    .scan_en      (scan_en),
    .gclk         (input_clk)
  );

  str_clock_gate u_gate_window (
    .clk          (core_clk),
    .enable       (burst_gate),
    .reset_active (reset_active),
    .scan_en      (scan_en),
    .gclk         (window_clk)
  );

  str_clock_gate u_gate_output (
    .clk          (core_clk),
    .enable       (burst_gate),
    .reset_active (reset_active),
    .scan_en      (scan_en),
    .gclk         (output_clk)
  );

  // E0 input registers
  always_ff @(posedge input_clk) begin
    word_in  <= dly_data;
    phase_in <= trk_phase;
    step_in  <= trk_step;
    count_in <= trk_count;
  end

  always_ff @(posedge input_clk) begin
    if (!rst_n) begin
      word_in_valid <= 1'b0;
    end else begin
      word_in_valid <= dly_valid;
    end
  end

  // E1 current word and window
  always_ff @(posedge window_clk) begin
    current_word  <= word_in;
    previous_last <= current_word[WORD_BITS-1 -: SAMPLE_BITS];
  end

  assign window = {word_in[3*SAMPLE_BITS-1:0], current_word, previous_last};

  // word controls from E1 to E9
  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      word_valid      <= '0;
      symbol_11_valid <= '0;
      symbol_12_valid <= '0;
      first_word      <= '0;
      error_enable    <= '0;
    end else begin
      word_valid      <= {word_valid[LAST-1:1], control[CTL_VALID] && word_in_valid};
      symbol_11_valid <= {symbol_11_valid[LAST-1:1], control[CTL_VALID] && word_in_valid && count_in != 2'd0};
      symbol_12_valid <= {symbol_12_valid[LAST-1:1], control[CTL_VALID] && word_in_valid && count_in[1]};
      first_word      <= {first_word[LAST-1:1], control[CTL_FIRST]};
      error_enable    <= {error_enable[LAST-1:1], control[CTL_VALID] && control[CTL_ERR_EN] && word_in_valid};
    end
  end

  // interpolators, one gate each
  for (genvar n = 0; n < SYMBOLS_MAX; n++) begin : g_symbol
    localparam int LOW   = tap_offset_low(n);
    localparam int SLICE = tap_offset_high(n) - LOW + 4;

    logic                        symbol_clk;
    logic [3:0][SAMPLE_BITS-1:0] taps;
    logic [MU_BITS-1:0]          mu;

    str_clock_gate u_gate_symbol (
      .clk          (core_clk),
      .enable       (burst_gate),
      .reset_active (reset_active),
      .scan_en      (scan_en),
      .gclk         (symbol_clk)
    );

    str_index_mu #(
      .SYMBOL (n)
    ) u_index_mu (
      .clk    (symbol_clk),
      .phase  (phase_in),
      .step   (step_in),
      .window (window[2*n+LOW +: SLICE]),
      .taps   (taps),
      .mu     (mu)
    );

    str_farrow u_farrow (
      .clk    (symbol_clk),
      .taps   (taps),
      .mu     (mu),
      .symbol (symbols[n])
    );
  end

  // E10 output register
  always_ff @(posedge output_clk) begin
    output_symbols <= symbols;
  end

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      sym_mask <= '0;
    end else begin
      sym_mask <= {symbol_12_valid[LAST], symbol_11_valid[LAST], {(SYMBOLS_MAX-2){word_valid[LAST]}}};
    end
  end

  assign sym_data = output_symbols;

  // E10 and E11 error detector
  str_mm_detector u_mm_detector (
    .clk               (output_clk),
    .rst_n             (rst_n),
    .symbols           (symbols),
    .valid             (word_valid[LAST]),
    .valid_11          (symbol_11_valid[LAST]),
    .valid_12          (symbol_12_valid[LAST]),
    .first             (first_word[LAST]),
    .error_enable      (error_enable[LAST]),
    .previous_symbols  (output_symbols[12:10]),
    .previous_valid    (sym_mask[0]),
    .previous_valid_11 (sym_mask[11]),
    .previous_valid_12 (sym_mask[12]),
    .ted_err           (ted_err),
    .ted_valid         (ted_valid)
  );

endmodule
