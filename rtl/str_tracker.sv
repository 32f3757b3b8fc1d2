// Tracker: Kalman update of phase and drift, phase accumulator and broadcast
//
// Each clock of a burst the four lanes' error partials are summed, the corrections of the last 15 updates
// are removed, and the innovation is multiplied by the gain pair over two stages. The update stage adds the
// phase correction and the drift term to the accumulator, picks 11, 12 or 13 symbols so that the next phase
// stays in [0, step), and loads one broadcast register copy per lane. The gains come from str_riccati and
// the seeds from str_onu_table.
module str_tracker (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] ted_err0,
  input  logic [15:0] ted_err1,
  input  logic [15:0] ted_err2,
  input  logic [15:0] ted_err3,
  input  logic        ted_valid0,
  input  logic        ted_valid1,
  input  logic        ted_valid2,
  input  logic        ted_valid3,
  input  logic        lookup_req,
  input  logic [7:0]  lookup_onu,
  input  logic        burst_load,
  input  logic [15:0] seed_phase,
  input  logic        burst_active,
  input  logic        burst_close,
  input  logic [15:0] cfg_ted_gain,
  input  logic [23:0] cfg_meas_noise,
  input  logic [15:0] cfg_phase_noise,
  input  logic [15:0] cfg_drift_noise,
  input  logic [15:0] cfg_start_var,
  input  logic [15:0] cfg_default_var,
  input  logic [15:0] cfg_min_burst,
  input  logic        tbl_req,
  input  logic        tbl_write,
  input  logic [7:0]  tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic        tbl_done,
  output logic [31:0] tbl_rdata,
  output logic [15:0] trk_phase0,
  output logic [15:0] trk_phase1,
  output logic [15:0] trk_phase2,
  output logic [15:0] trk_phase3,
  output logic [15:0] trk_step0,
  output logic [15:0] trk_step1,
  output logic [15:0] trk_step2,
  output logic [15:0] trk_step3,
  output logic [1:0]  trk_count0,
  output logic [1:0]  trk_count1,
  output logic [1:0]  trk_count2,
  output logic [1:0]  trk_count3
);

  localparam int HISTORY = 14;

  logic run;
  logic error_clk;
  logic product_clk;
  logic history_clk;
  logic state_clk;

  logic [17:0]        gain_k1;
  logic [17:0]        gain_k1_ted;
  logic signed [20:0] gain_k2_ted;
  logic [31:0]        drift_var;
  logic [15:0]        seed_drift;
  logic [15:0]        seed_var;

  logic [12:0]        tags;
  logic signed [15:0] error0;
  logic signed [15:0] error1;
  logic signed [15:0] error2;
  logic signed [15:0] error3;
  logic               error_any;
  logic [2:0]         copy_clk;

  logic signed [27:0] k1_low;
  logic signed [27:0] k1_high;
  logic signed [27:0] k1_ted_low;
  logic signed [27:0] k1_ted_high;
  logic signed [29:0] k2_ted_low;
  logic signed [27:0] k2_ted_high;
  logic signed [15:0] correction;
  logic signed [20:0] phase_delta;
  logic signed [28:0] drift_delta;

  logic signed [15:0] history [HISTORY];
  logic signed [19:0] running_sum;

  logic [23:0]        phase;
  logic signed [29:0] drift;
  logic [15:0]        broadcast_phase [4];
  logic [15:0]        broadcast_step [4];
  logic [1:0]         broadcast_count [4];

  assign run = burst_load | burst_active;

  // register groups, open through a burst
  str_clock_gate u_error_gate (
    .clk          (core_clk),
    .enable       (run),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gclk         (error_clk)
  );

  str_clock_gate u_product_gate (
    .clk          (core_clk),
    .enable       (run),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gclk         (product_clk)
  );

  str_clock_gate u_history_gate (
    .clk          (core_clk),
    .enable       (run),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gclk         (history_clk)
  );

  str_clock_gate u_state_gate (
    .clk          (core_clk),
    .enable       (run),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gclk         (state_clk)
  );

  // burst tags and error input registers
  logic take0;
  logic take1;
  logic take2;
  logic take3;

  assign take0 = ted_valid0 & tags[12];
  assign take1 = ted_valid1 & tags[12];
  assign take2 = ted_valid2 & tags[12];
  assign take3 = ted_valid3 & tags[12];

  always_ff @(posedge error_clk) begin
    if (!rst_n || burst_load) begin
      tags      <= '0;
      error0    <= '0;
      error1    <= '0;
      error2    <= '0;
      error3    <= '0;
      error_any <= 1'b0;
    end else begin
      tags      <= {tags[11:0], 1'b1};
      error0    <= take0 ? ted_err0 : 16'sd0;
      error1    <= take1 ? ted_err1 : 16'sd0;
      error2    <= take2 ? ted_err2 : 16'sd0;
      error3    <= take3 ? ted_err3 : 16'sd0;
      error_any <= take0 | take1 | take2 | take3;
    end
  end

  // innovation
  logic signed [20:0] innovation_sum;
  logic signed [17:0] innovation_next;

  assign innovation_sum = 21'(error0) + 21'(error1) + 21'(error2) + 21'(error3) - 21'(running_sum) - 21'(correction);

  always_comb begin
    innovation_next = innovation_sum[17:0];
    if (innovation_sum > 21'sd131071) begin
      innovation_next = 18'sh1FFFF;
    end else if (innovation_sum < -21'sd131072) begin
      innovation_next = 18'sh20000;
    end
  end

  // One register would drive all 54 multiplier rows across the tracker, so each multiplier pair
  // gets its own copy. The copies sit behind different clock gates of the same enable, because
  // synthesis merges equal registers on one clock.
  assign copy_clk = {history_clk, product_clk, error_clk};

  for (genvar copy = 0; copy < 3; copy++) begin : g_innovation
    logic signed [17:0] value;

    always_ff @(posedge copy_clk[copy]) begin
      if (!rst_n || burst_load) begin
        value <= '0;
      end else begin
        value <= error_any ? innovation_next : 18'sd0;
      end
    end
  end

  // gain multiplies, first stage
  always_ff @(posedge product_clk) begin
    if (!rst_n || burst_load) begin
      k1_low      <= '0;
      k1_high     <= '0;
      k1_ted_low  <= '0;
      k1_ted_high <= '0;
      k2_ted_low  <= '0;
      k2_ted_high <= '0;
    end else begin
      k1_low      <= 28'(g_innovation[0].value) * 28'(signed'({1'b0, gain_k1[8:0]}));
      k1_high     <= 28'(g_innovation[0].value) * 28'(signed'({1'b0, gain_k1[17:9]}));
      k1_ted_low  <= 28'(g_innovation[1].value) * 28'(signed'({1'b0, gain_k1_ted[8:0]}));
      k1_ted_high <= 28'(g_innovation[1].value) * 28'(signed'({1'b0, gain_k1_ted[17:9]}));
      k2_ted_low  <= 30'(g_innovation[2].value) * 30'(signed'({1'b0, gain_k2_ted[10:0]}));
      k2_ted_high <= 28'(g_innovation[2].value) * 28'(signed'(gain_k2_ted[20:11]));
    end
  end

  // gain multiplies, second stage
  logic signed [36:0] k1_product;
  logic signed [36:0] k1_ted_product;
  logic signed [38:0] k2_ted_product;
  logic signed [28:0] phase_product;
  logic signed [20:0] phase_delta_next;

  assign k1_product = (37'(k1_high) <<< 9) + 37'(k1_low);
  assign k1_ted_product = (37'(k1_ted_high) <<< 9) + 37'(k1_ted_low);
  assign k2_ted_product = (39'(k2_ted_high) <<< 11) + 39'(k2_ted_low);
  assign phase_product = 29'(k1_ted_product >>> 8);

  always_comb begin
    phase_delta_next = phase_product[20:0];
    if (phase_product > 29'sd1048575) begin
      phase_delta_next = 21'sd1048575;
    end else if (phase_product < -29'sd1048576) begin
      phase_delta_next = -21'sd1048576;
    end
  end

  always_ff @(posedge product_clk) begin
    if (!rst_n || burst_load) begin
      correction  <= '0;
      phase_delta <= '0;
      drift_delta <= '0;
    end else begin
      correction  <= 16'(k1_product >>> 20);
      phase_delta <= phase_delta_next;
      drift_delta <= 29'(k2_ted_product >>> 9);
    end
  end

  // corrections in flight
  always_ff @(posedge history_clk) begin
    if (!rst_n || burst_load) begin
      for (int index = 0; index < HISTORY; index++) begin
        history[index] <= '0;
      end
      running_sum <= '0;
    end else begin
      history[0] <= correction;
      for (int index = 1; index < HISTORY; index++) begin
        history[index] <= history[index - 1];
      end
      running_sum <= running_sum + 20'(correction) - 20'(history[HISTORY - 1]);
    end
  end

  // phase accumulator, count chosen after the correction
  logic signed [15:0] drift_q22;
  logic [15:0]        step_port;
  logic signed [24:0] psi;
  logic signed [24:0] psi_minus;
  logic [23:0]        psi_plus;
  logic               psi_low;
  logic               psi_high;
  logic [23:0]        phase_next;
  logic [1:0]         count_code;
  logic signed [30:0] drift_sum;
  logic signed [29:0] drift_next;

  assign drift_q22 = drift[29:14];
  assign step_port = {~drift_q22[15], {7{drift_q22[15]}}, drift_q22[15:8]};

  // We form psi - step and psi + step beside psi so the choice is a late select.
  assign psi = 25'(signed'({1'b0, phase})) + (25'(drift_q22) <<< 3) + (25'(drift_q22) <<< 2) + 25'(phase_delta);
  assign psi_minus = 25'(signed'({1'b0, phase})) + (25'(drift_q22) <<< 3) + (25'(drift_q22) <<< 1)
                   + 25'(drift_q22) + 25'(phase_delta) - 25'sh80_0000;
  assign psi_plus = phase + 24'((25'(drift_q22) <<< 3) + (25'(drift_q22) <<< 2) + 25'(drift_q22) + 25'(phase_delta))
                  + 24'h80_0000;
  assign psi_low = psi[24];
  assign psi_high = !psi_minus[24];

  always_comb begin
    phase_next = psi[23:0];
    count_code = 2'd1;
    if (psi_low) begin
      phase_next = psi_plus;
      count_code = 2'd2;
    end else if (psi_high) begin
      phase_next = psi_minus[23:0];
      count_code = 2'd0;
    end
  end

  assign drift_sum = 31'(drift) + 31'(drift_delta);

  always_comb begin
    drift_next = drift_sum[29:0];
    if (drift_sum > 31'sd536870911) begin
      drift_next = 30'sd536870911;
    end else if (drift_sum < -31'sd536870912) begin
      drift_next = -30'sd536870912;
    end
  end

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      phase <= '0;
      drift <= '0;
    end else if (burst_load) begin
      phase <= {seed_phase, 8'b0};
      drift <= {seed_drift, 14'b0};
    end else begin
      phase <= phase_next;
      drift <= drift_next;
    end
  end

  // broadcast, one copy at each lane
  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        broadcast_phase[lane] <= '0;
        broadcast_step[lane]  <= '0;
        broadcast_count[lane] <= '0;
      end
    end else if (!burst_load) begin
      for (int lane = 0; lane < 4; lane++) begin
        broadcast_phase[lane] <= phase[23:8];
        broadcast_step[lane]  <= step_port;
        broadcast_count[lane] <= count_code;
      end
    end
  end

  assign trk_phase0 = broadcast_phase[0];
  assign trk_phase1 = broadcast_phase[1];
  assign trk_phase2 = broadcast_phase[2];
  assign trk_phase3 = broadcast_phase[3];
  assign trk_step0 = broadcast_step[0];
  assign trk_step1 = broadcast_step[1];
  assign trk_step2 = broadcast_step[2];
  assign trk_step3 = broadcast_step[3];
  assign trk_count0 = broadcast_count[0];
  assign trk_count1 = broadcast_count[1];
  assign trk_count2 = broadcast_count[2];
  assign trk_count3 = broadcast_count[3];

  // gain recursion and ONU table
  str_riccati u_riccati (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .burst_load      (burst_load),
    .burst_active    (burst_active),
    .seed_var        (seed_var),
    .cfg_ted_gain    (cfg_ted_gain),
    .cfg_meas_noise  (cfg_meas_noise),
    .cfg_phase_noise (cfg_phase_noise),
    .cfg_drift_noise (cfg_drift_noise),
    .cfg_start_var   (cfg_start_var),
    .gain_k1         (gain_k1),
    .gain_k1_ted     (gain_k1_ted),
    .gain_k2_ted     (gain_k2_ted),
    .drift_var       (drift_var)
  );

  str_onu_table u_onu_table (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .lookup_req      (lookup_req),
    .lookup_onu      (lookup_onu),
    .burst_load      (burst_load),
    .burst_active    (burst_active),
    .burst_close     (burst_close),
    .final_drift     (drift_q22),
    .final_var       (drift_var),
    .cfg_default_var (cfg_default_var),
    .cfg_min_burst   (cfg_min_burst),
    .tbl_req         (tbl_req),
    .tbl_write       (tbl_write),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .tbl_done        (tbl_done),
    .tbl_rdata       (tbl_rdata),
    .seed_drift      (seed_drift),
    .seed_var        (seed_var)
  );

endmodule
