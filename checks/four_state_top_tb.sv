// Four-state run of the top's netlist through reset, idle cycles, a register read and a few packets.
`timescale 1ns/1ps

module four_state_top_tb;

  localparam realtime CORE_PERIOD = 1ns;
  localparam realtime RX_PERIOD = 1.28ns;
  localparam realtime APB_PERIOD = 10ns;
  localparam realtime RESET_LENGTH = 100ns;
  localparam realtime RUN_LENGTH = 4us;
  localparam int SETTLE_EDGES = 8;       // edges in reset before the outputs must be known

  // PORTS
  logic         clk_core = 1'b0;
  logic         rx0_clk = 1'b0;
  logic         rx1_clk = 1'b0;
  logic         rx2_clk = 1'b0;
  logic         rx3_clk = 1'b0;
  logic         pclk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rx0_rst_n = 1'b0;
  logic         rx1_rst_n = 1'b0;
  logic         rx2_rst_n = 1'b0;
  logic         rx3_rst_n = 1'b0;
  logic         presetn = 1'b0;
  wire  [255:0] rx0_tdata;
  wire  [31:0]  rx0_tkeep;
  wire          rx0_tlast;
  wire          rx0_tvalid;
  wire          rx0_tready;
  wire  [255:0] rx1_tdata;
  wire  [31:0]  rx1_tkeep;
  wire          rx1_tlast;
  wire          rx1_tvalid;
  wire          rx1_tready;
  wire  [255:0] rx2_tdata;
  wire  [31:0]  rx2_tkeep;
  wire          rx2_tlast;
  wire          rx2_tvalid;
  wire          rx2_tready;
  wire  [255:0] rx3_tdata;
  wire  [31:0]  rx3_tkeep;
  wire          rx3_tlast;
  wire          rx3_tvalid;
  wire          rx3_tready;
  wire          alu0_valid;
  wire  [255:0] alu0_data;
  wire  [7:0]   alu0_flow;
  wire  [10:0]  alu0_offset;
  wire  [1:0]   alu0_format;
  wire          alu0_last;
  wire          alu0_error;
  wire  [5:0]   alu0_byte_count;
  logic         alu0_credit = 1'b0;
  wire          alu1_valid;
  wire  [255:0] alu1_data;
  wire  [7:0]   alu1_flow;
  wire  [10:0]  alu1_offset;
  wire  [1:0]   alu1_format;
  wire          alu1_last;
  wire          alu1_error;
  wire  [5:0]   alu1_byte_count;
  logic         alu1_credit = 1'b0;
  wire          alu2_valid;
  wire  [255:0] alu2_data;
  wire  [7:0]   alu2_flow;
  wire  [10:0]  alu2_offset;
  wire  [1:0]   alu2_format;
  wire          alu2_last;
  wire          alu2_error;
  wire  [5:0]   alu2_byte_count;
  logic         alu2_credit = 1'b0;
  wire          alu3_valid;
  wire  [255:0] alu3_data;
  wire  [7:0]   alu3_flow;
  wire  [10:0]  alu3_offset;
  wire  [1:0]   alu3_format;
  wire          alu3_last;
  wire          alu3_error;
  wire  [5:0]   alu3_byte_count;
  logic         alu3_credit = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          apb_irq;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [39:0]  scan_in = '0;
  wire  [39:0]  scan_out;

  rpa_top u_top (.*);

  // CLOCKS AND RESETS
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(RX_PERIOD / 2) rx0_clk = ~rx0_clk;
  always #(RX_PERIOD / 2) rx1_clk = ~rx1_clk;
  always #(RX_PERIOD / 2) rx2_clk = ~rx2_clk;
  always #(RX_PERIOD / 2) rx3_clk = ~rx3_clk;
  always #(APB_PERIOD / 2) pclk = ~pclk;

  initial begin
    $timeformat(-9, 2, " ns", 0);
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    {rx3_rst_n, rx2_rst_n, rx1_rst_n, rx0_rst_n} = '1;
    presetn = 1'b1;
  end

  // TRAFFIC
  // Packets of random bytes on every port, which the parsers drop, credits
  // at random, and one register read.
  four_state_mac_source u_mac0 (.clk(rx0_clk), .tready(rx0_tready), .tdata(rx0_tdata), .tkeep(rx0_tkeep), .tlast(rx0_tlast), .tvalid(rx0_tvalid));
  four_state_mac_source u_mac1 (.clk(rx1_clk), .tready(rx1_tready), .tdata(rx1_tdata), .tkeep(rx1_tkeep), .tlast(rx1_tlast), .tvalid(rx1_tvalid));
  four_state_mac_source u_mac2 (.clk(rx2_clk), .tready(rx2_tready), .tdata(rx2_tdata), .tkeep(rx2_tkeep), .tlast(rx2_tlast), .tvalid(rx2_tvalid));
  four_state_mac_source u_mac3 (.clk(rx3_clk), .tready(rx3_tready), .tdata(rx3_tdata), .tkeep(rx3_tkeep), .tlast(rx3_tlast), .tvalid(rx3_tvalid));

  always @(posedge clk_core) begin
    {alu3_credit, alu2_credit, alu1_credit, alu0_credit} <= rst_core_n ? 4'($urandom()) : '0;
  end

  initial begin
    #(RESET_LENGTH + 500ns);
    @(posedge pclk);
    apb_psel <= 1'b1;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
    end while (apb_pready !== 1'b1);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  end

  // RESET SEEN
  int   core_edges = 0;
  int   apb_edges = 0;
  int   rx_edges [4] = '{default: 0};
  wire  [3:0] rx_clocks = {rx3_clk, rx2_clk, rx1_clk, rx0_clk};
  wire  [3:0] rx_resets = {rx3_rst_n, rx2_rst_n, rx1_rst_n, rx0_rst_n};
  logic armed;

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

  for (genvar port = 0; port < 4; port++) begin : g_rx_reset
    always @(posedge rx_clocks[port]) begin
      if (rx_resets[port] !== 1'b1 && rx_edges[port] < SETTLE_EDGES) begin
        rx_edges[port]++;
      end
    end
  end

  always_comb begin
    armed = core_edges >= SETTLE_EDGES && apb_edges >= SETTLE_EDGES;
    for (int port = 0; port < 4; port++) begin
      armed &= rx_edges[port] >= SETTLE_EDGES;
    end
  end

  // OUTPUTS AT MID-CYCLE
  int samples = 0;
  int unknowns = 0;

  function automatic void sample(input logic value, input string name);
    samples++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20) begin
        $display("four-state: %t %s is unknown after reset", $realtime, name);
      end
    end
  endfunction

  always @(negedge clk_core) begin
    if (armed) begin
      sample(alu0_valid, "alu0_valid");
      sample(alu1_valid, "alu1_valid");
      sample(alu2_valid, "alu2_valid");
      sample(alu3_valid, "alu3_valid");
      sample(alu0_last, "alu0_last");
      sample(alu1_last, "alu1_last");
      sample(alu2_last, "alu2_last");
      sample(alu3_last, "alu3_last");
      sample(alu0_error, "alu0_error");
      sample(alu1_error, "alu1_error");
      sample(alu2_error, "alu2_error");
      sample(alu3_error, "alu3_error");
    end
  end

  always @(negedge rx0_clk) if (armed) sample(rx0_tready, "rx0_tready");
  always @(negedge rx1_clk) if (armed) sample(rx1_tready, "rx1_tready");
  always @(negedge rx2_clk) if (armed) sample(rx2_tready, "rx2_tready");
  always @(negedge rx3_clk) if (armed) sample(rx3_tready, "rx3_tready");

  always @(negedge pclk) begin
    if (armed) begin
      sample(apb_pready, "apb_pready");
      sample(apb_pslverr, "apb_pslverr");
      sample(apb_irq, "apb_irq");
    end
  end

  initial begin
    #(RUN_LENGTH);
    if (samples == 0 || unknowns > 0) begin
      $error("four-state: FAIL, %0d samples, %0d unknown", samples, unknowns);
    end else begin
      $display("four-state: PASS, %0d samples, 0 unknown", samples);
    end
    $finish;
  end

endmodule
