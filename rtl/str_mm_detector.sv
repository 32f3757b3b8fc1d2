// Mueller-Muller timing error of one word
// Each valid symbol contributes y_n d(y_n-1) - y_n-1 d(y_n), and the partials are summed in four
// groups and then added. Symbol 0 pairs with the last valid symbol of the previous word, which
// still sits in the output register. That pair is dropped on a first word or when the previous
// word had no valid symbol. valid covers symbols 0 to 10, valid_11 and valid_12 the last two.
module str_mm_detector
  import str_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [SYMBOLS_MAX-1:0][SYMBOL_BITS-1:0] symbols,
  input  logic                                  valid,
  input  logic                                  valid_11,
  input  logic                                  valid_12,
  input  logic                                  first,
  input  logic                                  error_enable,
  input  logic [12:10][SYMBOL_BITS-1:0]         previous_symbols,
  input  logic                                  previous_valid,
  input  logic                                  previous_valid_11,
  input  logic                                  previous_valid_12,
  output logic [ERROR_BITS-1:0]                 ted_err,
  output logic                                  ted_valid
);

  localparam int GROUPS = 4;

  function automatic int group_of(int pair);
    return (pair < 4) ? 0 : (pair - 1) / 3;
  endfunction

  logic [SYMBOL_BITS-1:0]                  previous_last;
  logic [SYMBOLS_MAX-1:0]                  pair_enable;
  logic [SYMBOLS_MAX-1:0][SYMBOL_BITS-1:0] symbol_terms;
  logic [SYMBOLS_MAX-1:0][SYMBOL_BITS-1:0] earlier_terms;
  logic [SYMBOLS_MAX-1:0]                  symbol_carries;
  logic [SYMBOLS_MAX-1:0]                  earlier_carries;
  logic signed [10:0]                      sums [GROUPS];
  logic signed [10:0]                      group_sums [GROUPS];
  logic                                    error_enable_e10;

  // last valid symbol of the previous word
  always_comb begin
    if (previous_valid_12) begin
      previous_last = previous_symbols[12];
    end else if (previous_valid_11) begin
      previous_last = previous_symbols[11];
    end else begin
      previous_last = previous_symbols[10];
    end
  end

  assign pair_enable = {valid_12, valid_11, {(SYMBOLS_MAX-3){1'b1}}, !first && previous_valid};

  // Each sign flip is an inversion plus a carry-in, so that a group of partials forms one
  // carry-save sum without a negation adder per term.
  always_comb begin
    logic [SYMBOL_BITS-1:0] symbol;
    logic [SYMBOL_BITS-1:0] earlier;
    for (int n = 0; n < SYMBOLS_MAX; n++) begin
      symbol  = symbols[n];
      earlier = (n == 0) ? previous_last : symbols[n-1];
      if (pair_enable[n]) begin
        symbol_terms[n]    = symbol ^ {SYMBOL_BITS{earlier[SYMBOL_BITS-1]}};
        earlier_terms[n]   = earlier ^ {SYMBOL_BITS{!symbol[SYMBOL_BITS-1]}};
        symbol_carries[n]  = earlier[SYMBOL_BITS-1];
        earlier_carries[n] = !symbol[SYMBOL_BITS-1];
      end else begin
        symbol_terms[n]    = '0;
        earlier_terms[n]   = '0;
        symbol_carries[n]  = 1'b0;
        earlier_carries[n] = 1'b0;
      end
    end
  end

  // four group sums, pairs 0-3, 4-6, 7-9 and 10-12
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      sums[g] = 11'sd0;
    end
    for (int n = 0; n < SYMBOLS_MAX; n++) begin
      sums[group_of(n)] = sums[group_of(n)] + 11'($signed(symbol_terms[n])) + 11'($signed(earlier_terms[n]))
                        + 11'(symbol_carries[n]) + 11'(earlier_carries[n]);
    end
  end

  // A word's valid symbols always start at symbol 0, so valid clears the sums of a word without any.
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (!valid) begin
        group_sums[g] <= 11'sd0;
      end else begin
        group_sums[g] <= sums[g];
      end
    end
  end

  always_ff @(posedge clk) begin
    ted_err <= ERROR_BITS'(group_sums[0]) + ERROR_BITS'(group_sums[1]) + ERROR_BITS'(group_sums[2])
             + ERROR_BITS'(group_sums[3]);
  end

  // error valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_enable_e10 <= 1'b0;
      ted_valid        <= 1'b0;
    end else begin
      error_enable_e10 <= error_enable;
      ted_valid        <= error_enable_e10;
    end
  end

endmodule
