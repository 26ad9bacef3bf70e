// Synchronizers, clock gate, clock multiplexer and SRAM wrappers with their models.
`timescale 1ns / 1ps
module tb_wrappers;

  logic clk = 0;
  logic other_clk = 0;
  int errors = 0;

  always #0.5 clk = ~clk;
  always #0.37 other_clk = ~other_clk;

  function automatic void fail(input string text);
    $display("ERROR %0t: %s", $realtime, text);
    errors++;
  endfunction

  // SYNCHRONIZER
  logic       sync_clear_n = 1;
  logic [3:0] sync_in = 0;
  logic [3:0] sync_out;

  rpa_sync #(.WIDTH(4)) u_sync (.clk(clk), .clear_n(sync_clear_n), .d(sync_in), .q(sync_out));

  // RESET SYNCHRONIZER
  logic raw_n = 0;
  logic scan_mode = 0;
  logic synced_n;
  int   edges_low = 0;
  int   edges_high = 0;

  rpa_reset_sync u_reset_sync (.clk(clk), .rst_in_n(raw_n), .scan_mode(scan_mode), .rst_out_n(synced_n));

  // CLOCK GATE AND MULTIPLEXER
  logic gate_enable = 0;
  logic gate_scan_en = 0;
  logic gated;
  logic mux_select = 0;
  logic muxed;
  int   gated_edges = 0;
  int   gated_falls = 0;

  rpa_clock_gate u_gate (.clk(clk), .enable(gate_enable), .scan_en(gate_scan_en), .clk_gated(gated));
  rpa_clock_mux u_mux (.clk0(clk), .clk1(other_clk), .select(mux_select), .clk_out(muxed));

  always @(posedge gated) gated_edges++;
  always @(negedge gated) gated_falls++;

  // A gated clock never rises while the clock is low, which would be a glitch.
  always @(posedge gated) begin
    #0.001;
    if (!clk) fail("gated clock rose with the clock low");
  end

  // SRAMS
  logic         ce = 0;
  logic         we = 0;
  logic [7:0]   addr = 0;
  logic [127:0] wide_write = 0;
  logic [127:0] wide_read;
  logic [33:0]  narrow_write = 0;
  logic [33:0]  narrow_read;

  rpa_sram_256x128 u_wide (.clk(clk), .scan_en(1'b0), .ce_in(ce), .we_in(we), .addr_in(addr),
                           .wd_in(wide_write), .rd_out(wide_read));
  rpa_sram_256x34 u_narrow (.clk(clk), .scan_en(1'b0), .ce_in(ce), .we_in(we), .addr_in(addr),
                            .wd_in(narrow_write), .rd_out(narrow_read));

  task automatic access(input bit write, input int address, input logic [127:0] data);
    #0.1;
    ce = 1;
    we = write;
    addr = 8'(address);
    wide_write = data;
    narrow_write = 34'(data);
    @(posedge clk);
    #0.1;
    ce = 0;
    we = 0;
  endtask

  logic [127:0] memory_copy [256];

  initial begin
    // Synchronizer: two edges, and the clear acts at once.
    @(posedge clk);
    #0.2 sync_in = 4'hA;
    @(posedge clk);
    #0.1 if (sync_out == 4'hA) fail("synchronizer passed data after one edge");
    @(posedge clk);
    #0.1 if (sync_out != 4'hA) fail("synchronizer did not pass data after two edges");
    #0.1 sync_clear_n = 0;
    #0.01 if (sync_out != 4'h0) fail("synchronizer clear is not asynchronous");
    #0.2 sync_clear_n = 1;

    // Reset synchronizer: released 4 or 5 edges after the input rises, asserted
    // 2 edges after it falls, at many phases.
    for (int trial = 0; trial < 40; trial++) begin
      int count;
      #(0.013 + 0.023 * trial);
      raw_n = 1;
      count = 0;
      while (!synced_n) begin
        @(posedge clk);
        count++;
        #0.001;
        if (count > 6) break;
      end
      if (count < 4 || count > 5) fail($sformatf("reset released after %0d edges", count));
      repeat (3) @(posedge clk);
      #(0.017 * trial + 0.011);
      raw_n = 0;
      count = 0;
      while (synced_n) begin
        @(posedge clk);
        count++;
        #0.001;
        if (count > 4) break;
      end
      if (count != 2) fail($sformatf("reset asserted after %0d edges", count));
    end

    // Scan mode holds the output inactive whatever the input does.
    scan_mode = 1;
    #0.01 if (!synced_n) fail("scan mode does not force the reset inactive");
    repeat (3) @(posedge clk);
    raw_n = 0;
    repeat (3) @(posedge clk);
    #0.01 if (!synced_n) fail("reset asserted in scan mode");
    scan_mode = 0;
    raw_n = 1;

    // Clock gate: enable changed in either clock phase, then scan enable.
    @(posedge clk);
    gated_edges = 0;
    gated_falls = 0;
    #0.2 gate_enable = 1;
    repeat (3) @(posedge clk);
    #0.7 gate_enable = 0;
    repeat (3) @(posedge clk);
    #0.1;
    if (gated_edges != 3) fail($sformatf("%0d gated edges, expected 3", gated_edges));
    if (gated_falls != gated_edges) fail("gated clock left high");
    gate_scan_en = 1;
    repeat (4) @(posedge clk);
    #0.1;
    if (gated_edges != 7) fail($sformatf("scan enable gave %0d gated edges in total, expected 7", gated_edges));
    gate_scan_en = 0;

    // Clock multiplexer, sampled away from the edges of both clocks
    for (int sample = 0; sample < 20; sample++) begin
      #0.093;
      if (muxed != (mux_select ? other_clk : clk)) fail("multiplexer output differs from the selected clock");
      mux_select = sample % 4 < 2;
      #0.001;
    end

    // SRAMs: registered read, old contents on a write, whole-word writes.
    for (int address = 0; address < 256; address++) begin
      memory_copy[address] = {$urandom, $urandom, $urandom, $urandom};
      access(1, address, memory_copy[address]);
    end
    for (int trial = 0; trial < 2000; trial++) begin
      int address;
      bit write;
      logic [127:0] data;
      address = $urandom_range(255);
      write = $urandom_range(1);
      data = {$urandom, $urandom, $urandom, $urandom};
      access(write, address, data);
      if (wide_read != memory_copy[address] || narrow_read != 34'(memory_copy[address])) begin
        fail($sformatf("SRAM read of %0d gave other data", address));
      end
      if (write) begin
        memory_copy[address] = data;
      end
    end

    $display("%0d errors", errors);
    if (errors != 0) begin
      $display("FAIL");
      $fatal(1, "wrapper test failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
