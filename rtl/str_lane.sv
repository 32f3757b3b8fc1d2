// Lane partition of Amethyst-STR
module str_lane
  import str_pkg::*;
(
  input  logic                               adc_clk,
  input  logic                               adc_rst_n,
  input  logic [WORD_BITS-1:0]               adc_data,
  input  logic                               core_clk,
  input  logic                               core_rst_n,
  input  logic                               ring_clk,
  input  logic                               ring_rst_n,
  output logic [WORD_BITS-1:0]               raw_data,
  output logic                               raw_valid,
  input  logic [WORD_BITS-1:0]               dly_data,
  input  logic                               dly_valid,
  input  logic [PHASE_BITS-1:0]              trk_phase,
  input  logic [PHASE_BITS-1:0]              trk_step,
  input  logic [1:0]                         trk_count,
  input  logic [3:0]                         trk_ctl,
  output logic [ERROR_BITS-1:0]              ted_err,
  output logic                               ted_valid,
  output logic [SYMBOLS_MAX*SYMBOL_BITS-1:0] sym_data,
  output logic [SYMBOLS_MAX-1:0]             sym_mask,
  input  logic                               ring_in_valid,
  input  logic [7:0]                         ring_in_data,
  output logic                               ring_out_valid,
  output logic [7:0]                         ring_out_data,
  input  logic                               scan_en,
  input  logic [3:0]                         scan_in,
  output logic [3:0]                         scan_out,
  input  logic [1:0]                         lane_id,
  input  logic                               fifo_start,
  input  logic [1:0]                         lane_skew,
  output logic                               adc_in_reset
);

  // reset synchronizers
  logic core_rst_sync_n;
  logic adc_rst_sync_n;
  logic ring_rst_sync_n;
  logic adc_rst_core_n;

  str_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst_n_sync  (core_rst_sync_n)
  );

  str_reset_sync u_adc_reset_sync (
    .clk         (adc_clk),
    .rst_n_async (adc_rst_n),
    .rst_n_sync  (adc_rst_sync_n)
  );

  str_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .rst_n_sync  (ring_rst_sync_n)
  );

  // converter reset as seen by the core domain
  str_reset_sync u_adc_core_reset_sync (
    .clk         (core_clk),
    .rst_n_async (adc_rst_n),
    .rst_n_sync  (adc_rst_core_n)
  );

  // capture and FIFO
  logic       running;
  logic       started;
  logic [1:0] skew;

  str_lane_fifo u_fifo (
    .adc_clk        (adc_clk),
    .adc_rst_n      (adc_rst_sync_n),
    .adc_data       (adc_data),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .adc_rst_core_n (adc_rst_core_n),
    .scan_en        (scan_en),
    .fifo_start     (fifo_start),
    .lane_skew      (lane_skew),
    .raw_data       (raw_data),
    .raw_valid      (raw_valid),
    .adc_in_reset   (adc_in_reset),
    .running        (running),
    .started        (started),
    .skew           (skew)
  );

  // interpolators and error detector
  str_interp_bank u_interp_bank (
    .core_clk  (core_clk),
    .rst_n     (core_rst_sync_n),
    .scan_en   (scan_en),
    .dly_data  (dly_data),
    .dly_valid (dly_valid),
    .trk_phase (trk_phase),
    .trk_step  (trk_step),
    .trk_count (trk_count),
    .trk_ctl   (trk_ctl),
    .sym_data  (sym_data),
    .sym_mask  (sym_mask),
    .ted_err   (ted_err),
    .ted_valid (ted_valid)
  );

  // ring node and lane registers
  logic [2:0] node_id;
  logic       reg_strobe;
  logic       reg_write;
  logic [7:0] reg_addr;
  logic [7:0] reg_wdata;
  logic [7:0] reg_rdata;

  assign node_id = {1'b0, lane_id} + 3'd1;

  str_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_sync_n),
    .node_id        (node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .reg_strobe     (reg_strobe),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_ready      (1'b1)
  );

  str_lane_regs u_regs (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .lane_id      (lane_id),
    .running      (running),
    .skew         (skew),
    .adc_in_reset (adc_in_reset),
    .started      (started),
    .reg_strobe   (reg_strobe),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata)
  );

  // Chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
