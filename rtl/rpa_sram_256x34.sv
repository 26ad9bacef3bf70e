// Single-port 256x34 SRAM with its clock gated by the chip enable.
module rpa_sram_256x34 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [33:0]  wd_in,
  output logic [33:0]  rd_out
);

  logic sram_clk;

  // CLOCK GATE
  // The macro draws its clock energy on every edge, so it is clocked only in access cycles.
  rpa_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (ce_in),
    .scan_en   (scan_en),
    .clk_gated (sram_clk)
  );

  fakeram7_256x34 u_sram (
    .clk     (sram_clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
