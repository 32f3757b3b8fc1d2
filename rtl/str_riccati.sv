// Gain recursion of the tracker's (phase, drift) model
//
// The covariance of the two-state model is advanced by one block of 16 clocks per iteration, in 16
// registered steps that share one 32 x 19 multiplier. The innovation variance is normalized and inverted
// by a table seed and one Newton-Raphson step, and the new gain pair is loaded into the loop's gain
// registers at the first step of the next iteration.
module str_riccati (
  input  logic               core_clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               burst_load,
  input  logic               burst_active,
  input  logic [15:0]        seed_var,
  input  logic [15:0]        cfg_ted_gain,
  input  logic [23:0]        cfg_meas_noise,
  input  logic [15:0]        cfg_phase_noise,
  input  logic [15:0]        cfg_drift_noise,
  input  logic [15:0]        cfg_start_var,
  output logic [17:0]        gain_k1,
  output logic [17:0]        gain_k1_ted,
  output logic signed [20:0] gain_k2_ted,
  output logic [31:0]        drift_var
);

  localparam logic signed [31:0] COV_MAX = 32'sh7FFF_FFFF;

  logic run;
  logic covariance_clk;
  logic scratch_clk;
  logic multiply_clk;

  logic [3:0] step;
  logic [15:0] step_hot;
  logic       primed;

  logic signed [31:0] cov_a;
  logic signed [31:0] cov_b;
  logic signed [31:0] cov_c;
  logic signed [31:0] pred_a;
  logic signed [31:0] pred_b;
  logic signed [31:0] pred_c;
  logic signed [31:0] meas_1;
  logic signed [31:0] meas_2;
  logic signed [31:0] innov_var;
  logic [15:0]        var_norm;
  logic [17:0]        meas_1_norm;
  logic signed [19:0] meas_2_norm;
  logic [15:0]        seed;
  logic [15:0]        newton;
  logic [15:0]        inverse;
  logic [17:0]        k1;
  logic signed [18:0] k2;
  logic [17:0]        k1_ted;

  logic signed [31:0] operand_a;
  logic signed [18:0] operand_b;
  logic signed [40:0] partial_low;
  logic signed [40:0] partial_mid;
  logic signed [34:0] partial_high;
  logic signed [50:0] product;

  assign run = burst_load | burst_active;

  // register groups
  str_clock_gate u_covariance_gate (
    .clk          (core_clk),
    .enable       (run),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gclk         (covariance_clk)
  );

  str_clock_gate u_scratch_gate (
    .clk          (core_clk),
    .enable       (run),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gclk         (scratch_clk)
  );

  str_clock_gate u_multiply_gate (
    .clk          (core_clk),
    .enable       (run),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gclk         (multiply_clk)
  );

  // seed variance code
  logic [4:0]  seed_exponent;
  logic [31:0] seed_scaled;
  logic [31:0] seed_c;

  assign seed_exponent = seed_var[15:11];
  assign seed_scaled = {1'b1, seed_var[10:0], 20'b0} >> seed_exponent;
  assign seed_c = seed_scaled[31] ? 32'h7FFF_FFFF : seed_scaled;

  // step 0, prediction over a block
  logic signed [35:0] pred_a_sum;
  logic signed [35:0] pred_b_sum;
  logic signed [35:0] pred_c_sum;
  logic signed [31:0] pred_a_next;
  logic signed [31:0] pred_b_next;
  logic signed [31:0] pred_c_next;

  assign pred_a_sum = 36'(cov_a) + 36'(cov_b >>> 5) + 36'(cov_b >>> 6) + 36'(cov_c >>> 11) + 36'(cov_c >>> 14)
                    + 36'(signed'({1'b0, cfg_phase_noise}));
  assign pred_b_sum = 36'(cov_b) + 36'(cov_c >>> 6) + 36'(cov_c >>> 7);
  assign pred_c_sum = 36'(cov_c) + 36'(signed'({1'b0, cfg_drift_noise}));

  always_comb begin
    pred_a_next = pred_a_sum[31:0];
    if (pred_a_sum < 0) begin
      pred_a_next = '0;
    end else if (pred_a_sum > 36'(COV_MAX)) begin
      pred_a_next = COV_MAX;
    end
  end

  always_comb begin
    pred_b_next = pred_b_sum[31:0];
    if (pred_b_sum > 36'(COV_MAX)) begin
      pred_b_next = COV_MAX;
    end else if (pred_b_sum < -36'sd2147483648) begin
      pred_b_next = 32'sh8000_0000;
    end
  end

  assign pred_c_next = (pred_c_sum > 36'(COV_MAX)) ? COV_MAX : pred_c_sum[31:0];

  // step 1, measurement terms, h = 51/2048
  logic signed [35:0] meas_1_sum;
  logic signed [35:0] meas_2_sum;
  logic signed [31:0] meas_1_next;
  logic signed [31:0] meas_2_next;

  assign meas_1_sum = 36'(pred_a) - 36'(pred_b >>> 6) - 36'(pred_b >>> 7) - 36'(pred_b >>> 10) - 36'(pred_b >>> 11);
  assign meas_2_sum = 36'(pred_b) - 36'(pred_c >>> 6) - 36'(pred_c >>> 7) - 36'(pred_c >>> 10) - 36'(pred_c >>> 11);

  always_comb begin
    meas_1_next = meas_1_sum[31:0];
    if (meas_1_sum > 36'(COV_MAX)) begin
      meas_1_next = COV_MAX;
    end else if (meas_1_sum < -36'sd2147483648) begin
      meas_1_next = 32'sh8000_0000;
    end
  end

  always_comb begin
    meas_2_next = meas_2_sum[31:0];
    if (meas_2_sum > 36'(COV_MAX)) begin
      meas_2_next = COV_MAX;
    end else if (meas_2_sum < -36'sd2147483648) begin
      meas_2_next = 32'sh8000_0000;
    end
  end

  // step 2, innovation variance
  logic signed [35:0] innov_sum;
  logic signed [31:0] innov_next;

  assign innov_sum = 36'(meas_1) - 36'(meas_2 >>> 6) - 36'(meas_2 >>> 7) - 36'(meas_2 >>> 10) - 36'(meas_2 >>> 11)
                   + 36'(signed'({1'b0, cfg_meas_noise}));

  always_comb begin
    innov_next = innov_sum[31:0];
    if (innov_sum < 36'sd1) begin
      innov_next = 32'sd1;
    end else if (innov_sum > 36'(COV_MAX)) begin
      innov_next = COV_MAX;
    end
  end

  // step 3, normalization by the leading one of the variance
  logic [4:0]         lead_zeros;
  logic [15:0]        var_norm_next;
  logic signed [46:0] meas_1_scaled;
  logic signed [46:0] meas_2_scaled;
  logic [17:0]        meas_1_norm_next;
  logic signed [19:0] meas_2_norm_next;

  always_comb begin
    lead_zeros = 5'd31;
    for (int bit_index = 0; bit_index < 31; bit_index++) begin
      if (innov_var[bit_index]) begin
        lead_zeros = 5'(31 - bit_index);
      end
    end
  end

  assign var_norm_next = 16'((innov_var << lead_zeros) >> 16);
  assign meas_1_scaled = 47'((63'(meas_1) <<< lead_zeros) >>> 16);
  assign meas_2_scaled = 47'((63'(meas_2) <<< lead_zeros) >>> 16);

  always_comb begin
    meas_1_norm_next = meas_1_scaled[17:0];
    if (meas_1_scaled < 0) begin
      meas_1_norm_next = '0;
    end else if (meas_1_scaled > 47'sd262143) begin
      meas_1_norm_next = 18'h3FFFF;
    end
  end

  always_comb begin
    meas_2_norm_next = meas_2_scaled[19:0];
    if (meas_2_scaled > 47'sd524287) begin
      meas_2_norm_next = 20'sh7FFFF;
    end else if (meas_2_scaled < -47'sd524288) begin
      meas_2_norm_next = 20'sh80000;
    end
  end

  // step 4, reciprocal seed, 1 / (1 + (i + 0.5) / 32)
  logic [15:0] seed_next;

  always_comb begin
    unique case (var_norm[14:10])
      5'd0: seed_next = 16'd64528;
      5'd1: seed_next = 16'd62602;
      5'd2: seed_next = 16'd60787;
      5'd3: seed_next = 16'd59075;
      5'd4: seed_next = 16'd57456;
      5'd5: seed_next = 16'd55924;
      5'd6: seed_next = 16'd54471;
      5'd7: seed_next = 16'd53092;
      5'd8: seed_next = 16'd51782;
      5'd9: seed_next = 16'd50534;
      5'd10: seed_next = 16'd49345;
      5'd11: seed_next = 16'd48210;
      5'd12: seed_next = 16'd47127;
      5'd13: seed_next = 16'd46091;
      5'd14: seed_next = 16'd45100;
      5'd15: seed_next = 16'd44151;
      5'd16: seed_next = 16'd43240;
      5'd17: seed_next = 16'd42367;
      5'd18: seed_next = 16'd41528;
      5'd19: seed_next = 16'd40721;
      5'd20: seed_next = 16'd39946;
      5'd21: seed_next = 16'd39199;
      5'd22: seed_next = 16'd38480;
      5'd23: seed_next = 16'd37787;
      5'd24: seed_next = 16'd37118;
      5'd25: seed_next = 16'd36472;
      5'd26: seed_next = 16'd35849;
      5'd27: seed_next = 16'd35246;
      5'd28: seed_next = 16'd34664;
      5'd29: seed_next = 16'd34100;
      5'd30: seed_next = 16'd33554;
      5'd31: seed_next = 16'd33026;
    endcase
  end

  // shared multiplier, partial products at the issue step
  // The operands are selected by a one-hot copy of the step counter, since decoding the count
  // in front of the multiplier costs a fifth of the clock.
  assign operand_a = ({32{step_hot[5]}} & 32'(var_norm))
                   | ({32{step_hot[7]}} & 32'(seed))
                   | ({32{step_hot[9]}} & 32'(meas_1_norm))
                   | ({32{step_hot[10]}} & 32'(meas_2_norm))
                   | ({32{step_hot[11]}} & meas_1)
                   | ({32{step_hot[12] | step_hot[13]}} & meas_2)
                   | ({32{step_hot[14]}} & 32'(k1))
                   | ({32{step_hot[15]}} & 32'(k2));

  assign operand_b = ({19{step_hot[5]}} & 19'(seed))
                   | ({19{step_hot[7]}} & 19'(newton))
                   | ({19{step_hot[9] | step_hot[10]}} & 19'(inverse))
                   | ({19{step_hot[11] | step_hot[12]}} & 19'(k1))
                   | ({19{step_hot[13]}} & k2)
                   | ({19{step_hot[14] | step_hot[15]}} & 19'(cfg_ted_gain));

  always_ff @(posedge multiply_clk) begin
    if (!rst_n) begin
      partial_low  <= '0;
      partial_mid  <= '0;
      partial_high <= '0;
    end else begin
      partial_low  <= 41'(operand_a) * 41'(signed'({1'b0, operand_b[7:0]}));
      partial_mid  <= 41'(operand_a) * 41'(signed'({1'b0, operand_b[15:8]}));
      partial_high <= 35'(operand_a) * 35'(signed'(operand_b[18:16]));
    end
  end

  assign product = (51'(partial_high) <<< 16) + (51'(partial_mid) <<< 8) + 51'(partial_low);

  // results taken one step after their issue
  logic [15:0]        inverse_next;
  logic [17:0]        k1_next;
  logic signed [35:0] k2_wide;
  logic signed [18:0] k2_next;
  logic signed [31:0] update_base;
  logic signed [35:0] update_value;
  logic signed [31:0] update_clamped;
  logic signed [31:0] update_saturated;

  assign inverse_next = (product[50:15] > 36'hFFFF) ? 16'hFFFF : product[30:15];
  assign k1_next = (product[50:15] > 36'h3FFFF) ? 18'h3FFFF : product[32:15];

  assign k2_wide = 36'(product >>> 15);

  always_comb begin
    k2_next = k2_wide[18:0];
    if (k2_wide > 36'sh3FFFF) begin
      k2_next = 19'sh3FFFF;
    end else if (k2_wide < -36'sh40000) begin
      k2_next = 19'sh40000;
    end
  end

  always_comb begin
    unique case (step)
      4'd12: update_base = pred_a;
      4'd13: update_base = pred_b;
      default: update_base = pred_c;
    endcase
  end

  assign update_value = 36'(((52'(update_base) <<< 16) - 52'(product)) >>> 16);

  always_comb begin
    update_clamped = update_value[31:0];
    if (update_value < 0) begin
      update_clamped = '0;
    end else if (update_value > 36'(COV_MAX)) begin
      update_clamped = COV_MAX;
    end
  end

  always_comb begin
    update_saturated = update_value[31:0];
    if (update_value > 36'(COV_MAX)) begin
      update_saturated = COV_MAX;
    end else if (update_value < -36'sd2147483648) begin
      update_saturated = 32'sh8000_0000;
    end
  end

  // step counter
  always_ff @(posedge covariance_clk) begin
    if (!rst_n) begin
      step     <= '0;
      step_hot <= 16'd1;
      primed   <= 1'b0;
    end else if (burst_load) begin
      step     <= '0;
      step_hot <= 16'd1;
      primed   <= 1'b0;
    end else begin
      step     <= step + 4'd1;
      step_hot <= {step_hot[14:0], step_hot[15]};
      if (step == 4'd15) begin
        primed <= 1'b1;
      end
    end
  end

  // covariance, seeded at burst load
  always_ff @(posedge covariance_clk) begin
    if (!rst_n) begin
      cov_a <= '0;
      cov_b <= '0;
      cov_c <= '0;
    end else if (burst_load) begin
      cov_a <= 32'({cfg_start_var, 12'b0});
      cov_b <= '0;
      cov_c <= seed_c;
    end else begin
      if (step == 4'd12) begin
        cov_a <= update_clamped;
      end
      if (step == 4'd13) begin
        cov_b <= update_saturated;
      end
      if (step == 4'd14) begin
        cov_c <= update_clamped;
      end
    end
  end

  // predicted covariance
  always_ff @(posedge covariance_clk) begin
    if (!rst_n) begin
      pred_a <= '0;
      pred_b <= '0;
      pred_c <= '0;
    end else if (!burst_load && step == 4'd0) begin
      pred_a <= pred_a_next;
      pred_b <= pred_b_next;
      pred_c <= pred_c_next;
    end
  end

  // measurement terms and their normalized forms
  always_ff @(posedge scratch_clk) begin
    if (!rst_n) begin
      meas_1      <= '0;
      meas_2      <= '0;
      innov_var   <= '0;
      var_norm    <= '0;
      meas_1_norm <= '0;
      meas_2_norm <= '0;
      seed        <= '0;
    end else if (!burst_load) begin
      if (step == 4'd1) begin
        meas_1 <= meas_1_next;
        meas_2 <= meas_2_next;
      end
      if (step == 4'd2) begin
        innov_var <= innov_next;
      end
      if (step == 4'd3) begin
        var_norm    <= var_norm_next;
        meas_1_norm <= meas_1_norm_next;
        meas_2_norm <= meas_2_norm_next;
      end
      if (step == 4'd4) begin
        seed <= seed_next;
      end
    end
  end

  // reciprocal and gains
  always_ff @(posedge scratch_clk) begin
    if (!rst_n) begin
      newton  <= '0;
      inverse <= '0;
      k1      <= '0;
      k2      <= '0;
      k1_ted  <= '0;
    end else if (!burst_load) begin
      if (step == 4'd6) begin
        newton <= ~product[31:16];
      end
      if (step == 4'd8) begin
        inverse <= inverse_next;
      end
      if (step == 4'd10) begin
        k1 <= k1_next;
      end
      if (step == 4'd11) begin
        k2 <= k2_next;
      end
      if (step == 4'd15) begin
        k1_ted <= product[33:16];
      end
    end
  end

  // loop gains, zero until the first iteration is complete
  always_ff @(posedge multiply_clk) begin
    if (!rst_n || burst_load) begin
      gain_k1     <= '0;
      gain_k1_ted <= '0;
      gain_k2_ted <= '0;
    end else if (primed && step == 4'd0) begin
      gain_k1     <= k1;
      gain_k1_ted <= k1_ted;
      gain_k2_ted <= product[34:14];
    end
  end

  assign drift_var = cov_c;

endmodule
