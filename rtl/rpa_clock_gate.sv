// Latch-based clock gate, mapped onto the standard-cell integrated clock gate.
module rpa_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic clk_gated
);

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (clk_gated),
    .ENA  (enable),
    .SE   (scan_en),
    .CLK  (clk)
  );

endmodule
