// Registers of the top's ring node: search and squelch settings, tracker settings, table access, status
module str_top_regs (
  input  logic            clk,
  input  logic            rst_n,

  // ring node
  input  logic            reg_strobe,
  input  logic            reg_write,
  input  logic [7:0]      reg_addr,
  input  logic [7:0]      reg_wdata,
  output logic [7:0]      reg_rdata,
  output logic            reg_ready,

  // burst search
  output logic [7:0]      corr_thr,
  output logic [7:0]      lane_thr,
  output logic [7:0]      win_half,
  output logic [7:0]      sq_thr,
  output logic [7:0]      min_len,
  output logic [15:0]     max_len,

  // tracker
  output logic [15:0]     cfg_ted_gain,
  output logic [23:0]     cfg_meas_noise,
  output logic [15:0]     cfg_phase_noise,
  output logic [15:0]     cfg_drift_noise,
  output logic [15:0]     cfg_start_var,
  output logic [15:0]     cfg_default_var,
  output logic [15:0]     cfg_min_burst,

  // ONU table access
  output logic            tbl_req,
  output logic            tbl_write,
  output logic [7:0]      tbl_addr,
  output logic [31:0]     tbl_wdata,
  input  logic            tbl_done,
  input  logic [31:0]     tbl_rdata,

  // status
  input  logic [3:0][1:0] lane_state,
  input  logic [3:0][1:0] lane_skew,
  input  logic            burst_event,
  input  logic            align_event,
  input  logic            miss_event,
  input  logic [7:0]      last_peak_value,
  input  logic [4:0]      last_peak_sample,
  input  logic [2:0]      desc_level
);

  logic       write;
  logic       table_busy;
  logic [7:0] burst_count;
  logic [7:0] align_count;
  logic [7:0] miss_count;

  assign write = reg_strobe & reg_write;

  // writable registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_thr        <= 8'h58;
      lane_thr        <= 8'h14;
      win_half        <= 8'h40;
      sq_thr          <= 8'h20;
      min_len         <= 8'h08;
      max_len         <= 16'h0FFF;
      cfg_ted_gain    <= 16'h5800;
      cfg_meas_noise  <= 24'h002000;
      cfg_phase_noise <= 16'h0004;
      cfg_drift_noise <= 16'h0040;
      cfg_start_var   <= 16'h1555;
      cfg_default_var <= 16'h129C;
      cfg_min_burst   <= 16'h0100;
      tbl_addr        <= '0;
      tbl_wdata       <= '0;
    end else begin
      if (write) begin
        case (reg_addr)
          8'h00: corr_thr               <= reg_wdata;
          8'h01: lane_thr               <= reg_wdata;
          8'h02: win_half               <= reg_wdata;
          8'h03: sq_thr                 <= reg_wdata;
          8'h04: min_len                <= reg_wdata;
          8'h05: max_len[7:0]           <= reg_wdata;
          8'h06: max_len[15:8]          <= reg_wdata;
          8'h40: cfg_ted_gain[7:0]      <= reg_wdata;
          8'h41: cfg_ted_gain[15:8]     <= reg_wdata;
          8'h42: cfg_meas_noise[7:0]    <= reg_wdata;
          8'h43: cfg_meas_noise[15:8]   <= reg_wdata;
          8'h44: cfg_meas_noise[23:16]  <= reg_wdata;
          8'h45: cfg_phase_noise[7:0]   <= reg_wdata;
          8'h46: cfg_phase_noise[15:8]  <= reg_wdata;
          8'h47: cfg_drift_noise[7:0]   <= reg_wdata;
          8'h48: cfg_drift_noise[15:8]  <= reg_wdata;
          8'h49: cfg_start_var[7:0]     <= reg_wdata;
          8'h4A: cfg_start_var[15:8]    <= reg_wdata;
          8'h4B: cfg_default_var[7:0]   <= reg_wdata;
          8'h4C: cfg_default_var[15:8]  <= reg_wdata;
          8'h4D: cfg_min_burst[7:0]     <= reg_wdata;
          8'h4E: cfg_min_burst[15:8]    <= reg_wdata;
          8'h50: tbl_addr               <= reg_wdata;
          8'h51: tbl_wdata[7:0]         <= reg_wdata;
          8'h52: tbl_wdata[15:8]        <= reg_wdata;
          8'h53: tbl_wdata[23:16]       <= reg_wdata;
          8'h54: tbl_wdata[31:24]       <= reg_wdata;
          default: ;
        endcase
      end

      // The entry read, or the word written, replaces the data register when the access ends.
      if (tbl_done) begin
        tbl_wdata <= tbl_rdata;
      end
    end
  end

  // table command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_req    <= 1'b0;
      tbl_write  <= 1'b0;
      table_busy <= 1'b0;
    end else begin
      tbl_req <= 1'b0;
      if (write && reg_addr == 8'h55 && !table_busy) begin
        tbl_req    <= 1'b1;
        tbl_write  <= reg_wdata[0];
        table_busy <= 1'b1;
      end else if (tbl_done) begin
        table_busy <= 1'b0;
      end
    end
  end

  // A table command is answered once its access has ended, so the response and a following read of
  // TBL_DATA see the finished access.
  assign reg_ready = ~table_busy;

  // status counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_count <= '0;
      align_count <= '0;
      miss_count  <= '0;
    end else begin
      if (burst_event) begin
        burst_count <= burst_count + 8'd1;
      end
      if (align_event) begin
        align_count <= align_count + 8'd1;
      end
      if (miss_event) begin
        miss_count <= miss_count + 8'd1;
      end
    end
  end

  // read data
  always_comb begin
    case (reg_addr)
      8'h00:   reg_rdata = corr_thr;
      8'h01:   reg_rdata = lane_thr;
      8'h02:   reg_rdata = win_half;
      8'h03:   reg_rdata = sq_thr;
      8'h04:   reg_rdata = min_len;
      8'h05:   reg_rdata = max_len[7:0];
      8'h06:   reg_rdata = max_len[15:8];
      8'h10:   reg_rdata = lane_state;
      8'h11:   reg_rdata = lane_skew;
      8'h12:   reg_rdata = burst_count;
      8'h13:   reg_rdata = align_count;
      8'h14:   reg_rdata = miss_count;
      8'h15:   reg_rdata = last_peak_value;
      8'h16:   reg_rdata = {3'b000, last_peak_sample};
      8'h17:   reg_rdata = {5'b00000, desc_level};
      8'h40:   reg_rdata = cfg_ted_gain[7:0];
      8'h41:   reg_rdata = cfg_ted_gain[15:8];
      8'h42:   reg_rdata = cfg_meas_noise[7:0];
      8'h43:   reg_rdata = cfg_meas_noise[15:8];
      8'h44:   reg_rdata = cfg_meas_noise[23:16];
      8'h45:   reg_rdata = cfg_phase_noise[7:0];
      8'h46:   reg_rdata = cfg_phase_noise[15:8];
      8'h47:   reg_rdata = cfg_drift_noise[7:0];
      8'h48:   reg_rdata = cfg_drift_noise[15:8];
      8'h49:   reg_rdata = cfg_start_var[7:0];
      8'h4A:   reg_rdata = cfg_start_var[15:8];
      8'h4B:   reg_rdata = cfg_default_var[7:0];
      8'h4C:   reg_rdata = cfg_default_var[15:8];
      8'h4D:   reg_rdata = cfg_min_burst[7:0];
      8'h4E:   reg_rdata = cfg_min_burst[15:8];
      8'h50:   reg_rdata = tbl_addr;
      8'h51:   reg_rdata = tbl_wdata[7:0];
      8'h52:   reg_rdata = tbl_wdata[15:8];
      8'h53:   reg_rdata = tbl_wdata[23:16];
      8'h54:   reg_rdata = tbl_wdata[31:24];
      8'h55:   reg_rdata = {table_busy, 7'b0000000};
      default: reg_rdata = 8'h00;
    endcase
  end

endmodule
