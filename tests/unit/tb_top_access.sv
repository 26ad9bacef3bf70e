`timescale 1ns/1ps

module tb_top_access;

  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic [3:0] rx_clk = '0;
  logic rst_core_n;
  logic presetn;
  logic [3:0] rx_rst_n;

  // +core_period=N runs the core slower than pclk, to check the handshake at any clock ratio
  real core_period = 1.0;
  real core_reset = 16.0;

  initial begin
    if ($value$plusargs("core_period=%f", core_period)) begin
      core_reset = 16.0 * core_period;
    end
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end
  initial begin
    #3.3;
    forever #5 pclk = ~pclk;
  end
  always #0.64 rx_clk = ~rx_clk;

  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;
  logic [39:0] scan_out;
  logic [3:0]  rx_tready;
  logic [3:0]  alu_valid;

  rpa_top dut (
    .clk_core (clk_core), .rx0_clk (rx_clk[0]), .rx1_clk (rx_clk[1]), .rx2_clk (rx_clk[2]), .rx3_clk (rx_clk[3]),
    .pclk (pclk), .scan_clk (scan_clk), .rst_core_n (rst_core_n),
    .rx0_rst_n (rx_rst_n[0]), .rx1_rst_n (rx_rst_n[1]), .rx2_rst_n (rx_rst_n[2]), .rx3_rst_n (rx_rst_n[3]), .presetn (presetn),
    .rx0_tdata ('0), .rx0_tkeep ('0), .rx0_tlast (1'b0), .rx0_tvalid (1'b0), .rx0_tready (rx_tready[0]),
    .rx1_tdata ('0), .rx1_tkeep ('0), .rx1_tlast (1'b0), .rx1_tvalid (1'b0), .rx1_tready (rx_tready[1]),
    .rx2_tdata ('0), .rx2_tkeep ('0), .rx2_tlast (1'b0), .rx2_tvalid (1'b0), .rx2_tready (rx_tready[2]),
    .rx3_tdata ('0), .rx3_tkeep ('0), .rx3_tlast (1'b0), .rx3_tvalid (1'b0), .rx3_tready (rx_tready[3]),
    .alu0_valid (alu_valid[0]), .alu0_data (), .alu0_flow (), .alu0_offset (), .alu0_format (), .alu0_last (), .alu0_error (),
    .alu0_byte_count (), .alu0_credit (1'b0),
    .alu1_valid (alu_valid[1]), .alu1_data (), .alu1_flow (), .alu1_offset (), .alu1_format (), .alu1_last (), .alu1_error (),
    .alu1_byte_count (), .alu1_credit (1'b0),
    .alu2_valid (alu_valid[2]), .alu2_data (), .alu2_flow (), .alu2_offset (), .alu2_format (), .alu2_last (), .alu2_error (),
    .alu2_byte_count (), .alu2_credit (1'b0),
    .alu3_valid (alu_valid[3]), .alu3_data (), .alu3_flow (), .alu3_offset (), .alu3_format (), .alu3_last (), .alu3_error (),
    .alu3_byte_count (), .alu3_credit (1'b0),
    .apb_paddr (apb_paddr), .apb_psel (apb_psel), .apb_penable (apb_penable), .apb_pwrite (apb_pwrite),
    .apb_pwdata (apb_pwdata), .apb_pstrb (apb_pstrb), .apb_prdata (apb_prdata), .apb_pready (apb_pready),
    .apb_pslverr (apb_pslverr), .apb_irq (apb_irq),
    .scan_mode (1'b0), .scan_en (1'b0), .scan_in ('0), .scan_out (scan_out)
  );

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] OPCODE = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] IRQ_STATUS = 12'h010;
  localparam logic [11:0] IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ACC_CMD = 12'h020;
  localparam logic [11:0] ACC_DATA0 = 12'h024;
  localparam logic [11:0] ACC_DATA1 = 12'h028;

  int errors;
  int checks;

  task automatic fail(string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  // EVENT COUNT OF THE STAND-IN PARTITIONS
  // Sampled mid-cycle. The snapshot at a cluster strobe holds the events of
  // the cycles before it, which the counter read must return.
  int unsigned event_count [4][10];
  int unsigned snapshot [4][10];
  logic [9:0] port_events [4];
  logic [3:0] strobes;

  assign port_events[0] = dut.u_port0.events;
  assign port_events[1] = dut.u_port1.events;
  assign port_events[2] = dut.u_port2.events;
  assign port_events[3] = dut.u_port3.events;
  assign strobes = dut.access_strobe;

  always @(negedge clk_core) begin
    for (int p = 0; p < 4; p++) begin
      if (strobes[p]) begin
        snapshot[p] = event_count[p];
      end
      if (!dut.core_rst_n) begin
        for (int i = 0; i < 10; i++) event_count[p][i] = 0;
      end else begin
        for (int i = 0; i < 10; i++) event_count[p][i] += 32'(port_events[p][i]);
      end
    end
  end

  task automatic set_events(input bit on);
    dut.u_port0.event_enable = on;
    dut.u_port1.event_enable = on;
    dut.u_port2.event_enable = on;
    dut.u_port3.event_enable = on;
  endtask

  // APB MASTER
  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                     output logic [31:0] read_data, output bit error);
    int waited;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = strobe;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(negedge pclk);
      if (apb_pready) begin
        break;
      end
      waited++;
      if (waited > 3000) begin
        fail($sformatf("no pready for address %h", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    checks++;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] unused_data;
    bit error;
    apb(1'b1, address, data, 4'hF, unused_data, error);
    if (error !== expect_error) begin
      fail($sformatf("write %h=%h pslverr %b, expected %b", address, data, error, expect_error));
    end
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb(1'b0, address, 32'd0, 4'h0, data, error);
    if (error) begin
      fail($sformatf("read %h pslverr", address));
    end
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    read_reg(address, data);
    if (data !== value) begin
      fail($sformatf("read %h = %h, expected %h", address, data, value));
    end
  endtask

  function automatic logic [31:0] command(input int port, input int target, input bit write, input int index);
    return 32'((target << 13) | (int'(write) << 12) | (port << 8) | index);
  endfunction

  task automatic table_write(input int port, input int flow, input logic [15:0] seq, input logic [15:0] offset,
                             input logic [1:0] format, input bit expect_error);
    write_reg(ACC_DATA0, {offset, seq}, 1'b0);
    write_reg(ACC_DATA1, {30'd0, format}, 1'b0);
    write_reg(ACC_CMD, command(port, 0, 1'b1, flow), expect_error);
  endtask

  task automatic table_check(input int port, input int flow, input logic [33:0] value);
    write_reg(ACC_CMD, command(port, 0, 1'b0, flow), 1'b0);
    expect_reg(ACC_DATA0, value[31:0]);
    expect_reg(ACC_DATA1, {30'd0, value[33:32]});
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      read_reg(STATUS, status);
      tries++;
    end while (status[7:4] != 4'hF && tries < 1000);
    if (status[7:4] != 4'hF) begin
      fail("ports never became ready");
    end
  endtask

  // CORE RESET AT A GIVEN DELAY INTO A TABLE WRITE
  task automatic core_reset_during_access(input real delay);
    logic [31:0] unused_data;
    bit error;
    write_reg(ACC_DATA0, {16'd500, 16'd9}, 1'b0);
    write_reg(ACC_DATA1, 32'd1, 1'b0);
    fork
      apb(1'b1, ACC_CMD, command(2, 0, 1'b1, 77), 4'hF, unused_data, error);
      begin
        @(posedge pclk);
        #(delay);
        rst_core_n = 1'b0;
        #(core_reset);
        rst_core_n = 1'b1;
      end
    join
    wait_ready();
    // every entry is closed again after the initialisation
    table_check(2, 77, {2'd3, 32'd0});
  endtask

  // PCLK RESET AT A GIVEN DELAY INTO A TABLE WRITE
  task automatic apb_reset_during_access(input real delay, input logic [15:0] seq);
    logic [31:0] data0;
    logic [31:0] data1;
    table_write(1, 33, 16'd1, 16'd1, 2'd0, 1'b0);
    write_reg(ACC_DATA0, {16'd64, seq}, 1'b0);
    write_reg(ACC_DATA1, 32'd2, 1'b0);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = ACC_CMD;
    apb_pwdata = command(1, 0, 1'b1, 33);
    apb_pstrb = 4'hF;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    #(delay);
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    #60;
    presetn = 1'b1;
    // first transfer right after the reset ends
    expect_reg(CTRL, 32'd0);
    expect_reg(ID, 32'h5250_4101);
    write_reg(ACC_CMD, command(1, 0, 1'b0, 33), 1'b0);
    read_reg(ACC_DATA0, data0);
    read_reg(ACC_DATA1, data1);
    if (!(({data1[1:0], data0} == {2'd2, 16'd64, seq}) || ({data1[1:0], data0} == {2'd0, 16'd1, 16'd1}))) begin
      fail($sformatf("entry after an abandoned write is %h %h", data1, data0));
    end
  endtask

  initial begin
    logic [31:0] data;
    bit error;
    errors = 0;
    checks = 0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    rst_core_n = 1'b0;
    presetn = 1'b0;
    rx_rst_n = '0;
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 10; i++) event_count[p][i] = 0;
    end
    #(core_reset + 100.0);
    rst_core_n = 1'b1;
    presetn = 1'b1;
    rx_rst_n = '1;

    // FIRST TRANSFERS AFTER RESET
    expect_reg(ID, 32'h5250_4101);
    expect_reg(CTRL, 32'd0);
    expect_reg(OPCODE, 32'd0);
    write_reg(ACC_CMD, command(0, 0, 1'b0, 3), 1'b1);
    write_reg(IRQ_STATUS, 32'hFF, 1'b1);
    wait_ready();
    expect_reg(STATUS, 32'hFF);
    if (apb_irq !== 1'b0 || alu_valid !== 4'd0 || rx_tready !== 4'd0 || scan_out !== 40'd0) begin
      fail("outputs not quiet after reset");
    end

    // PLAIN REGISTERS AND BYTE STROBES
    write_reg(OPCODE, 32'h0000_0064, 1'b0);
    expect_reg(OPCODE, 32'h64);
    apb(1'b1, OPCODE, 32'h0000_0011, 4'b1110, data, error);
    expect_reg(OPCODE, 32'h64);
    apb(1'b1, ACC_DATA0, 32'hAABB_CCDD, 4'b0101, data, error);
    apb(1'b1, ACC_DATA0, 32'h1122_3344, 4'b1010, data, error);
    expect_reg(ACC_DATA0, 32'h11BB_33DD);
    write_reg(12'h030, 32'd1, 1'b1);
    apb(1'b0, 12'h030, 32'd0, 4'h0, data, error);
    if (!error || data !== 32'd0) begin
      fail("unmapped read not refused with zero data");
    end
    apb(1'b0, 12'h006, 32'd0, 4'h0, data, error);
    if (!error) begin
      fail("unaligned read not refused");
    end

    // TABLE ACCESS
    for (int p = 0; p < 4; p++) begin
      table_write(p, 10 + p, 16'(100 + p), 16'(37 * p + 5), 2'(p % 3), 1'b0);
    end
    for (int p = 0; p < 4; p++) begin
      table_check(p, 10 + p, {2'(p % 3), 16'(37 * p + 5), 16'(100 + p)});
      table_check(p, 200, {2'd3, 32'd0});
    end

    // REFUSED COMMANDS
    write_reg(CTRL, 32'h5, 1'b0);
    repeat (3) @(posedge pclk);
    table_write(0, 10, 16'd1, 16'd1, 2'd0, 1'b1);
    write_reg(ACC_CMD, command(2, 0, 1'b0, 10), 1'b1);
    write_reg(ACC_CMD, command(1, 0, 1'b0, 11), 1'b0);
    write_reg(ACC_CMD, command(1, 1, 1'b0, 10), 1'b1);
    write_reg(ACC_CMD, command(1, 1, 1'b1, 3), 1'b1);
    write_reg(ACC_CMD, command(1, 2, 1'b0, 0), 1'b1);
    write_reg(ACC_CMD, command(1, 3, 1'b0, 0), 1'b1);
    write_reg(CTRL, 32'h0, 1'b0);
    repeat (3) @(posedge pclk);
    table_check(0, 10, {2'd0, 16'd5, 16'd100});

    // COUNTER READS UNDER LOAD
    set_events(1'b1);
    for (int n = 0; n < 60; n++) begin
      int port;
      int index;
      port = $urandom_range(0, 3);
      index = $urandom_range(0, 9);
      write_reg(ACC_CMD, command(port, 1, 1'b0, index), 1'b0);
      read_reg(ACC_DATA0, data);
      if (data !== snapshot[port][index]) begin
        fail($sformatf("port %0d counter %0d read %0d, expected %0d", port, index, data, snapshot[port][index]));
      end
    end

    // INTERRUPTS
    read_reg(IRQ_STATUS, data);
    if (data !== 32'hFF) begin
      fail($sformatf("IRQ_STATUS %h after events on every port", data));
    end
    if (apb_irq !== 1'b0) begin
      fail("apb_irq without an enable");
    end
    write_reg(IRQ_ENABLE, 32'h10, 1'b0);
    repeat (2) @(posedge pclk);
    if (apb_irq !== 1'b1) begin
      fail("apb_irq not raised");
    end
    set_events(1'b0);
    repeat (2) @(posedge pclk);
    write_reg(IRQ_STATUS, 32'h1F, 1'b0);
    expect_reg(IRQ_STATUS, 32'hE0);
    repeat (2) @(posedge pclk);
    if (apb_irq !== 1'b0) begin
      fail("apb_irq not cleared");
    end
    apb(1'b1, IRQ_STATUS, 32'hFF, 4'h0, data, error);
    expect_reg(IRQ_STATUS, 32'hE0);
    write_reg(IRQ_STATUS, 32'hFF, 1'b0);
    expect_reg(IRQ_STATUS, 32'h00);
    write_reg(IRQ_ENABLE, 32'h0, 1'b0);

    // CORE RESET ALONE, ACROSS THE HANDSHAKE
    write_reg(CTRL, 32'h8, 1'b0);
    for (real delay = 0.0; delay < 40.0 * core_period; delay += 0.7 * core_period) begin
      core_reset_during_access(delay);
    end
    expect_reg(CTRL, 32'h8);
    write_reg(CTRL, 32'h0, 1'b0);

    // ACCESS IN THE FIRST CYCLES AFTER A CORE RESET
    rst_core_n = 1'b0;
    #(core_reset);
    rst_core_n = 1'b1;
    write_reg(ACC_CMD, command(0, 1, 1'b0, 0), 1'b1);
    read_reg(STATUS, data);
    if (data[7:4] !== 4'h0) begin
      fail("ports ready while the tables initialise");
    end
    wait_ready();
    write_reg(ACC_CMD, command(0, 1, 1'b0, 0), 1'b0);

    // PCLK RESET ALONE, ACROSS THE HANDSHAKE
    for (real delay = 0.0; delay < 40.0; delay += 0.9) begin
      apb_reset_during_access(delay, 16'(delay * 10.0));
    end

    // BOTH RESETS TOGETHER
    write_reg(CTRL, 32'hF, 1'b0);
    rst_core_n = 1'b0;
    presetn = 1'b0;
    #(core_reset + 60.0);
    rst_core_n = 1'b1;
    presetn = 1'b1;
    expect_reg(CTRL, 32'h0);
    wait_ready();
    table_check(3, 13, {2'd3, 32'd0});

    $display("APB transfers %0d", checks);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
      $finish;
    end else begin
      $display("0 passed, 1 failed (%0d errors)", errors);
      $fatal(1, "top test failed");
    end
  end

endmodule
