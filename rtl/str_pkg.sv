// Shared widths and pipeline figures of Amethyst-STR
package str_pkg;

  // samples and symbols
  localparam int SAMPLE_BITS  = 6;
  localparam int WORD_SAMPLES = 24;
  localparam int WORD_BITS    = SAMPLE_BITS * WORD_SAMPLES;
  localparam int SYMBOL_BITS  = 8;
  localparam int SYMBOLS_MAX  = 13;
  localparam int LANES        = 4;

  // tracker broadcast
  localparam int PHASE_BITS = 16;
  localparam int PHASE_FRAC = 14;
  localparam int ERROR_BITS = 16;

  // trk_ctl bits
  localparam int CTL_GATE   = 0;
  localparam int CTL_VALID  = 1;
  localparam int CTL_FIRST  = 2;
  localparam int CTL_ERR_EN = 3;

  // interpolator window W[-1] to W[26], positions and fractional delay
  localparam int WINDOW_SAMPLES = 28;
  localparam int POSITION_BITS  = 19;
  localparam int MU_BITS        = 8;

  // clamp of the tap offset idx - 2n of interpolator n
  function automatic int tap_offset_low(int symbol);
    return (symbol == 0) ? 0 : -1;
  endfunction

  function automatic int tap_offset_high(int symbol);
    return (symbol == SYMBOLS_MAX - 1) ? 0 : 2;
  endfunction

  // lane pipeline, edges after the input registers
  localparam int LANE_SYM_LATENCY = 10;
  localparam int LANE_TED_LATENCY = 11;

  // delay line
  localparam int DELAY_CLOCKS = 64;

  // ring node identities
  localparam logic [2:0] NODE_TOP = 3'd0;

endpackage
