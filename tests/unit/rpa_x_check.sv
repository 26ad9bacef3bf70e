// Four-state check that no control output of rpa_top and no clock-gate enable is unknown once reset has acted.
package rpa_x_check_pkg;

  bit armed = 0;       // every domain has had its reset
  int samples = 0;
  int unknowns = 0;

  function automatic void sample(input bit unknown, input string name, input realtime now);
    samples++;
    if (unknown) begin
      unknowns++;
      if (unknowns <= 20) begin
        $error("%0t: %s is unknown after reset", now, name);
      end
    end
  endfunction

endpackage

module rpa_x_check #(
  parameter int SETTLE_EDGES = 8     // edges in reset before the domain's outputs must be known
) (
  input logic       clk_core,
  input logic [3:0] rx_clk,
  input logic       pclk,
  input logic       rst_core_n,
  input logic [3:0] rx_rst_n,
  input logic       presetn,
  input logic [3:0] alu_valid,
  input logic [3:0] alu_last,
  input logic [3:0] alu_error,
  input logic [3:0] rx_tready,
  input logic       apb_pready,
  input logic       apb_pslverr,
  input logic       apb_irq
);

  import rpa_x_check_pkg::*;

  // RESET SEEN PER DOMAIN
  int   core_edges = 0;
  int   apb_edges = 0;
  int   rx_edges [4] = '{default: 0};
  logic core_armed;
  logic apb_armed;
  logic [3:0] rx_armed;

  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1 && core_edges < SETTLE_EDGES) begin
      core_edges++;
    end
  end

  always @(posedge pclk) begin
    if (presetn !== 1'b1 && apb_edges < SETTLE_EDGES) begin
      apb_edges++;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_rx_reset
    always @(posedge rx_clk[p]) begin
      if (rx_rst_n[p] !== 1'b1 && rx_edges[p] < SETTLE_EDGES) begin
        rx_edges[p]++;
      end
    end

    assign rx_armed[p] = rx_edges[p] >= SETTLE_EDGES;
  end

  assign core_armed = core_edges >= SETTLE_EDGES;
  assign apb_armed = apb_edges >= SETTLE_EDGES;

  always_comb begin
    armed = core_armed && apb_armed && (&rx_armed);
  end

  // OUTPUTS AT MID-CYCLE
  // The receive and APB outputs also show core state through synchronizers,
  // so they are checked once the core reset has acted as well.
  always @(negedge clk_core) begin
    if (core_armed) begin
      for (int p = 0; p < 4; p++) begin
        sample($isunknown(alu_valid[p]), $sformatf("alu%0d_valid", p), $realtime);
        sample($isunknown(alu_last[p]), $sformatf("alu%0d_last", p), $realtime);
        sample($isunknown(alu_error[p]), $sformatf("alu%0d_error", p), $realtime);
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_rx_check
    always @(negedge rx_clk[p]) begin
      if (rx_armed[p] && core_armed) begin
        sample($isunknown(rx_tready[p]), $sformatf("rx%0d_tready", p), $realtime);
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_armed && core_armed) begin
      sample($isunknown(apb_pready), "apb_pready", $realtime);
      sample($isunknown(apb_pslverr), "apb_pslverr", $realtime);
      sample($isunknown(apb_irq), "apb_irq", $realtime);
    end
  end

  final begin
    $display("X CHECK: %0d samples, %0d unknown", samples, unknowns);
  end

endmodule

// Every clock gate latches its enable while its clock is low, so the enable
// is sampled at the rising edge that it gates.
module rpa_x_check_gate (
  input logic clk,
  input logic enable
);

  import rpa_x_check_pkg::*;

  always @(posedge clk) begin
    if (armed) begin
      sample($isunknown(enable), $sformatf("%m enable"), $realtime);
    end
  end

endmodule

bind rpa_top rpa_x_check u_x_check (
  .clk_core    (clk_core),
  .rx_clk      ({rx3_clk, rx2_clk, rx1_clk, rx0_clk}),
  .pclk        (pclk),
  .rst_core_n  (rst_core_n),
  .rx_rst_n    ({rx3_rst_n, rx2_rst_n, rx1_rst_n, rx0_rst_n}),
  .presetn     (presetn),
  .alu_valid   ({alu3_valid, alu2_valid, alu1_valid, alu0_valid}),
  .alu_last    ({alu3_last, alu2_last, alu1_last, alu0_last}),
  .alu_error   ({alu3_error, alu2_error, alu1_error, alu0_error}),
  .rx_tready   ({rx3_tready, rx2_tready, rx1_tready, rx0_tready}),
  .apb_pready  (apb_pready),
  .apb_pslverr (apb_pslverr),
  .apb_irq     (apb_irq)
);

bind rpa_clock_gate rpa_x_check_gate u_x_check_gate (
  .clk    (clk),
  .enable (enable)
);
