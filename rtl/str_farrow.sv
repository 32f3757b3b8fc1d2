// Order-2 Farrow interpolator, piecewise parabolic with alpha 1/2
// The coefficients V2 and V1 are kept in halves, so every step is exact integer arithmetic.
// Horner's rule forms U = (V1 << 8) + V2 mu and then U mu + (x0 << 17), each multiply split
// over two stages by the upper and lower nibble of mu.
module str_farrow
  import str_pkg::*;
(
  input  logic                        clk,
  input  logic [3:0][SAMPLE_BITS-1:0] taps,
  input  logic [MU_BITS-1:0]          mu,
  output logic [SYMBOL_BITS-1:0]      symbol
);

  logic signed [SAMPLE_BITS-1:0] x_m1;
  logic signed [SAMPLE_BITS-1:0] x_0;
  logic signed [SAMPLE_BITS-1:0] x_1;
  logic signed [SAMPLE_BITS-1:0] x_2;

  logic signed [7:0]             v2;
  logic signed [8:0]             v1;
  logic signed [SAMPLE_BITS-1:0] x0_e3;
  logic [MU_BITS-1:0]            mu_e3;

  logic signed [13:0]            t_upper;
  logic signed [7:0]             v2_e4;
  logic signed [SAMPLE_BITS-1:0] x0_e4;
  logic [MU_BITS-1:0]            mu_e4;

  logic signed [17:0]            u;
  logic signed [SAMPLE_BITS-1:0] x0_e5;
  logic [3:0]                    mu_upper_e5;
  logic [3:0]                    mu_lower_e5;

  logic signed [21:0]            y_upper;
  logic signed [17:0]            u_e6;
  logic [3:0]                    mu_lower_e6;

  logic signed [25:0]            y;
  logic signed [10:0]            y_rounded;
  logic [SYMBOL_BITS-1:0]        symbol_next;
  logic [SYMBOL_BITS-1:0]        symbol_e8;

  assign x_m1 = taps[0];
  assign x_0  = taps[1];
  assign x_1  = taps[2];
  assign x_2  = taps[3];

  // E3: coefficients in halves
  always_ff @(posedge clk) begin
    v2    <= 8'(x_2) - 8'(x_1) - 8'(x_0) + 8'(x_m1);
    v1    <= 9'sd3 * 9'(x_1) - 9'(x_2) - 9'(x_0) - 9'(x_m1);
    x0_e3 <= x_0;
    mu_e3 <= mu;
  end

  // E4: V2 times upper nibble, plus V1
  always_ff @(posedge clk) begin
    t_upper <= 14'(v2) * 14'($signed({1'b0, mu_e3[7:4]})) + (14'(v1) <<< 4);
    v2_e4   <= v2;
    x0_e4   <= x0_e3;
    mu_e4   <= mu_e3;
  end

  // E5: U
  always_ff @(posedge clk) begin
    u           <= (18'(t_upper) <<< 4) + 18'(v2_e4) * 18'($signed({1'b0, mu_e4[3:0]}));
    x0_e5       <= x0_e4;
    mu_upper_e5 <= mu_e4[7:4];
    mu_lower_e5 <= mu_e4[3:0];
  end

  // E6: U times upper nibble, plus x0
  always_ff @(posedge clk) begin
    y_upper     <= 22'(u) * 22'($signed({1'b0, mu_upper_e5})) + (22'(x0_e5) <<< 13);
    u_e6        <= u;
    mu_lower_e6 <= mu_lower_e5;
  end

  // E7: Y rounded to the symbol scale
  assign y = (26'(y_upper) <<< 4) + 26'(u_e6) * 26'($signed({1'b0, mu_lower_e6})) + 26'sd16384;

  always_ff @(posedge clk) begin
    y_rounded <= 11'(y >>> 15);
  end

  // E8: saturation
  always_comb begin
    if (y_rounded > 11'sd127) begin
      symbol_next = 8'h7F;
    end else if (y_rounded < -11'sd128) begin
      symbol_next = 8'h80;
    end else begin
      symbol_next = y_rounded[7:0];
    end
  end

  always_ff @(posedge clk) begin
    symbol_e8 <= symbol_next;
  end

  // The symbol waits one clock here because the lane's latency is fixed at 10 clocks for the
  // tracker's loop, and the 8-bit symbol is the narrowest point to hold it.
  always_ff @(posedge clk) begin
    symbol <= symbol_e8;
  end

endmodule
