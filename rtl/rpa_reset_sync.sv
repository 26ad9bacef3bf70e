// Reset synchronizer that asserts and releases its output on clock edges.
module rpa_reset_sync (
  input  logic clk,
  input  logic rst_in_n,     // asynchronous
  input  logic scan_mode,
  output logic rst_out_n     // synchronous to clk
);

  logic clear_n;
  logic synced_n;
  logic delay1_n;
  logic delay2_n;

  // SHIFT MODE OVERRIDE
  // Scan shift must neither clear the synchronizer nor reset the logic behind it.
  assign clear_n = rst_in_n | scan_mode;

  rpa_sync #(.WIDTH(1)) u_sync (
    .clk     (clk),
    .clear_n (clear_n),
    .d       (1'b1),
    .q       (synced_n)
  );

  // ASSERTION DELAY
  // Two plain flops move the assertion onto a clock edge as well.
  always_ff @(posedge clk) begin
    delay1_n <= synced_n;
    delay2_n <= delay1_n;
  end

  assign rst_out_n = delay2_n | scan_mode;

endmodule
