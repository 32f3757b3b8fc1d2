// Lane registers behind the lane's ring node
module str_lane_regs (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic [1:0] lane_id,

  // lane status
  input  logic       running,
  input  logic [1:0] skew,
  input  logic       adc_in_reset,
  input  logic       started,

  // ring node access
  input  logic       reg_strobe,
  input  logic       reg_write,
  input  logic [7:0] reg_addr,
  input  logic [7:0] reg_wdata,
  output logic [7:0] reg_rdata
);

  localparam logic [7:0] ADDR_LANE_ID     = 8'h00;
  localparam logic [7:0] ADDR_STATUS      = 8'h01;
  localparam logic [7:0] ADDR_START_COUNT = 8'h02;
  localparam logic [7:0] ADDR_SCRATCH     = 8'h03;

  logic [7:0] start_count;
  logic [7:0] scratch;

  // start count and scratch
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      start_count <= '0;
      scratch     <= '0;
    end else begin
      if (started) begin
        start_count <= start_count + 8'd1;
      end
      if (reg_strobe && reg_write && reg_addr == ADDR_SCRATCH) begin
        scratch <= reg_wdata;
      end
    end
  end

  // read mux
  always_comb begin
    case (reg_addr)
      ADDR_LANE_ID:     reg_rdata = {6'd0, lane_id};
      ADDR_STATUS:      reg_rdata = {4'd0, adc_in_reset, skew, running};
      ADDR_START_COUNT: reg_rdata = start_count;
      ADDR_SCRATCH:     reg_rdata = scratch;
      default:          reg_rdata = 8'd0;
    endcase
  end

endmodule
