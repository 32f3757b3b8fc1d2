// Delay line of the four lanes' raw words, 64 clocks from raw_data to dly_data
//
// Nine 64x64 register files each store 64 bits of the 576 raw bits, with their own input and
// output registers. The write address is the word's tag and the read address leads it by four
// words, so a word spends 60 clocks in the array and, with the raw input register and the two
// macro registers, reaches the lanes exactly 64 clocks after it left them.
module str_delay_line (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         raw_run,
  input  logic         read_run,
  input  logic [5:0]   tstamp,
  input  logic [575:0] raw_word,
  output logic [575:0] dly_word
);

  localparam int MACROS = 9;

  // The read address leads by four words: raw register, write register, array and output
  // register add to 64 clocks only with 60 clocks in the array.
  localparam logic [5:0] READ_LEAD = 6'd4;

  logic [5:0] read_address_next;

  assign read_address_next = tstamp + READ_LEAD;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic        write_clk;
    logic        read_clk;
    logic        write_enable;
    logic [5:0]  write_address;
    logic [63:0] write_data;
    logic        read_enable;
    logic [5:0]  read_address;
    logic [63:0] read_data;
    logic [63:0] output_data;

    // write side
    str_clock_gate u_write_gate (
      .clk          (clk),
      .enable       (raw_run | write_enable),
      .reset_active (!rst_n),
      .scan_en      (scan_en),
      .gclk         (write_clk)
    );

    always_ff @(posedge write_clk) begin
      if (!rst_n) begin
        write_enable  <= 1'b0;
        write_address <= '0;
        write_data    <= '0;
      end else begin
        write_enable  <= raw_run;
        write_address <= tstamp;
        write_data    <= raw_word[64*m +: 64];
      end
    end

    // read side
    str_clock_gate u_read_gate (
      .clk          (clk),
      .enable       (read_run | read_enable),
      .reset_active (!rst_n),
      .scan_en      (scan_en),
      .gclk         (read_clk)
    );

    always_ff @(posedge read_clk) begin
      if (!rst_n) begin
        read_enable  <= 1'b0;
        read_address <= '0;
        output_data  <= '0;
      end else begin
        read_enable  <= read_run;
        read_address <= read_address_next;
        output_data  <= read_data;
      end
    end

    str_regfile_64x64 u_regfile (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data)
    );

    assign dly_word[64*m +: 64] = output_data;
  end

endmodule
