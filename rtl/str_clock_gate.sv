// Integrated clock gate of one register group
module str_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset_active,
  input  logic scan_en,
  output logic gclk
);

  // A group in reset still needs edges to take its synchronous reset.
  logic enable_or_reset;

  assign enable_or_reset = enable | reset_active;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable_or_reset),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
