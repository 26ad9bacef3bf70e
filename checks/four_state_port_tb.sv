// Four-state run of the partition netlist through reset, idle cycles and a few packets.
`timescale 1ns/1ps

module four_state_port_tb;

  localparam realtime CORE_PERIOD = 1ns;
  localparam realtime RX_PERIOD = 1.28ns;
  localparam realtime RESET_LENGTH = 40ns;
  localparam realtime RUN_LENGTH = 3us;
  localparam int SETTLE_EDGES = 8;       // edges in reset before the outputs must be known

  logic         clk_core = 1'b0;
  logic         rx_clk = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rx_rst_n = 1'b0;
  wire  [255:0] rx_tdata;
  wire  [31:0]  rx_tkeep;
  wire          rx_tlast;
  wire          rx_tvalid;
  logic         word_credit = 1'b0;
  logic         cfg_enable = 1'b0;
  logic         tbl_ready = 1'b0;
  wire          rx_tready;
  wire          lkp_valid;
  wire          wb_valid;
  wire          word_valid;
  wire          sts_idle;
  wire  [9:0]   events;

  rpa_port u_port (
    .clk_core          (clk_core),
    .rx_clk            (rx_clk),
    .rst_core_n        (rst_core_n),
    .rx_rst_n          (rx_rst_n),
    .rx_tdata          (rx_tdata),
    .rx_tkeep          (rx_tkeep),
    .rx_tlast          (rx_tlast),
    .rx_tvalid         (rx_tvalid),
    .rx_tready         (rx_tready),
    .lkp_valid         (lkp_valid),
    .rsp_valid         (1'b0),
    .rsp_accept        (1'b0),
    .rsp_offset        ('0),
    .rsp_count         ('0),
    .rsp_bytes         ('0),
    .wb_valid          (wb_valid),
    .word_valid        (word_valid),
    .word_credit       (word_credit),
    .cfg_enable        (cfg_enable),
    .cfg_opcode        (8'h64),
    .cfg_opcode_load   (1'b1),
    .tbl_ready         (tbl_ready),
    .sts_idle          (sts_idle),
    .evt_pkt_done      (events[0]),
    .evt_drop_eth      (events[1]),
    .evt_drop_ip       (events[2]),
    .evt_drop_udp      (events[3]),
    .evt_drop_bth      (events[4]),
    .evt_drop_rh       (events[5]),
    .evt_drop_short    (events[6]),
    .evt_drop_disabled (events[7]),
    .evt_drop_sequence (events[8]),
    .evt_length_error  (events[9]),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          ()
  );

  // CLOCKS AND RESETS
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(RX_PERIOD / 2) rx_clk = ~rx_clk;

  initial begin
    $timeformat(-9, 2, " ns", 0);
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rx_rst_n = 1'b1;
    #(50ns);
    cfg_enable = 1'b1;
    tbl_ready = 1'b1;
  end

  // TRAFFIC
  // Packets of random bytes, which the parser drops, and credits at random.
  four_state_mac_source u_mac (
    .clk    (rx_clk),
    .tready (rx_tready),
    .tdata  (rx_tdata),
    .tkeep  (rx_tkeep),
    .tlast  (rx_tlast),
    .tvalid (rx_tvalid)
  );

  always @(posedge clk_core) begin
    word_credit <= rst_core_n && ($urandom_range(3) == 0);
  end

  // RESET SEEN
  int  core_edges = 0;
  int  rx_edges = 0;
  wire armed = core_edges >= SETTLE_EDGES && rx_edges >= SETTLE_EDGES;

  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1 && core_edges < SETTLE_EDGES) begin
      core_edges++;
    end
  end

  always @(posedge rx_clk) begin
    if (rx_rst_n !== 1'b1 && rx_edges < SETTLE_EDGES) begin
      rx_edges++;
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
      sample(lkp_valid, "lkp_valid");
      sample(wb_valid, "wb_valid");
      sample(word_valid, "word_valid");
      sample(sts_idle, "sts_idle");
      for (int index = 0; index < 10; index++) begin
        sample(events[index], $sformatf("evt_* bit %0d", index));
      end
    end
  end

  always @(negedge rx_clk) begin
    if (armed) begin
      sample(rx_tready, "rx_tready");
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
