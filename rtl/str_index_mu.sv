// Position, fractional delay and tap select of interpolator SYMBOL
module str_index_mu
  import str_pkg::*;
#(
  parameter  int SYMBOL = 0,
  localparam int LOW    = tap_offset_low(SYMBOL),
  localparam int HIGH   = tap_offset_high(SYMBOL),
  localparam int SLICE  = HIGH - LOW + 4
) (
  input  logic                             clk,
  input  logic [PHASE_BITS-1:0]            phase,
  input  logic [PHASE_BITS-1:0]            step,
  input  logic [SLICE-1:0][SAMPLE_BITS-1:0] window,
  output logic [3:0][SAMPLE_BITS-1:0]      taps,
  output logic [MU_BITS-1:0]               mu
);

  localparam int POSITION_LOW = PHASE_FRAC - MU_BITS;

  localparam logic signed [6:0] SELECT_BASE = 7'(2 * SYMBOL + LOW);
  localparam logic signed [6:0] SELECT_LAST = 7'(HIGH - LOW);

  logic [POSITION_BITS-1:0]              position_sum;
  logic [POSITION_BITS-POSITION_LOW-1:0] position;
  logic [POSITION_BITS-PHASE_FRAC-1:0]   index;
  logic signed [6:0]                     distance;
  logic [1:0]                            select;
  logic [3:0][SAMPLE_BITS-1:0]           taps_next;

  // stage 1: position of the symbol
  assign position_sum = POSITION_BITS'(phase) + POSITION_BITS'(SYMBOL) * POSITION_BITS'(step);

  always_ff @(posedge clk) begin
    position <= (POSITION_BITS-POSITION_LOW)'(position_sum >> POSITION_LOW);
  end

  // stage 2: index, mu and clamped offset
  assign index    = position[POSITION_BITS-POSITION_LOW-1:MU_BITS];
  assign distance = $signed({2'b00, index}) - SELECT_BASE;

  always_comb begin
    if (distance < 0) begin
      select = 2'd0;
    end else if (distance > SELECT_LAST) begin
      select = 2'(HIGH - LOW);
    end else begin
      select = distance[1:0];
    end
  end

  // tap select
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      taps_next[t] = window[int'(select) + t];
    end
  end

  always_ff @(posedge clk) begin
    taps <= taps_next;
    mu   <= position[MU_BITS-1:0];
  end

endmodule
