`timescale 1ns / 1ps

// Four-state check of the control outputs after reset
module amethyst_str_xcheck_tb;

  localparam real CORE_PERIOD  = 0.96;
  localparam real RING_PERIOD  = 10.0;
  localparam int  CHECK_CLOCKS = 400;

  logic       core_clk   = 1'b0;
  logic [3:0] adc_clk    = '0;
  logic       ring_clk   = 1'b0;
  logic       core_rst_n;
  logic [3:0] adc_rst_n;
  logic       ring_rst_n;

  logic [143:0] adc_data [4];
  logic [103:0] sym_data [4];
  logic [12:0]  sym_mask [4];

  logic        desc_valid    = 1'b0;
  logic [15:0] desc_data     = '0;
  logic        desc_ready;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data  = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        scan_en       = 1'b0;
  logic [19:0] scan_in       = '0;
  logic [19:0] scan_out;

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
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clocks, converter clocks spread over the core cycle
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    initial begin
      adc_data[l] = '0;
      #(CORE_PERIOD * (0.1 + 0.23 * l));
      forever begin
        #(CORE_PERIOD / 2.0) adc_clk[l] = ~adc_clk[l];
      end
    end

    always @(posedge adc_clk[l]) begin
      adc_data[l] <= {6{24'h5A3C96 + 24'(l)}};
    end
  end

  // Every bit of every control output must be 0 or 1.
  function automatic bit known(input logic [31:0] value);
    return ^value !== 1'bx;
  endfunction

  bit checking = 1'b0;
  int clocks   = 0;

  always @(negedge core_clk) begin
    if (checking) begin
      for (int l = 0; l < 4; l++) begin
        if (!known(32'(sym_mask[l]))) begin
          $display("XCHECK FAIL: sym%0d_mask is %b at %0t", l, sym_mask[l], $time);
          $finish;
        end
      end
      if (!known(32'(desc_ready))) begin
        $display("XCHECK FAIL: desc_ready is %b at %0t", desc_ready, $time);
        $finish;
      end
      if (!known(32'(scan_out))) begin
        $display("XCHECK FAIL: scan_out is %b at %0t", scan_out, $time);
        $finish;
      end
      clocks++;
    end
  end

  always @(negedge ring_clk) begin
    if (checking && !known(32'(ring_out_valid))) begin
      $display("XCHECK FAIL: ring_out_valid is %b at %0t", ring_out_valid, $time);
      $finish;
    end
  end

  // A reset named by +x_reset= (core or ring) is held at X from the start, so its domain is never
  // reset. This shows that the check fails when flops keep their unknown power-up state.
  string x_reset;

  initial begin
    if (!$value$plusargs("x_reset=%s", x_reset)) begin
      x_reset = "";
    end
    core_rst_n = 1'b0;
    adc_rst_n  = '0;
    ring_rst_n = 1'b0;
    if (x_reset == "core") begin
      core_rst_n = 1'bx;
    end
    if (x_reset == "ring") begin
      ring_rst_n = 1'bx;
    end

    // every domain in reset for 5 ring clocks
    #(5 * RING_PERIOD + 0.37);
    core_rst_n = (x_reset == "core") ? 1'bx : 1'b1;
    #(0.29);
    adc_rst_n  = 4'b1111;
    #(1.13);
    ring_rst_n = (x_reset == "ring") ? 1'bx : 1'b1;

    // from the synchronizers' release on
    repeat (8) @(posedge core_clk);
    checking = 1'b1;
    wait (clocks >= CHECK_CLOCKS);
    $display("XCHECK PASS");
    $finish;
  end

endmodule
