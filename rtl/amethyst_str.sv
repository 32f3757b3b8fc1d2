// Amethyst-STR top: four lane partitions, burst search, delay line, tracker and register ring
module amethyst_str (
  input  logic          adc0_clk,
  input  logic          adc1_clk,
  input  logic          adc2_clk,
  input  logic          adc3_clk,
  input  logic          adc0_rst_n,
  input  logic          adc1_rst_n,
  input  logic          adc2_rst_n,
  input  logic          adc3_rst_n,
  input  logic [143:0]  adc0_data,
  input  logic [143:0]  adc1_data,
  input  logic [143:0]  adc2_data,
  input  logic [143:0]  adc3_data,
  output logic [103:0]  sym0_data,
  output logic [103:0]  sym1_data,
  output logic [103:0]  sym2_data,
  output logic [103:0]  sym3_data,
  output logic [12:0]   sym0_mask,
  output logic [12:0]   sym1_mask,
  output logic [12:0]   sym2_mask,
  output logic [12:0]   sym3_mask,
  input  logic          desc_valid,
  input  logic [15:0]   desc_data,
  output logic          desc_ready,
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          ring_in_valid,
  input  logic [7:0]    ring_in_data,
  output logic          ring_out_valid,
  output logic [7:0]    ring_out_data,
  input  logic          scan_en,
  input  logic [19:0]   scan_in,
  output logic [19:0]   scan_out
);

  // resets
  logic core_rst_n_sync;
  logic ring_rst_n_sync;

  str_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst_n_sync  (core_rst_n_sync)
  );

  str_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .rst_n_sync  (ring_rst_n_sync)
  );

  // lane signals
  logic [3:0][143:0] raw_data;
  logic [3:0]        raw_valid;
  logic [3:0]        adc_in_reset;
  logic [575:0]      dly_word;
  logic [3:0]        dly_valid;
  logic [3:0][15:0]  trk_phase;
  logic [3:0][15:0]  trk_step;
  logic [3:0][1:0]   trk_count;
  logic [3:0][3:0]   trk_ctl;
  logic [3:0][15:0]  ted_err;
  logic [3:0]        ted_valid;
  logic [3:0]        fifo_start;
  logic [3:0][1:0]   lane_skew;
  logic [4:0]        chain_valid;
  logic [4:0][7:0]   chain_data;

  str_lane u_lane0 (
    .adc_clk        (adc0_clk),
    .adc_rst_n      (adc0_rst_n),
    .adc_data       (adc0_data),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .raw_data       (raw_data[0]),
    .raw_valid      (raw_valid[0]),
    .dly_data       (dly_word[143:0]),
    .dly_valid      (dly_valid[0]),
    .trk_phase      (trk_phase[0]),
    .trk_step       (trk_step[0]),
    .trk_count      (trk_count[0]),
    .trk_ctl        (trk_ctl[0]),
    .ted_err        (ted_err[0]),
    .ted_valid      (ted_valid[0]),
    .sym_data       (sym0_data),
    .sym_mask       (sym0_mask),
    .ring_in_valid  (chain_valid[0]),
    .ring_in_data   (chain_data[0]),
    .ring_out_valid (chain_valid[1]),
    .ring_out_data  (chain_data[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .lane_id        (2'd0),
    .fifo_start     (fifo_start[0]),
    .lane_skew      (lane_skew[0]),
    .adc_in_reset   (adc_in_reset[0])
  );

  str_lane u_lane1 (
    .adc_clk        (adc1_clk),
    .adc_rst_n      (adc1_rst_n),
    .adc_data       (adc1_data),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .raw_data       (raw_data[1]),
    .raw_valid      (raw_valid[1]),
    .dly_data       (dly_word[287:144]),
    .dly_valid      (dly_valid[1]),
    .trk_phase      (trk_phase[1]),
    .trk_step       (trk_step[1]),
    .trk_count      (trk_count[1]),
    .trk_ctl        (trk_ctl[1]),
    .ted_err        (ted_err[1]),
    .ted_valid      (ted_valid[1]),
    .sym_data       (sym1_data),
    .sym_mask       (sym1_mask),
    .ring_in_valid  (chain_valid[1]),
    .ring_in_data   (chain_data[1]),
    .ring_out_valid (chain_valid[2]),
    .ring_out_data  (chain_data[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .lane_id        (2'd1),
    .fifo_start     (fifo_start[1]),
    .lane_skew      (lane_skew[1]),
    .adc_in_reset   (adc_in_reset[1])
  );

  str_lane u_lane2 (
    .adc_clk        (adc2_clk),
    .adc_rst_n      (adc2_rst_n),
    .adc_data       (adc2_data),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .raw_data       (raw_data[2]),
    .raw_valid      (raw_valid[2]),
    .dly_data       (dly_word[431:288]),
    .dly_valid      (dly_valid[2]),
    .trk_phase      (trk_phase[2]),
    .trk_step       (trk_step[2]),
    .trk_count      (trk_count[2]),
    .trk_ctl        (trk_ctl[2]),
    .ted_err        (ted_err[2]),
    .ted_valid      (ted_valid[2]),
    .sym_data       (sym2_data),
    .sym_mask       (sym2_mask),
    .ring_in_valid  (chain_valid[2]),
    .ring_in_data   (chain_data[2]),
    .ring_out_valid (chain_valid[3]),
    .ring_out_data  (chain_data[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .lane_id        (2'd2),
    .fifo_start     (fifo_start[2]),
    .lane_skew      (lane_skew[2]),
    .adc_in_reset   (adc_in_reset[2])
  );

  str_lane u_lane3 (
    .adc_clk        (adc3_clk),
    .adc_rst_n      (adc3_rst_n),
    .adc_data       (adc3_data),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .raw_data       (raw_data[3]),
    .raw_valid      (raw_valid[3]),
    .dly_data       (dly_word[575:432]),
    .dly_valid      (dly_valid[3]),
    .trk_phase      (trk_phase[3]),
    .trk_step       (trk_step[3]),
    .trk_count      (trk_count[3]),
    .trk_ctl        (trk_ctl[3]),
    .ted_err        (ted_err[3]),
    .ted_valid      (ted_valid[3]),
    .sym_data       (sym3_data),
    .sym_mask       (sym3_mask),
    .ring_in_valid  (chain_valid[3]),
    .ring_in_data   (chain_data[3]),
    .ring_out_valid (chain_valid[4]),
    .ring_out_data  (chain_data[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .lane_id        (2'd3),
    .fifo_start     (fifo_start[3]),
    .lane_skew      (lane_skew[3]),
    .adc_in_reset   (adc_in_reset[3])
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[19:16] = 4'b0000;

  // raw input registers
  logic              raw_run;
  logic [3:0][143:0] raw_word;
  logic [3:0]        raw_valid_q;
  logic [3:0]        adc_in_reset_q;

  for (genvar l = 0; l < 4; l++) begin : g_raw
    logic         raw_clk;
    logic [143:0] raw_register;

    str_clock_gate u_raw_gate (
      .clk          (core_clk),
      .enable       (raw_run),
      .reset_active (!core_rst_n_sync),
      .scan_en      (scan_en),
      .gclk         (raw_clk)
    );

    always_ff @(posedge raw_clk) begin
      if (!core_rst_n_sync) begin
        raw_register <= '0;
      end else begin
        raw_register <= raw_data[l];
      end
    end

    assign raw_word[l] = raw_register;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      raw_valid_q    <= '0;
      adc_in_reset_q <= '0;
    end else begin
      raw_valid_q    <= raw_valid;
      adc_in_reset_q <= adc_in_reset;
    end
  end

  // burst search and control
  logic [5:0]      tstamp_low;
  logic [3:0]      word_mask;
  logic            head_valid;
  logic [15:0]     head_data;
  logic            pop;
  logic [2:0]      desc_level;
  logic            corr_run;
  logic            squelch_run;
  logic            read_run;
  logic [7:0]      peak_value;
  logic [4:0]      peak_sample;
  logic [3:0][5:0] lane_value;
  logic [3:0][2:0] lane_offset;
  logic [3:0][4:0] lane_sample;
  logic            quiet;
  logic [7:0]      corr_thr;
  logic [7:0]      lane_thr;
  logic [7:0]      win_half;
  logic [7:0]      sq_thr;
  logic [7:0]      min_len;
  logic [15:0]     max_len;
  logic            lookup_req;
  logic [7:0]      lookup_onu;
  logic            burst_load;
  logic [15:0]     seed_phase;
  logic            burst_active;
  logic            burst_close;
  logic [3:0][1:0] lane_state;
  logic            burst_event;
  logic            align_event;
  logic            miss_event;
  logic [7:0]      last_peak_value;
  logic [4:0]      last_peak_sample;

  str_desc_queue u_desc_queue (
    .clk        (core_clk),
    .rst_n      (core_rst_n_sync),
    .desc_valid (desc_valid),
    .desc_data  (desc_data),
    .desc_ready (desc_ready),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_data),
    .level      (desc_level)
  );

  str_correlator u_correlator (
    .clk               (core_clk),
    .rst_n             (core_rst_n_sync),
    .scan_en           (scan_en),
    .corr_run          (corr_run),
    .squelch_run       (squelch_run),
    .raw_word          (raw_word),
    .word_mask         (word_mask),
    .squelch_threshold (sq_thr),
    .peak_value        (peak_value),
    .peak_sample       (peak_sample),
    .lane_value        (lane_value),
    .lane_offset       (lane_offset),
    .lane_sample       (lane_sample),
    .quiet             (quiet)
  );

  str_burst_ctl u_burst_ctl (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .tstamp_low       (tstamp_low),
    .adc_in_reset_q   (adc_in_reset_q),
    .raw_valid_q      (raw_valid_q),
    .word_mask        (word_mask),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .pop              (pop),
    .corr_run         (corr_run),
    .squelch_run      (squelch_run),
    .raw_run          (raw_run),
    .read_run         (read_run),
    .peak_value       (peak_value),
    .peak_sample      (peak_sample),
    .lane_value       (lane_value),
    .lane_offset      (lane_offset),
    .lane_sample      (lane_sample),
    .quiet            (quiet),
    .corr_thr         (corr_thr),
    .lane_thr         (lane_thr),
    .win_half         (win_half),
    .min_len          (min_len),
    .max_len          (max_len),
    .fifo_start       (fifo_start),
    .lane_skew        (lane_skew),
    .trk_ctl          (trk_ctl),
    .dly_valid        (dly_valid),
    .lookup_req       (lookup_req),
    .lookup_onu       (lookup_onu),
    .burst_load       (burst_load),
    .seed_phase       (seed_phase),
    .burst_active     (burst_active),
    .burst_close      (burst_close),
    .lane_state       (lane_state),
    .burst_event      (burst_event),
    .align_event      (align_event),
    .miss_event       (miss_event),
    .last_peak_value  (last_peak_value),
    .last_peak_sample (last_peak_sample)
  );

  // delay line
  str_delay_line u_delay_line (
    .clk      (core_clk),
    .rst_n    (core_rst_n_sync),
    .scan_en  (scan_en),
    .raw_run  (raw_run),
    .read_run (read_run),
    .tstamp   (tstamp_low),
    .raw_word (raw_word),
    .dly_word (dly_word)
  );

  // tracker
  logic [15:0] cfg_ted_gain;
  logic [23:0] cfg_meas_noise;
  logic [15:0] cfg_phase_noise;
  logic [15:0] cfg_drift_noise;
  logic [15:0] cfg_start_var;
  logic [15:0] cfg_default_var;
  logic [15:0] cfg_min_burst;
  logic        tbl_req;
  logic        tbl_write;
  logic [7:0]  tbl_addr;
  logic [31:0] tbl_wdata;
  logic        tbl_done;
  logic [31:0] tbl_rdata;

  str_tracker u_tracker (
    .core_clk        (core_clk),
    .rst_n           (core_rst_n_sync),
    .scan_en         (scan_en),
    .ted_err0        (ted_err[0]),
    .ted_err1        (ted_err[1]),
    .ted_err2        (ted_err[2]),
    .ted_err3        (ted_err[3]),
    .ted_valid0      (ted_valid[0]),
    .ted_valid1      (ted_valid[1]),
    .ted_valid2      (ted_valid[2]),
    .ted_valid3      (ted_valid[3]),
    .lookup_req      (lookup_req),
    .lookup_onu      (lookup_onu),
    .burst_load      (burst_load),
    .seed_phase      (seed_phase),
    .burst_active    (burst_active),
    .burst_close     (burst_close),
    .cfg_ted_gain    (cfg_ted_gain),
    .cfg_meas_noise  (cfg_meas_noise),
    .cfg_phase_noise (cfg_phase_noise),
    .cfg_drift_noise (cfg_drift_noise),
    .cfg_start_var   (cfg_start_var),
    .cfg_default_var (cfg_default_var),
    .cfg_min_burst   (cfg_min_burst),
    .tbl_req         (tbl_req),
    .tbl_write       (tbl_write),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .tbl_done        (tbl_done),
    .tbl_rdata       (tbl_rdata),
    .trk_phase0      (trk_phase[0]),
    .trk_phase1      (trk_phase[1]),
    .trk_phase2      (trk_phase[2]),
    .trk_phase3      (trk_phase[3]),
    .trk_step0       (trk_step[0]),
    .trk_step1       (trk_step[1]),
    .trk_step2       (trk_step[2]),
    .trk_step3       (trk_step[3]),
    .trk_count0      (trk_count[0]),
    .trk_count1      (trk_count[1]),
    .trk_count2      (trk_count[2]),
    .trk_count3      (trk_count[3])
  );

  // register ring, top node first
  logic       reg_strobe;
  logic       reg_write;
  logic [7:0] reg_addr;
  logic [7:0] reg_wdata;
  logic [7:0] reg_rdata;
  logic       reg_ready;

  str_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n_sync),
    .node_id        (str_pkg::NODE_TOP),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (chain_valid[0]),
    .ring_out_data  (chain_data[0]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n_sync),
    .reg_strobe     (reg_strobe),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_ready      (reg_ready)
  );

  str_top_regs u_top_regs (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .reg_strobe       (reg_strobe),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .reg_ready        (reg_ready),
    .corr_thr         (corr_thr),
    .lane_thr         (lane_thr),
    .win_half         (win_half),
    .sq_thr           (sq_thr),
    .min_len          (min_len),
    .max_len          (max_len),
    .cfg_ted_gain     (cfg_ted_gain),
    .cfg_meas_noise   (cfg_meas_noise),
    .cfg_phase_noise  (cfg_phase_noise),
    .cfg_drift_noise  (cfg_drift_noise),
    .cfg_start_var    (cfg_start_var),
    .cfg_default_var  (cfg_default_var),
    .cfg_min_burst    (cfg_min_burst),
    .tbl_req          (tbl_req),
    .tbl_write        (tbl_write),
    .tbl_addr         (tbl_addr),
    .tbl_wdata        (tbl_wdata),
    .tbl_done         (tbl_done),
    .tbl_rdata        (tbl_rdata),
    .lane_state       (lane_state),
    .lane_skew        (lane_skew),
    .burst_event      (burst_event),
    .align_event      (align_event),
    .miss_event       (miss_event),
    .last_peak_value  (last_peak_value),
    .last_peak_sample (last_peak_sample),
    .desc_level       (desc_level)
  );

  // ring output register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n_sync) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= chain_valid[4];
      ring_out_data  <= chain_data[4];
    end
  end

endmodule
