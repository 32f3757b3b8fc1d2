// Idle activity: converters running with noise, search windows open one after another, no burst
// With +quiet no descriptor is given, so no search window opens: the specification's other idle
// state, traced over the same clocks.
module power_idle_tb;

  localparam real PERIOD      = 0.96;
  localparam int  WINDOWS     = 16;
  localparam int  SPACING     = 144;
  localparam int  FIRST_LEAD  = 1200;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic [3:0]   adc_clk = '0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [3:0]   adc_rst_n = '0;
  logic [143:0] adc_data [4];
  logic         desc_valid = 1'b0;
  logic [15:0]  desc_data = '0;
  logic         desc_ready;
  logic [103:0] sym_data [4];
  logic [12:0]  sym_mask [4];
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [19:0]  scan_out;

  amethyst_str dut (
    .adc0_clk       (adc_clk[0]),
    .adc1_clk       (adc_clk[1]),
    .adc2_clk       (adc_clk[2]),
    .adc3_clk       (adc_clk[3]),
    .adc0_rst_n     (adc_rst_n[0]),
    .adc1_rst_n     (adc_rst_n[1]),
    .adc2_rst_n     (adc_rst_n[2]),
    .adc3_rst_n     (adc_rst_n[3]),
    .adc0_data      (adc_data[0]),
    .adc1_data      (adc_data[1]),
    .adc2_data      (adc_data[2]),
    .adc3_data      (adc_data[3]),
    .sym0_data      (sym_data[0]),
    .sym1_data      (sym_data[1]),
    .sym2_data      (sym_data[2]),
    .sym3_data      (sym_data[3]),
    .sym0_mask      (sym_mask[0]),
    .sym1_mask      (sym_mask[1]),
    .sym2_mask      (sym_mask[2]),
    .sym3_mask      (sym_mask[3]),
    .desc_valid     (desc_valid),
    .desc_data      (desc_data),
    .desc_ready     (desc_ready),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'h00),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (20'h00000),
    .scan_out       (scan_out)
  );

  // clocks
  // The forwarded clocks run at the core period with phases spread over the cycle.
  always #(PERIOD / 2) core_clk = ~core_clk;
  always #5.0 ring_clk = ~ring_clk;
  for (genvar l = 0; l < 4; l++) begin : g_lane
    initial begin
      #(PERIOD * (0.1 + 0.25 * l));
      forever #(PERIOD / 2) adc_clk[l] = ~adc_clk[l];
    end

    // converter noise, six-bit samples within +-7
    always @(posedge adc_clk[l]) begin
      for (int k = 0; k < 24; k++) begin
        adc_data[l][6 * k +: 6] <= 6'($signed(4'($urandom)) >>> 1);
      end
    end
  end

  // resets and descriptors
  // Arrivals are SPACING clocks apart (a whole number of arrival units), so each window
  // opens as the previous one closes.
  int    clock_count = 0;
  int    release_count;
  int    base = 0;
  int    windows;
  string trace_file;
  always @(posedge core_clk) begin
    clock_count <= clock_count + 1;
  end

  initial begin
    if (!$value$plusargs("trace=%s", trace_file)) begin
      $fatal(1, "power_idle_tb: no +trace file");
    end
    repeat (40) @(posedge core_clk);
    adc_rst_n  = '1;
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    release_count = clock_count;
    repeat (300) @(posedge core_clk);

    windows = $test$plusargs("quiet") ? 0 : WINDOWS;
    base = clock_count + FIRST_LEAD;
    for (int i = 0; i < windows; i++) begin
      @(negedge core_clk);
      desc_data  = {8'(8'h40 + i), 8'((base - release_count + i * SPACING) / 16)};
      desc_valid = 1'b1;
      while (!desc_ready) begin
        @(negedge core_clk);
      end
      @(posedge core_clk);
      #0.1;
      desc_valid = 1'b0;
    end
  end

  // trace while the search runs
  // The windows overlap, so the search runs without a break from the first arrival on. Without
  // windows the same clocks are traced.
  always @(posedge core_clk) begin
    if (core_rst_n && base > 0 && clock_count == base) begin
      $dumpfile(trace_file);
      $dumpvars(0, dut);
      $display("power_idle_tb: tracing from %0d ps", longint'($realtime * 1000.0));
    end
    if (base > 0 && clock_count >= base && sym_mask[0] != '0) begin
      $fatal(1, "power_idle_tb: a burst was found in noise");
    end
    if (base > 0 && clock_count == base + (WINDOWS - 2) * SPACING) begin
      $display("power_idle_tb: traced until %0t", $time);
      $finish;
    end
  end

endmodule
