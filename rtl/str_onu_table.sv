// ONU table: seeds at burst start, write-back at burst end, ring access
//
// Requests are registered and then granted one per clock on the macro's single port, write-back first,
// then the lookup, then a ring access. A valid bit per ONU marks entries written since reset, and a lookup
// of an entry never written returns the default variance. When the write-back is granted for the ONU of
// the latest lookup, the seeds take the written values at once.
module str_onu_table (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lookup_req,
  input  logic [7:0]  lookup_onu,
  input  logic        burst_load,
  input  logic        burst_active,
  input  logic        burst_close,
  input  logic [15:0] final_drift,
  input  logic [31:0] final_var,
  input  logic [15:0] cfg_default_var,
  input  logic [15:0] cfg_min_burst,
  input  logic        tbl_req,
  input  logic        tbl_write,
  input  logic [7:0]  tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic        tbl_done,
  output logic [31:0] tbl_rdata,
  output logic [15:0] seed_drift,
  output logic [15:0] seed_var
);

  logic control_clk;
  logic valid_clk;

  logic         lookup_pending;
  logic [7:0]   lookup_id;
  logic         ring_pending;
  logic         back_pending;
  logic [7:0]   back_id;
  logic [15:0]  back_drift;
  logic [15:0]  back_var;
  logic [7:0]   active_id;
  logic         read_lookup;
  logic         read_ring;
  logic         ring_wrote;
  logic         read_valid;
  logic [15:0]  burst_length;
  logic [255:0] valid;

  logic        grant_back;
  logic        grant_lookup;
  logic        grant_ring;
  logic        port_enable;
  logic        port_write;
  logic [7:0]  port_address;
  logic [31:0] port_data;
  logic [31:0] read_data;
  logic        activity;
  logic        long_enough;

  // port grant, write-back first
  assign grant_back = back_pending;
  assign grant_lookup = !back_pending & lookup_pending;
  assign grant_ring = !back_pending & !lookup_pending & ring_pending;
  assign port_enable = grant_back | grant_lookup | grant_ring;
  assign port_write = grant_back | (grant_ring & tbl_write);

  always_comb begin
    port_address = tbl_addr;
    port_data = tbl_wdata;
    if (grant_back) begin
      port_address = back_id;
      port_data = {back_drift, back_var};
    end else if (grant_lookup) begin
      port_address = lookup_id;
    end
  end

  str_table_256x32 u_table (
    .clk     (core_clk),
    .ce_in   (port_enable),
    .we_in   (port_write),
    .addr_in (port_address),
    .wd_in   (port_data),
    .rd_out  (read_data)
  );

  // register groups
  assign activity = lookup_req | tbl_req | burst_load | burst_active | burst_close | lookup_pending | ring_pending
                  | back_pending | read_lookup | read_ring | tbl_done;

  str_clock_gate u_control_gate (
    .clk          (core_clk),
    .enable       (activity),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gclk         (control_clk)
  );

  str_clock_gate u_valid_gate (
    .clk          (core_clk),
    .enable       (port_write),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gclk         (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (port_write) begin
      valid[port_address] <= 1'b1;
    end
  end

  // write-back code of the drift variance
  logic [4:0]  var_zeros;
  logic [10:0] var_mantissa;
  logic [15:0] var_code;

  always_comb begin
    var_zeros = 5'd31;
    for (int bit_index = 0; bit_index < 31; bit_index++) begin
      if (final_var[bit_index]) begin
        var_zeros = 5'(31 - bit_index);
      end
    end
  end

  assign var_mantissa = 11'((final_var << var_zeros) >> 20);
  assign var_code = (final_var == '0) ? {5'd31, 11'd0} : {var_zeros, var_mantissa};

  // requests
  assign long_enough = burst_length >= cfg_min_burst;

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      lookup_pending <= 1'b0;
      lookup_id      <= '0;
      ring_pending   <= 1'b0;
      back_pending   <= 1'b0;
      back_id        <= '0;
      back_drift     <= '0;
      back_var       <= '0;
    end else begin
      lookup_pending <= (lookup_pending & !grant_lookup) | lookup_req;
      if (lookup_req) begin
        lookup_id <= lookup_onu;
      end
      ring_pending <= (ring_pending & !grant_ring) | tbl_req;
      if (burst_close && long_enough) begin
        back_pending <= 1'b1;
        back_id      <= active_id;
        back_drift   <= final_drift;
        back_var     <= var_code;
      end else if (grant_back) begin
        back_pending <= 1'b0;
      end
    end
  end

  // burst identity and length
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      active_id    <= '0;
      burst_length <= '0;
    end else if (burst_load) begin
      active_id    <= lookup_id;
      burst_length <= '0;
    end else if (burst_active && burst_length != 16'hFFFF) begin
      burst_length <= burst_length + 16'd1;
    end
  end

  // read in flight
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      read_lookup <= 1'b0;
      read_ring   <= 1'b0;
      ring_wrote  <= 1'b0;
      read_valid  <= 1'b0;
    end else begin
      read_lookup <= grant_lookup;
      read_ring   <= grant_ring;
      ring_wrote  <= grant_ring & tbl_write;
      if (grant_lookup || grant_ring) begin
        read_valid <= valid[port_address];
      end
    end
  end

  // seeds, the write-back bypass ahead of the lookup's own read
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      seed_drift <= '0;
      seed_var   <= '0;
    end else if (grant_back && back_id == lookup_id) begin
      seed_drift <= back_drift;
      seed_var   <= back_var;
    end else if (read_lookup) begin
      seed_drift <= read_valid ? read_data[31:16] : 16'd0;
      seed_var   <= read_valid ? read_data[15:0] : cfg_default_var;
    end
  end

  // ring result
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      tbl_done  <= 1'b0;
      tbl_rdata <= '0;
    end else begin
      tbl_done <= read_ring;
      if (read_ring) begin
        tbl_rdata <= ring_wrote ? tbl_wdata : (read_valid ? read_data : 32'd0);
      end
    end
  end

endmodule
