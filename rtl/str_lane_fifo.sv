// Converter capture and clock-crossing FIFO of one lane
//
// Every adc_clk edge writes the word in the capture register into one of eight word registers,
// each behind its own clock gate, and the Gray write pointer crosses into core_clk through a
// three-stage synchronizer. A start loads the read pointer one word behind the synchronized
// write pointer, and from then on one word is read every core clock with no empty test, so the
// occupancy is fixed by the start and the lane skew alone.
module str_lane_fifo
  import str_pkg::*;
(
  // converter side
  input  logic                 adc_clk,
  input  logic                 adc_rst_n,
  input  logic [WORD_BITS-1:0] adc_data,

  // core side
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 adc_rst_core_n,
  input  logic                 scan_en,
  input  logic                 fifo_start,
  input  logic [1:0]           lane_skew,
  output logic [WORD_BITS-1:0] raw_data,
  output logic                 raw_valid,
  output logic                 adc_in_reset,

  // status
  output logic                 running,
  output logic                 started,
  output logic [1:0]           skew
);

  localparam int DEPTH = 8;

  // capture register
  logic [WORD_BITS-1:0] capture;

  always_ff @(posedge adc_clk) begin
    if (!adc_rst_n) begin
      capture <= '0;
    end else begin
      capture <= adc_data;
    end
  end

  // write pointer
  logic [2:0] write_pointer;
  logic [2:0] write_pointer_next;
  logic [2:0] write_gray;

  assign write_pointer_next = write_pointer + 3'd1;

  always_ff @(posedge adc_clk) begin
    if (!adc_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // word registers
  logic [DEPTH-1:0][WORD_BITS-1:0] words;

  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic                 word_clk;
    logic [WORD_BITS-1:0] word;

    str_clock_gate u_gate (
      .clk          (adc_clk),
      .enable       (write_pointer == 3'(i)),
      .reset_active (!adc_rst_n),
      .scan_en      (scan_en),
      .gclk         (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!adc_rst_n) begin
        word <= '0;
      end else begin
        word <= capture;
      end
    end

    assign words[i] = word;
  end

  // write pointer into core_clk
  logic [2:0] sync_gray;
  logic [2:0] sync_pointer;

  str_sync #(
    .WIDTH  (3),
    .STAGES (3)
  ) u_pointer_sync (
    .clk      (core_clk),
    .async_in (write_gray),
    .sync_out (sync_gray)
  );

  assign sync_pointer[2] = sync_gray[2];
  assign sync_pointer[1] = sync_gray[2] ^ sync_gray[1];
  assign sync_pointer[0] = sync_gray[2] ^ sync_gray[1] ^ sync_gray[0];

  // input registers
  logic start_in;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      start_in <= 1'b0;
      skew     <= '0;
    end else begin
      start_in <= fifo_start;
      skew     <= lane_skew;
    end
  end

  // Hold the converter side as not ready until a written word is visible through the
  // synchronizer. A start taken earlier would load a pointer that stood still in reset.
  logic write_visible;
  logic adc_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !adc_rst_core_n) begin
      write_visible <= 1'b0;
    end else if (sync_pointer != 3'd0) begin
      write_visible <= 1'b1;
    end
  end

  assign adc_ready = adc_rst_core_n && write_visible;
  assign started   = start_in && adc_ready;

  // read pointer and address
  logic [2:0] read_pointer;
  logic [2:0] read_pointer_next;
  logic [2:0] read_address;

  assign read_pointer_next = started ? sync_pointer - 3'd1 : read_pointer + 3'd1;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
      read_address <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_address <= read_pointer_next + {skew[1], skew};
    end
  end

  // running flag
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !adc_rst_core_n) begin
      running <= 1'b0;
    end else if (started) begin
      running <= 1'b1;
    end
  end

  // output registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      raw_data     <= '0;
      raw_valid    <= 1'b0;
      adc_in_reset <= 1'b1;
    end else begin
      raw_data     <= words[read_address];
      raw_valid    <= running && adc_rst_core_n;
      adc_in_reset <= !adc_ready;
    end
  end

endmodule
