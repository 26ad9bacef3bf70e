`timescale 1ns/1ps

module rpa_tb;
  import rpa_ref_pkg::*;
  import rpa_tb_pkg::*;

  localparam int PORTS = 4;
  localparam int OPCODE = 'h64;
  localparam int INITIAL_CREDITS = 16;
  localparam int CACHE_DEPTH = 4;
  localparam bit [31:0] BLOCK_ID = 32'h5250_4103;
  localparam real RX_PERIOD_NS = 1.28;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real CORE_RESET_NS = 16.0;
  localparam real RX_RESET_NS = 16.0;
  localparam real APB_RESET_NS = 60.0;

  // Inputs change this long after the edge that launches them, so that no
  // register behind a clock multiplexer or clock gate can take them early.
  localparam real DRIVE_NS = 0.05;

  // The power-up reset reaches every register within two edges of the
  // slowest clock (pclk). Until then the state is undefined, so neither the
  // RTL assertions nor the ALU words are judged.
  localparam real POWER_UP_NS = 30.0;

  // REGISTER MAP
  localparam bit [11:0] REG_ID = 'h000;
  localparam bit [11:0] REG_CTRL = 'h004;
  localparam bit [11:0] REG_OPCODE = 'h008;
  localparam bit [11:0] REG_STATUS = 'h00C;
  localparam bit [11:0] REG_IRQ_STATUS = 'h010;
  localparam bit [11:0] REG_IRQ_ENABLE = 'h014;
  localparam bit [11:0] REG_ACC_CMD = 'h020;
  localparam bit [11:0] REG_ACC_DATA0 = 'h024;
  localparam bit [11:0] REG_ACC_DATA1 = 'h028;
  localparam int TARGET_TABLE = 0;
  localparam int TARGET_COUNTER = 1;

  // CLOCKS AND RESETS
  real period_ns = 1.0;
  logic clk_core = 0;
  logic pclk = 0;
  logic scan_clk = 0;
  logic rx_clk [PORTS] = '{default: 0};
  logic rst_core_n = 0;
  logic rx_rst_n [PORTS] = '{default: 0};
  logic presetn = 0;

  // MAC STREAMS
  logic [255:0] rx_tdata [PORTS] = '{default: '0};
  logic [31:0] rx_tkeep [PORTS] = '{default: '0};
  logic rx_tlast [PORTS] = '{default: 0};
  logic rx_tvalid [PORTS] = '{default: 0};
  logic rx_tready [PORTS];

  // ALU LINKS
  logic alu_valid [PORTS];
  logic [255:0] alu_data [PORTS];
  logic [7:0] alu_flow [PORTS];
  logic [10:0] alu_offset [PORTS];
  logic [1:0] alu_format [PORTS];
  logic alu_last [PORTS];
  logic alu_error [PORTS];
  logic [5:0] alu_byte_count [PORTS];
  logic alu_credit [PORTS];
  logic [PORTS-1:0] credit_drive = '0;

  // APB
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;

  // TEST PINS
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  rpa_top dut (
    .clk_core        (clk_core),
    .rx0_clk         (rx_clk[0]),
    .rx1_clk         (rx_clk[1]),
    .rx2_clk         (rx_clk[2]),
    .rx3_clk         (rx_clk[3]),
    .pclk            (pclk),
    .scan_clk        (scan_clk),
    .rst_core_n      (rst_core_n),
    .rx0_rst_n       (rx_rst_n[0]),
    .rx1_rst_n       (rx_rst_n[1]),
    .rx2_rst_n       (rx_rst_n[2]),
    .rx3_rst_n       (rx_rst_n[3]),
    .presetn         (presetn),
    .rx0_tdata       (rx_tdata[0]),
    .rx0_tkeep       (rx_tkeep[0]),
    .rx0_tlast       (rx_tlast[0]),
    .rx0_tvalid      (rx_tvalid[0]),
    .rx0_tready      (rx_tready[0]),
    .rx1_tdata       (rx_tdata[1]),
    .rx1_tkeep       (rx_tkeep[1]),
    .rx1_tlast       (rx_tlast[1]),
    .rx1_tvalid      (rx_tvalid[1]),
    .rx1_tready      (rx_tready[1]),
    .rx2_tdata       (rx_tdata[2]),
    .rx2_tkeep       (rx_tkeep[2]),
    .rx2_tlast       (rx_tlast[2]),
    .rx2_tvalid      (rx_tvalid[2]),
    .rx2_tready      (rx_tready[2]),
    .rx3_tdata       (rx_tdata[3]),
    .rx3_tkeep       (rx_tkeep[3]),
    .rx3_tlast       (rx_tlast[3]),
    .rx3_tvalid      (rx_tvalid[3]),
    .rx3_tready      (rx_tready[3]),
    .alu0_valid      (alu_valid[0]),
    .alu0_data       (alu_data[0]),
    .alu0_flow       (alu_flow[0]),
    .alu0_offset     (alu_offset[0]),
    .alu0_format     (alu_format[0]),
    .alu0_last       (alu_last[0]),
    .alu0_error      (alu_error[0]),
    .alu0_byte_count (alu_byte_count[0]),
    .alu0_credit     (alu_credit[0]),
    .alu1_valid      (alu_valid[1]),
    .alu1_data       (alu_data[1]),
    .alu1_flow       (alu_flow[1]),
    .alu1_offset     (alu_offset[1]),
    .alu1_format     (alu_format[1]),
    .alu1_last       (alu_last[1]),
    .alu1_error      (alu_error[1]),
    .alu1_byte_count (alu_byte_count[1]),
    .alu1_credit     (alu_credit[1]),
    .alu2_valid      (alu_valid[2]),
    .alu2_data       (alu_data[2]),
    .alu2_flow       (alu_flow[2]),
    .alu2_offset     (alu_offset[2]),
    .alu2_format     (alu_format[2]),
    .alu2_last       (alu_last[2]),
    .alu2_error      (alu_error[2]),
    .alu2_byte_count (alu_byte_count[2]),
    .alu2_credit     (alu_credit[2]),
    .alu3_valid      (alu_valid[3]),
    .alu3_data       (alu_data[3]),
    .alu3_flow       (alu_flow[3]),
    .alu3_offset     (alu_offset[3]),
    .alu3_format     (alu_format[3]),
    .alu3_last       (alu_last[3]),
    .alu3_error      (alu_error[3]),
    .alu3_byte_count (alu_byte_count[3]),
    .alu3_credit     (alu_credit[3]),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .apb_irq         (apb_irq),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // BENCH STATE
  string test_name;
  rpa_scoreboard scoreboard [PORTS];
  rpa_mac mac [PORTS];
  rpa_alu alu [PORTS];
  rpa_random random;
  longint core_cycle = 0;
  longint last_word_cycle = 0;
  bit core_held = 0;                   // link must stay idle
  bit [PORTS-1:0] awaiting_credit = '0;  // out of a core reset, no credit granted since
  bit powered_up = 0;
  int sender_seq [PORTS][NUM_FLOWS];
  bit sender_open [PORTS][NUM_FLOWS];
  int sender_format [PORTS][NUM_FLOWS];
  int next_id [PORTS] = '{default: 0};
  bit background [PORTS] = '{default: 0};
  bit background_observable = 1;
  int background_flows [PORTS][$];
  bit core_pause = 0;                  // clk_core gives no rising edge while set

  // CLOCK GENERATION
  initial begin
    $timeformat(-9, 3, " ns", 0);
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clk_core period %0.3f ns", period_ns);
    end
    random = new(64'h5250_4101);
    for (int p = 0; p < PORTS; p++) begin
      for (int flow = 0; flow < NUM_FLOWS; flow++) begin
        sender_seq[p][flow] = 0;
        sender_open[p][flow] = 0;
        sender_format[p][flow] = 0;
      end
      scoreboard[p] = new(p);
      scoreboard[p].model.opcode = OPCODE;
      mac[p] = new(p, scoreboard[p]);
      alu[p] = new(p);
      alu[p].reset_begin();
    end
    $assertoff;
    fork
      begin
        #(POWER_UP_NS);
        powered_up = 1;
        core_held = !rst_core_n;
        $asserton;
      end
      #0.5 forever begin
        #(period_ns / 2.0);
        if (clk_core || !core_pause) begin
          clk_core = ~clk_core;
        end else begin
          // Held low from its last falling edge until the run clears
          // core_pause, then a whole low phase before it rises again.
          wait (!core_pause);
          #(period_ns / 2.0);
          clk_core = 1;
        end
      end
      #0.31 forever #(RX_PERIOD_NS / 2.0) rx_clk[0] = ~rx_clk[0];
      #0.57 forever #(RX_PERIOD_NS / 2.0) rx_clk[1] = ~rx_clk[1];
      #0.83 forever #(RX_PERIOD_NS / 2.0) rx_clk[2] = ~rx_clk[2];
      #1.09 forever #(RX_PERIOD_NS / 2.0) rx_clk[3] = ~rx_clk[3];
      #2.2 forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
      #3.1 forever #(5.0) scan_clk = ~scan_clk;
    join_none
  end

  // MAC SIDE
  for (genvar p = 0; p < PORTS; p++) begin : mac_side
    always @(posedge rx_clk[p]) begin
      if (mac[p] != null) begin
        mac[p].clock(rx_tready[p], $realtime);
        rx_tvalid[p] <= #(DRIVE_NS) mac[p].valid;
        rx_tdata[p] <= #(DRIVE_NS) mac[p].data;
        rx_tkeep[p] <= #(DRIVE_NS) mac[p].keep;
        rx_tlast[p] <= #(DRIVE_NS) mac[p].last;
      end
    end
  end

  // RECEIVE READY AFTER A RESET
  // Out of reset, with the tables ready and fewer beats taken than the FIFO
  // holds, rx_tready has no reason to fall again once it has risen.
  for (genvar p = 0; p < PORTS; p++) begin : ready_watch
    bit watching = 1;
    bit rose = 0;
    int taken = 0;

    always @(posedge rx_clk[p]) begin
      if (!rx_rst_n[p] || !rst_core_n) begin
        watching = 1;
        rose = 0;
        taken = 0;
      end else if (watching && powered_up) begin
        if (rx_tready[p] === 1'b1) begin
          rose = 1;
        end else if (rose) begin
          fail($sformatf("port %0d: rx_tready fell after a reset with %0d beats taken", p, taken));
          watching = 0;
        end
        if (rx_tvalid[p] && rx_tready[p] === 1'b1) begin
          taken++;
        end
        if (taken >= 6) begin
          watching = 0;
        end
      end
    end
  end

  // ALU SIDE
  always @(posedge clk_core) begin
    rpa_word word;
    logic [PORTS-1:0] credit_next;

    core_cycle++;
    for (int p = 0; p < PORTS; p++) begin
      if (alu_valid[p] && powered_up) begin
        if (core_held) begin
          fail($sformatf("port %0d: aluP_valid high while the core is in reset", p));
        end else if (awaiting_credit[p]) begin
          fail($sformatf("port %0d: aluP_valid high after a core reset before any credit", p));
        end
        word = new();
        word.data = alu_data[p];
        word.flow = alu_flow[p];
        word.offset = alu_offset[p];
        word.format = alu_format[p];
        word.last = alu_last[p];
        word.error = alu_error[p];
        word.byte_count = alu_byte_count[p];
        last_word_cycle = core_cycle;
        alu[p].word_seen();
        scoreboard[p].observe(word);
      end
      credit_next[p] = alu[p] != null ? alu[p].credit() : 1'b0;
      if (credit_next[p] && !alu[p].in_reset) begin
        awaiting_credit[p] = 0;
      end
    end

    // A delayed assignment inside the loop would take its index when it
    // lands, so the credits move as one vector.
    credit_drive <= #(DRIVE_NS) credit_next;
  end

  for (genvar p = 0; p < PORTS; p++) begin : credit_lines
    assign alu_credit[p] = credit_drive[p];
  end

  // WATCHDOG
  initial begin
    real limit_us = 200.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.1f us", test_name, limit_us));
    finish_bench();
  end

  // WAITS
  // Event controls take a constant index, so each port's edge is named.
  task automatic rx_edge(int port);
    case (port)
      0: @(posedge rx_clk[0]);
      1: @(posedge rx_clk[1]);
      2: @(posedge rx_clk[2]);
      default: @(posedge rx_clk[3]);
    endcase
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_sent(int port);
    while (mac[port].busy()) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_all_sent();
    for (int p = 0; p < PORTS; p++) begin
      wait_sent(p);
    end
  endtask

  task automatic wait_link_quiet(int quiet_cycles);
    while (core_cycle - last_word_cycle < quiet_cycles) begin
      @(posedge clk_core);
    end
  endtask

  // Every queued packet has gone and every word has come out and been matched.
  task automatic drain();
    wait_all_sent();
    core_cycles(20);
    wait_link_quiet(150);
    for (int p = 0; p < PORTS; p++) begin
      scoreboard[p].settle();
    end
  endtask

  // APB
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              input logic [3:0] strobe, output logic [31:0] read_data, output bit error);
    int cycles = 0;

    @(posedge pclk);
    apb_psel <= #(DRIVE_NS) 1;
    apb_penable <= #(DRIVE_NS) 0;
    apb_pwrite <= #(DRIVE_NS) write;
    apb_paddr <= #(DRIVE_NS) address;
    apb_pwdata <= #(DRIVE_NS) write ? write_data : 32'h0;
    apb_pstrb <= #(DRIVE_NS) write ? strobe : 4'h0;
    @(posedge pclk);
    apb_penable <= #(DRIVE_NS) 1;
    forever begin
      @(posedge pclk);
      if (apb_pready) begin
        break;
      end
      cycles++;

      // A slave that holds pready low this long will not recover, so end the run.
      if (cycles > 100) begin
        fail($sformatf("APB access to 0x%03h never completed", address));
        finish_bench();
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= #(DRIVE_NS) 0;
    apb_penable <= #(DRIVE_NS) 0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error,
                           input logic [3:0] strobe = 4'hF);
    logic [31:0] unused;
    apb_transfer(1, address, data, strobe, unused, error);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    apb_transfer(0, address, 32'h0, 4'h0, data, error);
  endtask

  task automatic apb_write_ok(input logic [11:0] address, input logic [31:0] data);
    bit error;
    apb_write(address, data, error);
    check(!error, $sformatf("APB write of 0x%08h to 0x%03h ended with pslverr", data, address));
  endtask

  task automatic apb_read_ok(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_read(address, data, error);
    check(!error, $sformatf("APB read of 0x%03h ended with pslverr", address));
  endtask

  function automatic logic [31:0] access_command(int port, int index, bit write, int target);
    return {17'h0, 2'(target), write, 2'b00, 2'(port), 8'(index)};
  endfunction

  task automatic table_read(input int port, input int flow, output int seq, output int offset,
                            output int format, output bit error);
    logic [31:0] data;
    bit read_error;

    apb_write(REG_ACC_CMD, access_command(port, flow, 0, TARGET_TABLE), error);
    seq = 0;
    offset = 0;
    format = 0;
    if (error) begin
      return;
    end
    apb_read(REG_ACC_DATA0, data, read_error);
    seq = data[15:0];
    offset = data[31:16];
    apb_read(REG_ACC_DATA1, data, read_error);
    format = data[1:0];
  endtask

  task automatic table_write(input int port, input int flow, input int seq, input int offset,
                             input int format, output bit error);
    apb_write(REG_ACC_DATA0, {16'(offset), 16'(seq)}, error);
    apb_write(REG_ACC_DATA1, 32'(format), error);
    apb_write(REG_ACC_CMD, access_command(port, flow, 1, TARGET_TABLE), error);
  endtask

  task automatic counter_read(input int port, input int index, output logic [31:0] value, output bit error);
    bit read_error;

    value = 0;
    apb_write(REG_ACC_CMD, access_command(port, index, 0, TARGET_COUNTER), error);
    if (!error) begin
      apb_read(REG_ACC_DATA0, value, read_error);
    end
  endtask

  // Table entry over APB against the model. The port must be disabled and idle.
  task automatic check_table(int port, int flow);
    int seq;
    int offset;
    int format;
    bit error;
    rpa_port_model model = scoreboard[port].model;

    table_read(port, flow, seq, offset, format, error);
    check(!error, $sformatf("port %0d flow %0d: table read refused", port, flow));
    if (!error && (seq != model.table_seq[flow] || offset != model.table_offset[flow]
                   || format != model.table_format[flow])) begin
      fail($sformatf("port %0d flow %0d: table holds seq %0d offset %0d format %0d, model seq %0d offset %0d format %0d",
                     port, flow, seq, offset, format, model.table_seq[flow], model.table_offset[flow],
                     model.table_format[flow]));
    end
  endtask

  // Counters over APB against the model. Packets lost in a reset or enable
  // window may or may not appear in a drop counter, but only in one that
  // their loss allows.
  task automatic check_counters(int port);
    logic [31:0] value;
    bit error;
    longint unsigned expected;
    int slack;
    int allowed;
    int extra = 0;
    string undecided = "";

    scoreboard[port].settle();
    slack = scoreboard[port].ambiguous;
    if (slack > 0) begin
      undecided = $sformatf(" (%0d packets undecided, none of them may count here)", slack);
    end
    for (int index = 0; index < NUM_COUNTERS; index++) begin
      counter_read(port, index, value, error);
      expected = scoreboard[port].model.counter[index];
      allowed = scoreboard[port].lost_reasons[index];
      check(!error, $sformatf("port %0d: counter %s read refused", port, counter_name(index)));
      if (index == PKT_DONE || index == LENGTH_ERROR || allowed == 0) begin
        check(value == 32'(expected), $sformatf("port %0d: counter %s reads %0d, model %0d%s",
                                                port, counter_name(index), value, expected, undecided));
      end else begin
        check(value >= 32'(expected) && value <= 32'(expected + allowed),
              $sformatf("port %0d: counter %s reads %0d, model %0d with %0d undecided packets that may count here",
                        port, counter_name(index), value, expected, allowed));
        extra += int'(value - 32'(expected));
      end
    end
    check(extra <= slack, $sformatf("port %0d: %0d drops counted beyond the model, %0d packets undecided",
                                    port, extra, slack));
  endtask

  task automatic check_interrupts();
    logic [31:0] status;
    logic [7:0] expected;

    apb_read_ok(REG_IRQ_STATUS, status);
    for (int p = 0; p < PORTS; p++) begin
      expected[p] = scoreboard[p].model.irq_length;
      expected[4 + p] = scoreboard[p].model.irq_sequence;
      if (scoreboard[p].lost_reasons[DROP_SEQUENCE] == 0) begin
        check(status[4 + p] == expected[4 + p],
              $sformatf("port %0d: sequence drop flag %0d, model %0d", p, status[4 + p], expected[4 + p]));
      end
      if (scoreboard[p].lost_reasons[DROP_SHORT] == 0) begin
        check(status[p] == expected[p],
              $sformatf("port %0d: length error flag %0d, model %0d", p, status[p], expected[p]));
      end else begin
        // A lost frame may have been dropped as short, which also sets the length flag.
        check(status[p] || !expected[p],
              $sformatf("port %0d: length error flag %0d, model %0d", p, status[p], expected[p]));
      end
    end
  endtask

  task automatic clear_interrupts();
    apb_write_ok(REG_IRQ_STATUS, 32'hFF);
    for (int p = 0; p < PORTS; p++) begin
      scoreboard[p].model.irq_length = 0;
      scoreboard[p].model.irq_sequence = 0;
    end
  endtask

  task automatic wait_status(logic [7:0] mask, logic [7:0] value, string what);
    logic [31:0] status;
    bit error;

    for (int attempt = 0; attempt < 200; attempt++) begin
      apb_read(REG_STATUS, status, error);
      if (!error && (status[7:0] & mask) == value) begin
        return;
      end
    end
    fail($sformatf("STATUS never showed %s (last 0x%02h)", what, status[7:0]));
  endtask

  // PORT ENABLE
  // Packets that start near a change of CTRL may or may not be dropped.
  task automatic set_enable(logic [3:0] enable);
    for (int p = 0; p < PORTS; p++) begin
      mac[p].enable_state = ENABLE_UNKNOWN;
      scoreboard[p].enable_window($realtime - 40.0);
      if (mac[p].assembling != null) begin
        mac[p].assembling.may_lose = 1;
        mac[p].assembling.may_disable = 1;
      end
    end
    apb_write_ok(REG_CTRL, {28'h0, enable});
    #60.0;
    for (int p = 0; p < PORTS; p++) begin
      mac[p].enable_state = enable[p] ? ENABLE_ON : ENABLE_OFF;
    end
  endtask

  task automatic set_opcode(int opcode);
    apb_write_ok(REG_OPCODE, 32'(opcode));
    for (int p = 0; p < PORTS; p++) begin
      scoreboard[p].model.opcode = opcode;
    end
  endtask

  // RESETS
  task automatic grant_credits(int delay_cycles);
    core_cycles(delay_cycles);
    for (int p = 0; p < PORTS; p++) begin
      alu[p].grant(INITIAL_CREDITS);
    end
  endtask

  task automatic core_reset_begin();
    rst_core_n = 0;
    for (int p = 0; p < PORTS; p++) begin
      mac[p].reset_begin(0);
      alu[p].reset_begin();
      scoreboard[p].core_reset_begin();
      for (int flow = 0; flow < NUM_FLOWS; flow++) begin
        sender_open[p][flow] = 0;
      end
    end
    fork
      begin
        #6.0;
        if (!rst_core_n) begin
          core_held = 1;
        end
      end
    join_none
  endtask

  // The ALU grants its buffers 20 cycles after the release, and one extra
  // pulse in the first cycle may or may not count.
  task automatic core_reset_end(bit early_pulse);
    rst_core_n = 1;
    core_held = 0;
    awaiting_credit = '1;
    for (int p = 0; p < PORTS; p++) begin
      scoreboard[p].core_reset_end();
      alu[p].reset_end();
      if (early_pulse) begin
        alu[p].owed = 1;
        alu[p].maybe = 1;
        alu[p].granted = -1;
      end
    end
    fork
      grant_credits(20);
    join_none
  endtask

  task automatic receive_reset_begin(int port);
    rx_rst_n[port] = 0;
    mac[port].reset_begin(1);
  endtask

  // The APB reset disables every port. A packet that the parser has started
  // finishes against the opcode that the port held, and a later one is
  // dropped as DROP_DISABLED, so nothing else may count a packet of the window.
  // Once 16 beats of a packet are taken, more than the receive FIFO holds, its
  // first beat has reached the parser.
  task automatic apb_reset_begin();
    presetn = 0;
    for (int p = 0; p < PORTS; p++) begin
      mac[p].enable_state = ENABLE_UNKNOWN;
      scoreboard[p].enable_window($realtime - 40.0);
      if (mac[p].assembling != null && (mac[p].assembling.frame.bytes.size() < 16 * WORD_BYTES
                                        || mac[p].assembling.first_time >= $realtime - 40.0)) begin
        mac[p].assembling.may_lose = 1;
        mac[p].assembling.may_disable = 1;
      end
    end
  endtask

  // The APB reset also returns OPCODE to zero, so a run rewrites it before it
  // enables the ports again. The model keeps the old opcode, which the ports
  // also keep until they are disabled and idle. Packets that start from here
  // on see every port disabled.
  task automatic apb_reset_end();
    presetn = 1;
    for (int p = 0; p < PORTS; p++) begin
      mac[p].enable_state = ENABLE_OFF;
    end
  endtask

  task automatic start_block();
    logic [31:0] data;

    #100.0;
    presetn = 1;
    for (int p = 0; p < PORTS; p++) begin
      rx_rst_n[p] = 1;
    end
    core_reset_end(0);
    apb_read_ok(REG_ID, data);
    check(data == BLOCK_ID, $sformatf("ID reads 0x%08h", data));
    set_opcode(OPCODE);
    wait_status(8'hF0, 8'hF0, "every port ready");
    set_enable(4'hF);

    // The write side drops the first packet after its reset.
    for (int p = 0; p < PORTS; p++) begin
      send(p, make_packet(p, 255, 0, FORMAT_FP8, 1, 1, 4, 0));
    end
    wait_all_sent();
    core_cycles(50);
  endtask

  // PACKETS
  function automatic void set_stack(rpa_packet packet, int stack);
    packet.tags.delete();
    case (stack % 7)
      1: packet.tags.push_back('h8100);
      2: packet.tags.push_back('h88A8);
      3: begin packet.tags.push_back('h8100); packet.tags.push_back('h8100); end
      4: begin packet.tags.push_back('h8100); packet.tags.push_back('h88A8); end
      5: begin packet.tags.push_back('h88A8); packet.tags.push_back('h8100); end
      6: begin packet.tags.push_back('h88A8); packet.tags.push_back('h88A8); end
      default: ;
    endcase
    packet.ip_version = stack >= 7 ? 6 : 4;
  endfunction

  function automatic rpa_packet make_packet(int port, int flow, int seq, int format, bit first, bit last,
                                            int claimed, int stack);
    rpa_packet packet = new();
    packet.port = port;
    packet.id = next_id[port]++;
    packet.flow = flow;
    packet.seq = seq & 'hFFFF;
    packet.format = format;
    packet.first = first;
    packet.last = last;
    packet.claimed = claimed;
    packet.opcode = OPCODE;
    set_stack(packet, stack);
    return packet;
  endfunction

  function automatic int round_claimed(int claimed, int format);
    int size = element_bytes(format);
    claimed = claimed - claimed % size;
    return claimed < size ? size : claimed;
  endfunction

  // Next packet of a flow as its sender sees it. A closed flow opens with the first flag.
  function automatic rpa_packet flow_packet(int port, int flow, int claimed, bit last, int stack,
                                            int new_format = -1);
    rpa_packet packet;
    bit first = !sender_open[port][flow];

    if (first) begin
      sender_format[port][flow] = new_format >= 0 ? new_format : random.range(0, 2);
      sender_seq[port][flow] = random.range(0, 'hFFFF);
      sender_open[port][flow] = 1;
    end
    packet = make_packet(port, flow, sender_seq[port][flow], sender_format[port][flow], first, last,
                         round_claimed(claimed, sender_format[port][flow]), stack);
    sender_seq[port][flow] = (sender_seq[port][flow] + 1) & 'hFFFF;
    if (last) begin
      sender_open[port][flow] = 0;
    end
    return packet;
  endfunction

  // Senders follow the model after a disturbance that left flows undecided.
  function automatic void resync_senders(int port);
    rpa_port_model model = scoreboard[port].model;
    for (int flow = 0; flow < NUM_FLOWS; flow++) begin
      sender_open[port][flow] = model.table_format[flow] != FORMAT_NONE;
      sender_seq[port][flow] = model.table_seq[flow];
      sender_format[port][flow] = model.table_format[flow];
    end
  endfunction

  function automatic void send(int port, rpa_packet packet);
    mac[port].send(packet);
  endfunction

  function automatic int payload_size();
    int pick = random.range(0, 99);
    if (pick < 35) begin
      return random.range(1, 60);
    end else if (pick < 65) begin
      return random.range(61, 512);
    end else if (pick < 90) begin
      return random.range(513, 2048);
    end
    return random.range(2049, MAX_PAYLOAD);
  endfunction

  // Random packet of the port's background flows. An observable packet always
  // leaves a word when it is merged, which lets the scoreboard settle packets
  // that a reset or a disable may have removed.
  function automatic rpa_packet random_packet(int port, bit observable, int size_limit);
    int flow = background_flows[port][random.range(0, background_flows[port].size() - 1)];
    int claimed = payload_size();
    bit last = random.chance(12);
    if (claimed > size_limit) begin
      claimed = random.range(1, size_limit);
    end
    if (observable && !last && claimed < 64) begin
      claimed = random.range(64, 200);
    end
    return flow_packet(port, flow, claimed, last, random.range(0, 13));
  endfunction

  task automatic background_traffic(int port, int size_limit);
    while (background[port]) begin
      if (mac[port].queue.size() < 2) begin
        send(port, random_packet(port, background_observable, size_limit));
      end
      rx_edge(port);
    end
  endtask

  task automatic start_background(int size_limit);
    for (int p = 0; p < PORTS; p++) begin
      background[p] = 1;
    end
    for (int p = 0; p < PORTS; p++) begin
      fork
        automatic int port = p;
        background_traffic(port, size_limit);
      join_none
    end
  endtask

  task automatic stop_background();
    for (int p = 0; p < PORTS; p++) begin
      background[p] = 0;
    end
    core_cycles(4);
  endtask

  // Withholds credits until the ALU has taken every credit of the port, then for hold_cycles more.
  task automatic starve_credits(int port, int hold_cycles);
    int start = alu[port].received;
    int timeout = 0;

    alu[port].withhold = 1;
    while (alu[port].received - start < INITIAL_CREDITS && timeout < 5000) begin
      @(posedge clk_core);
      timeout++;
    end
    check(timeout < 5000, $sformatf("port %0d: credits never ran out", port));
    core_cycles(hold_cycles);
    alu[port].withhold = 0;
  endtask

  // RESULTS
  task automatic finish_bench();
    for (int p = 0; p < PORTS; p++) begin
      $display("port %0d: words %0d, packets whole %0d, cut %0d, dropped %0d, lost %0d, void %0d, dropped at write side %0d",
               p, scoreboard[p].words_checked, scoreboard[p].packets_whole, scoreboard[p].packets_cut,
               scoreboard[p].packets_dropped, scoreboard[p].packets_lost, scoreboard[p].packets_truncated,
               mac[p].packets_dropped);
    end
    if (failures > failure_print_limit) begin
      $display("%0d further errors not shown", failures - failure_print_limit);
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", failures, test_name);
    end
    $finish;
  endtask

  // RUNS
  // Sixteen flows a port, payloads from the minimum to 4 KB, credits at once.
  task automatic run_workload();
    int figure = 1000;
    int permille;
    longint start_cycle;

    start_block();
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 16; k++) begin
        background_flows[p].push_back(16 * k + p + 1);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      mac[p].measuring = 1;
      send(p, flow_packet(p, background_flows[p][0], MAX_PAYLOAD, 0, 3));
      send(p, flow_packet(p, background_flows[p][1], 1, 0, 0, FORMAT_FP8));
      for (int index = 0; index < 320; index++) begin
        send(p, random_packet(p, 0, MAX_PAYLOAD));
      end
    end
    start_cycle = core_cycle;
    wait_all_sent();
    for (int p = 0; p < PORTS; p++) begin
      mac[p].measuring = 0;
    end
    drain();
    $display("FIGURE cycles %0d", core_cycle - start_cycle);
    for (int p = 0; p < PORTS; p++) begin
      check_counters(p);
      check(scoreboard[p].model.counter[PKT_DONE] == 322,
            $sformatf("port %0d: %0d packets done of 322", p, scoreboard[p].model.counter[PKT_DONE]));
    end
    check_interrupts();
    for (int p = 0; p < PORTS; p++) begin
      permille = int'(mac[p].accepted * 1000 / mac[p].offered);
      $display("port %0d: %0d beats accepted of %0d offered", p, mac[p].accepted, mac[p].offered);
      if (permille < figure) begin
        figure = permille;
      end
    end
    $display("FIGURE rx_accept_permille %0d", figure);
    check(figure >= 1000, $sformatf("accepted %0d beats per thousand offered, goal 1000", figure));
  endtask

  // Minimum packets cycling among four flows must never see rx_tready low.
  task automatic run_min_flows();
    start_block();
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 4; k++) begin
        send(p, flow_packet(p, 100 + k, random.range(1, 30), 0, 0, FORMAT_FP8));
      end
    end
    wait_all_sent();
    core_cycles(100);
    for (int p = 0; p < PORTS; p++) begin
      mac[p].measuring = 1;
    end
    for (int index = 0; index < 600; index++) begin
      for (int p = 0; p < PORTS; p++) begin
        send(p, flow_packet(p, 100 + index % 4, random.range(1, 30), 0, 0));
      end
    end
    wait_all_sent();
    for (int p = 0; p < PORTS; p++) begin
      mac[p].measuring = 0;
      $display("port %0d: rx_tready low in %0d of %0d receive cycles with a beat offered",
               p, mac[p].ready_low, mac[p].offered);
      check(mac[p].ready_low == 0, $sformatf("port %0d: rx_tready low in %0d cycles of minimum traffic at depth %0d",
                                             p, mac[p].ready_low, CACHE_DEPTH));
      check(mac[p].accepted == 1800, $sformatf("port %0d: %0d beats accepted of 1800", p, mac[p].accepted));
    end

    // Five-beat packets at line rate leave lookups 6 to 7 cycles apart, past
    // the point where the spacing count saturates.
    wait_all_sent();
    core_cycles(100);
    for (int p = 0; p < PORTS; p++) begin
      mac[p].measuring = 1;
      mac[p].offered = 0;
      mac[p].accepted = 0;
      mac[p].ready_low = 0;
    end
    for (int index = 0; index < 400; index++) begin
      for (int p = 0; p < PORTS; p++) begin
        send(p, flow_packet(p, 100 + index % 4, random.range(63, 94), 0, 0));
      end
    end
    wait_all_sent();
    for (int p = 0; p < PORTS; p++) begin
      mac[p].measuring = 0;
      $display("port %0d: rx_tready low in %0d of %0d receive cycles with a five-beat packet offered",
               p, mac[p].ready_low, mac[p].offered);
      check(mac[p].ready_low == 0, $sformatf("port %0d: rx_tready low in %0d cycles of five-beat traffic",
                                             p, mac[p].ready_low));
      check(mac[p].accepted == 2000, $sformatf("port %0d: %0d beats accepted of 2000", p, mac[p].accepted));
    end
    drain();
    for (int p = 0; p < PORTS; p++) begin
      check_counters(p);
    end
  endtask

  // Packet of a flow with the flow's next sequence number, leaving the sender as it was.
  function automatic rpa_packet fault_packet(int port, int flow, int fault, int claimed, int stack);
    rpa_packet packet = make_packet(port, flow, sender_seq[port][flow], sender_format[port][flow], 0, 0,
                                    claimed, stack);
    packet.fault = fault;
    return packet;
  endfunction

  // Every header stack and every drop reason, checked against the counters.
  task automatic headers_port(int port);
    int faults[$] = '{FAULT_ETHERTYPE, FAULT_THREE_TAGS, FAULT_IP4_VERSION, FAULT_IP4_IHL, FAULT_IP4_FRAGMENT,
                      FAULT_IP4_PROTOCOL, FAULT_IP4_LENGTH, FAULT_IP6_VERSION, FAULT_IP6_NEXT, FAULT_IP6_LENGTH,
                      FAULT_UDP_PORT, FAULT_UDP_LENGTH, FAULT_OPCODE, FAULT_RH_VERSION, FAULT_RH_FORMAT,
                      FAULT_RH_RESERVED, FAULT_RH_EMPTY, FAULT_RH_LONG, FAULT_RH_ODD};
    int shape_stacks[6] = '{0, 1, 3, 7, 8, 10};
    rpa_packet packet;
    int stack;
    int claimed;

    // Good stacks
    for (int stack = 0; stack < 14; stack++) begin
      send(port, flow_packet(port, 10 + stack, random.range(20, 300), 0, stack, stack % 3));
      send(port, flow_packet(port, 10 + stack, random.range(1, 200), 0, (stack + 5) % 14));
      send(port, flow_packet(port, 10 + stack, random.range(1, 100), 1, stack));
    end

    // Header faults on an open flow, which must stay as it was
    send(port, flow_packet(port, 50, 40, 0, 0, FORMAT_FP32));
    foreach (faults[index]) begin
      stack = faults[index] >= FAULT_IP6_VERSION && faults[index] <= FAULT_IP6_LENGTH ? 7 + index % 7 : index % 7;
      claimed = faults[index] == FAULT_RH_LONG ? MAX_PAYLOAD + 4 : (faults[index] == FAULT_RH_ODD ? 6 : 64);
      send(port, fault_packet(port, 50, faults[index], claimed, stack));
      send(port, flow_packet(port, 50, 4 * random.range(1, 20), 0, index % 14));
    end

    // The UDP port and the BTH opcode at every header shape, in whole frames
    // and in frames that end with the field's last byte, which fail on that
    // field and are not short (interface, section Drops)
    foreach (shape_stacks[index]) begin
      int port_end = 14 + 4 * (index % 3) + (index < 3 ? 20 : 40) + 4;
      int opcode_end = port_end + 5;
      send(port, fault_packet(port, 50, FAULT_UDP_PORT, 64, shape_stacks[index]));
      send(port, fault_packet(port, 50, FAULT_OPCODE, 64, shape_stacks[index]));
      packet = fault_packet(port, 50, FAULT_UDP_PORT, 64, shape_stacks[index]);
      packet.truncate = port_end;
      send(port, packet);
      packet = fault_packet(port, 50, FAULT_OPCODE, 64, shape_stacks[index]);
      packet.truncate = opcode_end;
      send(port, packet);
      send(port, flow_packet(port, 50, 4 * random.range(1, 20), 0, shape_stacks[index]));
    end

    // Claims that are not whole elements, at every header shape
    send(port, flow_packet(port, 55, 40, 0, 0, FORMAT_BF16));
    foreach (shape_stacks[index]) begin
      send(port, fault_packet(port, 55, FAULT_RH_ODD, 2 * random.range(1, 40) + 1, shape_stacks[index]));
      send(port, flow_packet(port, 55, 2 * random.range(1, 40), 0, shape_stacks[index]));
    end
    send(port, flow_packet(port, 56, 40, 0, 0, FORMAT_FP32));
    foreach (shape_stacks[index]) begin
      send(port, fault_packet(port, 56, FAULT_RH_ODD, 4 * random.range(1, 20) + 2, shape_stacks[index]));
      send(port, flow_packet(port, 56, 4 * random.range(1, 20), 0, shape_stacks[index]));
    end

    // Short packets
    packet = flow_packet(port, 51, 40, 0, 0, FORMAT_FP8);
    send(port, packet);
    packet = fault_packet(port, 51, FAULT_NONE, 40, 0);
    packet.truncate = 40;
    send(port, packet);
    packet = fault_packet(port, 51, FAULT_NONE, 40, 9);
    packet.truncate = 75;
    send(port, packet);
    packet = fault_packet(port, 51, FAULT_NONE, 40, 0);
    packet.truncate = 61;
    send(port, packet);
    send(port, flow_packet(port, 51, 33, 0, 2));

    // MF set in IPv4 frames that end with IP byte 6, dropped for the flag
    for (int index = 0; index < 3; index++) begin
      packet = fault_packet(port, 51, FAULT_IP4_FRAGMENT, 40, shape_stacks[index]);
      packet.truncate = 14 + 4 * index + 7;
      send(port, packet);
    end

    // Frames of every header shape that end right before their reduction
    // header: short, with no check made on the reduction header's bytes
    foreach (shape_stacks[index]) begin
      packet = fault_packet(port, 51, FAULT_NONE, 40, shape_stacks[index]);
      packet.truncate = 14 + 4 * (index % 3) + (index < 3 ? 20 : 40) + 8 + 12;
      send(port, packet);
    end
    send(port, flow_packet(port, 51, 36, 0, 0));

    // Sequence and format mismatches
    send(port, flow_packet(port, 52, 64, 0, 0, FORMAT_BF16));
    packet = make_packet(port, 52, sender_seq[port][52] + 5, FORMAT_BF16, 0, 0, 64, 1);
    send(port, packet);
    packet = make_packet(port, 52, sender_seq[port][52], FORMAT_FP8, 0, 0, 64, 1);
    send(port, packet);
    send(port, flow_packet(port, 52, 64, 0, 8));

    // Length mismatch
    send(port, flow_packet(port, 53, 100, 0, 0, FORMAT_FP8));
    packet = flow_packet(port, 53, 300, 0, 4);
    packet.length_change = -32;
    send(port, packet);
    send(port, flow_packet(port, 53, 50, 0, 4));
  endtask

  task automatic run_headers();
    start_block();
    fork
      headers_port(0);
      headers_port(1);
      headers_port(2);
      headers_port(3);
    join
    drain();

    // Packets that start while the port is disabled
    set_enable(4'h0);
    wait_status(8'h0F, 8'h0F, "every port idle");
    for (int p = 0; p < PORTS; p++) begin
      for (int index = 0; index < 3; index++) begin
        send(p, flow_packet(p, 54, 40, 0, index * 4));
      end
    end
    wait_all_sent();
    core_cycles(200);
    set_enable(4'hF);
    for (int p = 0; p < PORTS; p++) begin
      sender_open[p][54] = 0;
      send(p, flow_packet(p, 54, 40, 0, 0));
    end
    drain();
    for (int p = 0; p < PORTS; p++) begin
      check_counters(p);
      for (int index = 0; index < NUM_COUNTERS; index++) begin
        check(scoreboard[p].model.counter[index] > 0,
              $sformatf("port %0d: the run never raised counter %s", p, counter_name(index)));
      end
    end
    check_interrupts();
  endtask

  // Flows F, G, H, I, J, F of minimum packets while the merge waits for credits.
  // Fewer flows between the two packets of F make the second one hit the cache
  // while the first still waits for its write-back.
  task automatic credit_starve_port(int port);
    int flows[5] = '{10, 11, 12, 13, 14};
    int prelude = 20;

    send(port, flow_packet(port, 10, 28, 0, 0, FORMAT_FP8));
    for (int k = 1; k < 5; k++) begin
      send(port, flow_packet(port, flows[k], random.range(1, 30), 0, 0, FORMAT_FP8));
    end
    send(port, flow_packet(port, prelude, 32, 0, 0, FORMAT_FP8));
    wait_sent(port);
    core_cycles(100);

    for (int iteration = 0; iteration < 15; iteration++) begin
      send(port, flow_packet(port, prelude, 17 * WORD_BYTES, 0, 3));
      send(port, flow_packet(port, 10, 20 + iteration % 11, 0, 0));
      for (int k = 1; k < 5 - iteration % 5; k++) begin
        send(port, flow_packet(port, flows[k], random.range(1, 30), 0, 0));
      end
      send(port, flow_packet(port, 10, random.range(1, 30), 0, 0));
      starve_credits(port, 30 + iteration % 11);
      wait_sent(port);
      core_cycles(120);
    end
  endtask

  task automatic run_credit_starve();
    start_block();
    fork
      credit_starve_port(0);
      credit_starve_port(1);
      credit_starve_port(2);
      credit_starve_port(3);
    join
    drain();
    for (int p = 0; p < PORTS; p++) begin
      check_counters(p);
    end
    set_enable(4'h0);
    wait_status(8'h0F, 8'h0F, "every port idle");
    for (int p = 0; p < PORTS; p++) begin
      for (int flow = 10; flow < 15; flow++) begin
        check_table(p, flow);
      end
      check_table(p, 20);
    end
  endtask

  // IPv6 and tagged headers end a beat later than untagged IPv4, so lookups come two cycles apart.
  task automatic ip_alternate_port(int port);
    int stack;
    bit close;
    int claimed;

    send(port, flow_packet(port, 40, 2, 0, 7, FORMAT_BF16));
    send(port, flow_packet(port, 41, 1, 0, 0, FORMAT_FP8));
    for (int index = 0; index < 240; index++) begin
      stack = index % 3 == 2 ? 1 + index % 2 : 7;
      close = index % 40 == 39;
      claimed = stack == 7 ? 2 * random.range(1, 5) : 2 * random.range(1, 13);
      send(port, flow_packet(port, 40, claimed, close, stack, FORMAT_BF16));
      send(port, flow_packet(port, 41, random.range(1, 30), 0, 0, FORMAT_FP8));
      if (index % 30 == 10) begin
        fork
          begin
            alu[port].withhold = 1;
            core_cycles(40);
            alu[port].withhold = 0;
          end
        join_none
      end
    end
    wait_sent(port);
  endtask

  task automatic run_ip_alternate();
    start_block();
    fork
      ip_alternate_port(0);
      ip_alternate_port(1);
      ip_alternate_port(2);
      ip_alternate_port(3);
    join
    drain();
    for (int p = 0; p < PORTS; p++) begin
      check_counters(p);
    end
    set_enable(4'h0);
    wait_status(8'h0F, 8'h0F, "every port idle");
    for (int p = 0; p < PORTS; p++) begin
      check_table(p, 40);
      check_table(p, 41);
      check_table(p, 42);
    end
  endtask

  // Early and late tlast in mid-vector, and the restarts that follow.
  task automatic tlast_port(int port);
    rpa_packet packet;

    // One beat early, next packet rejected, first flag restarts
    send(port, flow_packet(port, 70, 1000, 0, 0, FORMAT_FP32));
    packet = flow_packet(port, 70, 1024, 0, 0);
    packet.length_change = -WORD_BYTES;
    send(port, packet);
    send(port, flow_packet(port, 70, 64, 0, 0));
    sender_open[port][70] = 0;
    send(port, flow_packet(port, 70, 200, 0, 7, FORMAT_FP32));
    send(port, flow_packet(port, 70, 300, 0, 0));

    // One beat late
    send(port, flow_packet(port, 71, 1000, 0, 1, FORMAT_BF16));
    packet = flow_packet(port, 71, 1022, 0, 1);
    packet.length_change = WORD_BYTES;
    send(port, packet);
    send(port, flow_packet(port, 71, 64, 0, 1));
    sender_open[port][71] = 0;
    send(port, flow_packet(port, 71, 90, 0, 8, FORMAT_BF16));
    send(port, flow_packet(port, 71, 92, 0, 1));

    // First flag right behind a mismatch must stand
    send(port, flow_packet(port, 72, 1000, 0, 0, FORMAT_FP8));
    packet = flow_packet(port, 72, 999, 0, 0);
    packet.length_change = -WORD_BYTES;
    send(port, packet);
    sender_open[port][72] = 0;
    send(port, flow_packet(port, 72, 8, 0, 0, FORMAT_FP8));
    send(port, flow_packet(port, 72, 40, 0, 0));
    send(port, flow_packet(port, 72, 40, 0, 0));
    wait_sent(port);
    core_cycles(100);

    // Same, with the mismatch held in the merge by a credit stall
    send(port, flow_packet(port, 73, 20, 0, 0, FORMAT_FP8));
    send(port, flow_packet(port, 74, 17 * WORD_BYTES, 0, 0, FORMAT_FP8));
    packet = flow_packet(port, 73, 500, 0, 0);
    packet.length_change = -WORD_BYTES;
    send(port, packet);
    sender_open[port][73] = 0;
    send(port, flow_packet(port, 73, 5, 0, 0, FORMAT_FP8));
    send(port, flow_packet(port, 73, 30, 0, 0));
    send(port, flow_packet(port, 73, 60, 0, 0));
    starve_credits(port, 40);
    wait_sent(port);
    core_cycles(100);

    // Mismatch on a last-flag packet, on a word boundary, and on a first-flag packet
    send(port, flow_packet(port, 75, 50, 0, 0, FORMAT_FP8));
    packet = flow_packet(port, 75, 200, 1, 0);
    packet.length_change = -WORD_BYTES;
    send(port, packet);
    send(port, flow_packet(port, 76, 64, 0, 0, FORMAT_FP32));
    packet = flow_packet(port, 76, 128, 0, 0);
    packet.length_change = -WORD_BYTES;
    send(port, packet);
    send(port, flow_packet(port, 76, 16, 0, 0));
    packet = flow_packet(port, 77, 300, 0, 0, FORMAT_FP8);
    packet.length_change = -WORD_BYTES;
    send(port, packet);
    send(port, flow_packet(port, 77, 30, 0, 0));

    // Frames whose full last data beat is followed by a tlast beat with no
    // bytes, one of them short of its claim, or that end on a beat of ICRC alone
    packet = flow_packet(port, 78, 62, 0, 0, FORMAT_FP8);
    packet.empty_last_beat = 1;
    send(port, packet);
    packet = flow_packet(port, 78, 58, 0, 1);
    packet.empty_last_beat = 1;
    send(port, packet);
    packet = flow_packet(port, 78, 94, 1, 0);
    packet.empty_last_beat = 1;
    send(port, packet);
    packet = flow_packet(port, 69, 100, 0, 0, FORMAT_FP8);
    packet.length_change = -38;
    packet.empty_last_beat = 1;
    send(port, packet);
    send(port, flow_packet(port, 79, 60, 0, 0, FORMAT_FP8));
    send(port, flow_packet(port, 79, 34, 0, 0));
    send(port, flow_packet(port, 79, 98, 1, 0));

    // The last flag closes the vector, so the next sequence number needs a first flag
    send(port, make_packet(port, 79, sender_seq[port][79], FORMAT_FP8, 0, 0, 40, 0));
    wait_sent(port);
  endtask

  task automatic run_tlast();
    start_block();
    fork
      tlast_port(0);
      tlast_port(1);
      tlast_port(2);
      tlast_port(3);
    join
    drain();
    for (int p = 0; p < PORTS; p++) begin
      check_counters(p);
      check(scoreboard[p].model.counter[LENGTH_ERROR] == 8,
            $sformatf("port %0d: %0d length errors, the run makes 8", p, scoreboard[p].model.counter[LENGTH_ERROR]));
    end
    check_interrupts();
  endtask

  // First-flag restarts over cached leftovers, with and without a lost packet.
  task automatic restart_port(int port);
    send(port, flow_packet(port, 80, 39, 0, 0, FORMAT_FP8));
    send(port, flow_packet(port, 80, 64, 0, 0));
    sender_seq[port][80]++;
    send(port, flow_packet(port, 80, 64, 0, 0));
    sender_open[port][80] = 0;
    send(port, flow_packet(port, 80, 50, 0, 0, FORMAT_FP8));
    send(port, flow_packet(port, 80, 30, 0, 0));
    sender_open[port][80] = 0;
    send(port, flow_packet(port, 80, 45, 0, 7, FORMAT_FP8));
    send(port, flow_packet(port, 80, 45, 0, 0));
    send(port, flow_packet(port, 81, 52, 0, 0, FORMAT_FP8));
    send(port, flow_packet(port, 82, 6, 0, 0, FORMAT_BF16));
    wait_sent(port);
  endtask

  // Packets of one flow back to back while the port is disabled under them.
  task automatic in_flight_port(int port, int flow, int count);
    for (int index = 0; index < count; index++) begin
      send(port, flow_packet(port, flow, random.range(64, 200), 0, index % 14, FORMAT_FP8));
    end
  endtask

  task automatic wait_packets(int port, longint count);
    while (mac[port].packets_sent < count) begin
      rx_edge(port);
    end
  endtask

  task automatic resume_flow(int flow);
    drain();
    for (int p = 0; p < PORTS; p++) begin
      check_table(p, flow);
      resync_senders(p);
    end
  endtask

  task automatic run_restart();
    bit error;
    logic [31:0] data;

    start_block();
    fork
      restart_port(0);
      restart_port(1);
      restart_port(2);
      restart_port(3);
    join
    drain();

    // Table rewrite while disabled and idle, over leftovers held in the cache
    set_enable(4'h0);
    wait_status(8'h0F, 8'h0F, "every port idle");
    for (int p = 0; p < PORTS; p++) begin
      table_write(p, 81, 500 + p, 'h0A4C, FORMAT_FP8, error);
      check(!error, $sformatf("port %0d: table write refused", p));
      scoreboard[p].model.table_write(81, 500 + p, 'h0A4C, FORMAT_FP8);
      table_write(p, 82, 7, 'h0010, FORMAT_BF16, error);
      scoreboard[p].model.table_write(82, 7, 'h0010, FORMAT_BF16);
      check_table(p, 81);
      check_table(p, 82);
      resync_senders(p);
    end
    set_enable(4'hF);
    for (int p = 0; p < PORTS; p++) begin
      send(p, flow_packet(p, 81, 40, 0, 0));
      send(p, flow_packet(p, 82, 40, 0, 0));
      send(p, flow_packet(p, 81, 40, 0, 0));
    end
    drain();

    // Disable by CTRL with packets of one flow in flight
    for (int p = 0; p < PORTS; p++) begin
      in_flight_port(p, 83, 24);
    end
    wait_packets(0, mac[0].packets_sent + 8);
    set_enable(4'h0);
    wait_all_sent();
    wait_status(8'h0F, 8'h0F, "every port idle");
    resume_flow(83);
    set_enable(4'hF);
    for (int p = 0; p < PORTS; p++) begin
      in_flight_port(p, 83, 4);
    end
    drain();

    // Disable by the APB reset alone
    apb_write_ok(REG_IRQ_ENABLE, 32'h5A);
    for (int p = 0; p < PORTS; p++) begin
      in_flight_port(p, 84, 24);
    end
    wait_packets(1, mac[1].packets_sent + 8);
    apb_reset_begin();
    #(APB_RESET_NS);
    apb_reset_end();
    apb_read_ok(REG_ID, data);
    check(data == BLOCK_ID, $sformatf("ID reads 0x%08h in the first access after the APB reset", data));
    apb_read_ok(REG_CTRL, data);
    check(data == 0, $sformatf("CTRL reads 0x%08h after the APB reset", data));
    apb_read_ok(REG_OPCODE, data);
    check(data == 0, $sformatf("OPCODE reads 0x%08h after the APB reset", data));
    apb_read_ok(REG_IRQ_ENABLE, data);
    check(data == 0, $sformatf("IRQ_ENABLE reads 0x%08h after the APB reset", data));
    wait_all_sent();
    wait_status(8'h0F, 8'h0F, "every port idle");
    resume_flow(84);
    set_opcode(OPCODE);
    set_enable(4'hF);
    for (int p = 0; p < PORTS; p++) begin
      in_flight_port(p, 84, 4);
    end
    drain();
    for (int p = 0; p < PORTS; p++) begin
      check_counters(p);
    end
  endtask

  // Each reset alone in mid-traffic, at its minimum length.
  task automatic run_resets();
    realtime reset_time;
    rpa_packet long_packet;
    logic [31:0] data;
    bit error;
    int old_flow;
    int old_seq;
    int old_format;

    start_block();
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 8; k++) begin
        background_flows[p].push_back(32 * k + p + 2);
      end
    end

    // Receive reset of each port alone, in the middle of a 4 KB packet
    for (int port = 0; port < PORTS; port++) begin
      start_background(600);
      core_cycles(300);
      background[port] = 0;
      send(port, flow_packet(port, 200, 100, 0, 0, FORMAT_FP32));
      long_packet = flow_packet(port, 200, MAX_PAYLOAD, 0, 7);
      send(port, long_packet);
      while (!(mac[port].current == long_packet && mac[port].beat >= 60)) begin
        rx_edge(port);
      end
      mac[port].assembling.must_cut = 1;
      receive_reset_begin(port);
      #(RX_RESET_NS);
      rx_rst_n[port] = 1;
      send(port, flow_packet(port, 200, 200, 0, 0));
      sender_open[port][200] = 0;
      send(port, flow_packet(port, 200, 150, 0, 0, FORMAT_FP32));
      send(port, flow_packet(port, 200, 120, 0, 0));
      background[port] = 1;
      fork
        automatic int active = port;
        background_traffic(active, 600);
      join_none
      core_cycles(500);
      stop_background();
      drain();
      for (int p = 0; p < PORTS; p++) begin
        check_counters(p);
        resync_senders(p);
      end
      check(scoreboard[port].packets_cut > 0, $sformatf("port %0d: no packet was cut by its receive reset", port));
    end

    // Core reset, then a packet that matched the old table must be rejected
    start_background(600);
    core_cycles(400);
    old_flow = background_flows[0][0];
    for (int k = 0; k < 8 && !sender_open[0][old_flow]; k++) begin
      old_flow = background_flows[0][k];
    end
    old_seq = sender_seq[0][old_flow];
    old_format = sender_format[0][old_flow];
    @(posedge clk_core);
    #0.3;
    core_reset_begin();
    #(CORE_RESET_NS);
    core_reset_end(1);
    counter_read(0, PKT_DONE, data, error);
    check(error, "counter read in the first cycle after the core reset was not refused");
    wait_status(8'hF0, 8'hF0, "every port ready");
    background[0] = 0;
    send(0, make_packet(0, old_flow, old_seq, old_format, 0, 0, 64, 0));
    background[0] = 1;
    fork
      background_traffic(0, 600);
    join_none
    core_cycles(500);
    stop_background();
    drain();
    for (int p = 0; p < PORTS; p++) begin
      check_counters(p);
      resync_senders(p);
    end
    check(scoreboard[0].model.counter[DROP_SEQUENCE] > 0, "port 0: the stale packet was not rejected");

    // Interrupt clear in flight when the core reset arrives. The ready bits
    // that refuse it follow the core within 4 pclk cycles, and we allow 3 more
    // for the reset to reach the core logic and for the access to end.
    start_background(600);
    core_cycles(300);
    fork
      begin
        @(posedge apb_penable);
        #3.0;
        core_reset_begin();
        reset_time = $realtime;
        #(CORE_RESET_NS);
        core_reset_end(0);
      end
      apb_write(REG_IRQ_STATUS, 32'hFF, error);
    join
    check(error, "interrupt clear in flight across a core reset was not refused");
    check($realtime - reset_time <= 7 * PCLK_PERIOD_NS,
          $sformatf("interrupt clear ended %0.1f ns after the core reset", $realtime - reset_time));
    apb_write(REG_IRQ_STATUS, 32'hFF, error);
    check(error, "interrupt clear right after the core reset was not refused");
    apb_read(REG_ID, data, error);
    check(!error && data == BLOCK_ID, $sformatf("ID reads 0x%08h, pslverr %0d, right after the core reset", data, error));
    wait_status(8'hF0, 8'hF0, "every port ready");
    clear_interrupts();
    core_cycles(300);
    stop_background();
    drain();
    for (int p = 0; p < PORTS; p++) begin
      check_counters(p);
      resync_senders(p);
    end

    // Only the credits granted since the reset may carry words. The packet
    // outgrows the credits and the queues behind them, so the MAC finishes it
    // only after the credits return.
    for (int p = 0; p < PORTS; p++) begin
      alu[p].withhold = 1;
      send(p, flow_packet(p, background_flows[p][0], 40 * WORD_BYTES, 0, 0));
    end
    core_cycles(300);
    for (int p = 0; p < PORTS; p++) begin
      check(alu[p].received == alu[p].granted,
            $sformatf("port %0d: %0d words against %0d credits since the core reset", p, alu[p].received,
                      alu[p].granted));
      alu[p].withhold = 0;
    end
    drain();
    for (int p = 0; p < PORTS; p++) begin
      resync_senders(p);
    end

    // APB reset, whose first access after it must complete normally
    apb_write_ok(REG_IRQ_ENABLE, 32'hA5);
    start_background(600);
    core_cycles(300);
    @(posedge pclk);
    #1.0;
    apb_reset_begin();
    #(APB_RESET_NS);
    apb_reset_end();
    apb_read(REG_ID, data, error);
    check(!error && data == BLOCK_ID, $sformatf("ID reads 0x%08h, pslverr %0d, after the APB reset", data, error));
    apb_read_ok(REG_CTRL, data);
    check(data == 0, $sformatf("CTRL reads 0x%08h after the APB reset", data));
    apb_read_ok(REG_IRQ_ENABLE, data);
    check(data == 0, $sformatf("IRQ_ENABLE reads 0x%08h after the APB reset", data));
    core_cycles(200);
    stop_background();
    wait_all_sent();
    wait_status(8'h0F, 8'h0F, "every port idle");
    drain();
    for (int p = 0; p < PORTS; p++) begin
      resync_senders(p);
    end
    set_opcode(OPCODE);
    set_enable(4'hF);
    start_background(600);
    core_cycles(500);
    stop_background();
    drain();
    for (int p = 0; p < PORTS; p++) begin
      check_counters(p);
    end
  endtask

  // Resets alone and together, swept over the phases of the clock crossings.
  task automatic run_reset_sweep();
    int steps = 32;
    int kind;
    int port;
    real offset;
    int stall;

    start_block();
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 8; k++) begin
        background_flows[p].push_back(29 * k + 3 * p + 5);
      end
    end
    for (int step = 0; step < steps; step++) begin
      kind = step % 4;
      port = (step / 4) % 4;
      offset = (step * 2.0 * RX_PERIOD_NS) / steps;
      stall = random.range(0, 60);

      start_background(300);
      fork
        begin
          core_cycles(random.range(20, 100));
          alu[port].withhold = 1;
          core_cycles(stall);
          alu[port].withhold = 0;
        end
      join_none
      core_cycles(random.range(120, 250));
      rx_edge(port);
      #(offset);
      case (kind)
        0: begin
          receive_reset_begin(port);
          #(RX_RESET_NS);
          rx_rst_n[port] = 1;
        end
        1: begin
          core_reset_begin();
          #(CORE_RESET_NS);
          core_reset_end(0);
        end
        2: begin
          apb_reset_begin();
          #(APB_RESET_NS);
          apb_reset_end();
        end
        default: begin
          core_reset_begin();
          for (int p = 0; p < PORTS; p++) begin
            receive_reset_begin(p);
          end
          apb_reset_begin();
          #(CORE_RESET_NS);
          core_reset_end(0);
          for (int p = 0; p < PORTS; p++) begin
            rx_rst_n[p] = 1;
          end
          #(APB_RESET_NS - CORE_RESET_NS);
          apb_reset_end();
        end
      endcase
      core_cycles(100);
      stop_background();
      core_cycles(80);
      for (int p = 0; p < PORTS; p++) begin
        alu[p].withhold = 0;
      end
      wait_all_sent();
      if (kind == 1 || kind == 3) begin
        wait_status(8'hF0, 8'hF0, "every port ready");
      end
      if (kind >= 2) begin
        wait_status(8'h0F, 8'h0F, "every port idle");
      end
      drain();
      for (int p = 0; p < PORTS; p++) begin
        resync_senders(p);
      end
      if (kind >= 2) begin
        set_opcode(OPCODE);
        set_enable(4'hF);
      end
    end
    start_background(300);
    core_cycles(300);
    stop_background();
    drain();
    for (int p = 0; p < PORTS; p++) begin
      check_counters(p);
    end
    set_enable(4'h0);
    wait_status(8'h0F, 8'h0F, "every port idle");
    for (int p = 0; p < PORTS; p++) begin
      foreach (background_flows[p][k]) begin
        check_table(p, background_flows[p][k]);
      end
    end
  endtask

  // A thousand minimum packets to a wrong UDP port on every port at line rate.
  task automatic run_counters();
    logic [31:0] value;
    bit error;
    int reads = 0;
    rpa_packet packet;
    int port;
    realtime start;
    int low;
    int high;

    start_block();
    for (int p = 0; p < PORTS; p++) begin
      for (int index = 0; index < 1000; index++) begin
        packet = make_packet(p, 90, index, FORMAT_FP8, 1, 0, random.range(1, 30), 0);
        packet.fault = FAULT_UDP_PORT;
        send(p, packet);
      end
    end

    // Reads under load fall between the packets surely counted and those started
    core_cycles(300);
    while (mac[reads % PORTS].busy()) begin
      port = reads % PORTS;
      start = $realtime;
      low = 0;
      high = 0;
      counter_read(port, DROP_UDP, value, error);
      foreach (mac[port].end_times[index]) begin
        if (mac[port].end_times[index] <= start - 100.0) begin
          low++;
        end
      end
      foreach (mac[port].start_times[index]) begin
        if (mac[port].start_times[index] <= $realtime) begin
          high++;
        end
      end
      check(!error && value >= low && value <= high,
            $sformatf("port %0d: DROP_UDP read %0d under load, expected %0d to %0d", port, value, low, high));
      reads++;
      core_cycles(200);
    end
    check(reads >= 4, $sformatf("only %0d counter reads under load", reads));
    drain();
    for (int p = 0; p < PORTS; p++) begin
      check(scoreboard[p].model.counter[DROP_UDP] == 1000,
            $sformatf("port %0d: model counted %0d wrong-port drops", p, scoreboard[p].model.counter[DROP_UDP]));
      check_counters(p);
    end
  endtask

  // Broken-flow writes next to lookups of other flows, and a broken flow pushed out of the cache.
  task automatic table_collide_port(int port);
    rpa_packet packet;
    int stacks[4] = '{0, 7, 1, 10};

    for (int variant = 0; variant < 12; variant++) begin
      if (variant % 2 == 1) begin
        send(port, flow_packet(port, 68, 17 * WORD_BYTES, 0, 0, FORMAT_FP8));
      end
      send(port, flow_packet(port, 60, 100, 0, 0, FORMAT_FP32));
      packet = flow_packet(port, 60, 256, 0, 0);
      packet.length_change = -WORD_BYTES;
      send(port, packet);
      for (int index = 0; index < variant / 4; index++) begin
        send(port, flow_packet(port, 67, random.range(1, 30), 0, 0, FORMAT_FP8));
      end
      send(port, flow_packet(port, 61, random.range(1, 10), 0, stacks[variant % 4], FORMAT_FP8));
      send(port, flow_packet(port, 61, random.range(1, 10), 0, stacks[(variant + 1) % 4]));
      send(port, flow_packet(port, 60, 64, 0, 0));
      sender_open[port][60] = 0;
      if (variant % 2 == 1) begin
        starve_credits(port, 10 + variant);
      end
      wait_sent(port);
      core_cycles(60);
    end

    for (int variant = 0; variant < 4; variant++) begin
      if (variant % 2 == 1) begin
        send(port, flow_packet(port, 68, 17 * WORD_BYTES, 0, 0, FORMAT_FP8));
      end
      send(port, flow_packet(port, 60, 40, 0, 0, FORMAT_FP8));
      send(port, flow_packet(port, 60, 60, 0, 0));
      packet = flow_packet(port, 60, 200, 0, 0);
      packet.length_change = -WORD_BYTES;
      send(port, packet);
      for (int flow = 62; flow < 67; flow++) begin
        send(port, flow_packet(port, flow, random.range(1, 30), 0, variant, FORMAT_FP8));
      end
      send(port, flow_packet(port, 60, 40, 0, 0));
      sender_open[port][60] = 0;
      if (variant % 2 == 1) begin
        starve_credits(port, 30);
      end
      wait_sent(port);
      core_cycles(60);
    end
    send(port, flow_packet(port, 60, 33, 0, 0, FORMAT_FP8));
    wait_sent(port);
  endtask

  // Packet with a length mismatch and no payload, which leaves only its error word.
  function automatic rpa_packet empty_mismatch(int port, int flow);
    rpa_packet packet = flow_packet(port, flow, 64, 0, 0, FORMAT_FP8);
    packet.length_change = -64;
    sender_open[port][flow] = 0;
    return packet;
  endfunction

  // Flow 94 takes every credit and flow 95's error word waits for the next
  // one, so the packets behind it wait in the merge with their lookups held.
  // Once the credits return, flow 95's broken-flow write holds the next lookup
  // for a fixed time, and the words of flow 100 then set where the following
  // write-backs fall against the lookups behind them. Which count lines them
  // up exactly depends on the pipeline, so each case tries several.
  task automatic hold_merge(int port, int spacing_words);
    wait_sent(port);
    core_cycles(100);
    while (alu[port].owed > 0) begin
      @(posedge clk_core);
    end
    core_cycles(20);
    alu[port].withhold = 1;
    sender_open[port][94] = 0;
    sender_open[port][100] = 0;
    send(port, flow_packet(port, 94, INITIAL_CREDITS * WORD_BYTES, 0, 0, FORMAT_FP8));
    send(port, empty_mismatch(port, 95));
    send(port, flow_packet(port, 100, spacing_words * WORD_BYTES + 8, 0, 0, FORMAT_FP8));
  endtask

  // Some packets may still wait at the MAC when the receive FIFO fills, so the
  // credits return after at most 200 cycles either way.
  task automatic release_merge(int port);
    for (int cycle = 0; cycle < 200 && mac[port].busy(); cycle++) begin
      @(posedge clk_core);
    end
    core_cycles(60);
    alu[port].withhold = 0;
    core_cycles(60);
  endtask

  // Flows 102 to 106 push every earlier flow out of the residual cache.
  task automatic evict_cache(int port);
    for (int flow = 102; flow < 107; flow++) begin
      send(port, flow_packet(port, flow, 8, 0, 0, FORMAT_FP8));
    end
  endtask

  // Broken-flow writes of flows 91, 92 and 93 queue behind the table updates of
  // flows 93 and 90. Every one must close its flow, so that the next packet in
  // sequence is rejected once the flow has left the cache.
  task automatic broken_queue_port(int port);
    for (int round = 0; round < 12; round++) begin
      hold_merge(port, round % 6);
      for (int flow = 91; flow < 94; flow++) begin
        send(port, empty_mismatch(port, flow));
      end
      send(port, flow_packet(port, 90, 8, 0, round / 6, FORMAT_FP8));
      release_merge(port);
      evict_cache(port);
      for (int flow = 91; flow < 94; flow++) begin
        send(port, make_packet(port, flow, sender_seq[port][flow], sender_format[port][flow], 0, 0, 40, 0));
      end
    end
  endtask

  // The next packet of flow 91 looks up while the flow's broken-flow write
  // still waits in the table's queue. A first-flag restart must stand, and a
  // packet in sequence must be rejected and must not reopen the flow.
  task automatic broken_lookup_port(int port);
    int seq;

    for (int round = 0; round < 24; round++) begin
      hold_merge(port, round % 6);
      send(port, empty_mismatch(port, 91));
      seq = sender_seq[port][91];
      send(port, flow_packet(port, 92, 8, 0, 0, FORMAT_FP8));
      send(port, flow_packet(port, 93, 8, 0, 0, FORMAT_FP8));
      send(port, flow_packet(port, 90, 8, 0, (round / 6) % 2, FORMAT_FP8));
      if (round < 12) begin
        send(port, flow_packet(port, 91, 8, 0, 0, FORMAT_FP8));
        release_merge(port);
        send(port, flow_packet(port, 91, 40, 0, 0));
        evict_cache(port);
        send(port, flow_packet(port, 91, 40, 0, 0));
      end else begin
        send(port, make_packet(port, 91, seq, FORMAT_FP8, 0, 0, 8, 0));
        release_merge(port);
        evict_cache(port);
        send(port, make_packet(port, 91, seq + 1, FORMAT_FP8, 0, 0, 40, 0));
      end
    end
  endtask

  task automatic run_table_collide();
    start_block();
    fork
      begin
        table_collide_port(0);
        broken_lookup_port(0);
        broken_queue_port(0);
      end
      begin
        table_collide_port(1);
        broken_lookup_port(1);
        broken_queue_port(1);
      end
      begin
        table_collide_port(2);
        broken_lookup_port(2);
        broken_queue_port(2);
      end
      begin
        table_collide_port(3);
        broken_lookup_port(3);
        broken_queue_port(3);
      end
    join
    drain();
    for (int p = 0; p < PORTS; p++) begin
      check_counters(p);
    end
    set_enable(4'h0);
    wait_status(8'h0F, 8'h0F, "every port idle");
    for (int p = 0; p < PORTS; p++) begin
      for (int flow = 60; flow < 69; flow++) begin
        check_table(p, flow);
      end
      for (int flow = 90; flow < 94; flow++) begin
        check_table(p, flow);
      end
    end
  endtask

  // Frame cut inside its header, which the block drops as DROP_SHORT.
  function automatic rpa_packet short_frame(int port, int size, int stack);
    rpa_packet packet = make_packet(port, 36, 0, FORMAT_FP8, 1, 0, 64, stack);
    packet.truncate = size;
    return packet;
  endfunction

  // CLEAR AGAINST A SHORT FRAME
  // With clk_core at 1 ns every clock repeats after 160 ns, so a trial that
  // starts on the same pclk edge of that period sees the same core cycles.
  function automatic longint common_period_ps();
    longint periods[3] = '{longint'(period_ns * 1000.0), 1280, 10000};
    longint result = 1;
    longint a;
    longint b;
    longint rest;

    foreach (periods[index]) begin
      a = result;
      b = periods[index];
      while (b != 0) begin
        rest = a % b;
        a = b;
        b = rest;
      end
      result = result / a * periods[index];
    end
    return result;
  endfunction

  task automatic align_clocks(int phase);
    longint edges = common_period_ps() / 10000;
    longint edge_index;

    do begin
      @(posedge pclk);
      edge_index = longint'($realtime * 1000.0 + 0.5) / 10000;
    end while (edge_index % edges != phase % edges);
  endtask

  task automatic short_after(int port, int delay);
    repeat (delay) rx_edge(port);
    #0.2;
    send(port, short_frame(port, 20, 0));
  endtask

  // A one-beat short frame on every port, a number of receive edges after
  // the aligned pclk edge, against a clear of every length flag (read_port
  // below 0) or a DROP_SHORT read of one port. Both accesses start on the
  // same pclk edge, so the core takes them in the same cycle.
  task automatic meet_trial(int phase, int delay, int read_port, output logic [31:0] result);
    bit error;

    align_clocks(phase);
    fork
      short_after(0, delay);
      short_after(1, delay);
      short_after(2, delay);
      short_after(3, delay);
      if (read_port >= 0) begin
        counter_read(read_port, DROP_SHORT, result, error);
      end else begin
        apb_write(REG_IRQ_STATUS, 32'h0F, error);
      end
    join
    check(!error, $sformatf("%s refused in a trial of phase %0d", read_port >= 0 ? "DROP_SHORT read" : "clear", phase));
    core_cycles(80);
    if (read_port < 0) begin
      apb_read_ok(REG_IRQ_STATUS, result);
      check(result[7:4] == 0, $sformatf("short frames set sequence drop flags 0x%0h", result[7:4]));
    end
  endtask

  // Bounds of the delay at which a port's length flag first survives the clear.
  function automatic void note_flag(int port, int phase, int delay, bit flag, ref int clear_below[PORTS],
                                    ref int set_from[PORTS]);
    if (flag && clear_below[port] >= delay || !flag && set_from[port] >= 0 && set_from[port] <= delay) begin
      fail($sformatf("port %0d phase %0d: length flag %0d at delay %0d, against %0d cleared and %0d kept",
                     port, phase, flag, delay, clear_below[port], set_from[port]));
    end else if (flag && (set_from[port] < 0 || delay < set_from[port])) begin
      set_from[port] = delay;
    end else if (!flag && delay > clear_below[port]) begin
      clear_below[port] = delay;
    end
  endfunction

  // The clear leaves a flag set only when the event comes in its cycle or
  // later. At the first delay whose flag survives, a read that also holds the
  // frame shows that the event fell in the clear's cycle. Phases run until
  // every port has shown this once.
  task automatic clear_meets_short(int phases);
    int clear_below [PORTS];
    int set_from [PORTS];
    int hits [PORTS] = '{default: 0};
    int start = 0;
    int delay;
    int used = 0;
    bit open;
    logic [31:0] result;
    longint unsigned counted;

    for (int phase = 0; phase < phases; phase++) begin
      used++;
      // Coarse steps down to a delay that every clear removes, then up to one that every flag survives
      for (int p = 0; p < PORTS; p++) begin
        clear_below[p] = -1;
        set_from[p] = -1;
      end
      delay = start;
      forever begin
        meet_trial(phase, delay, -1, result);
        for (int p = 0; p < PORTS; p++) begin
          note_flag(p, phase, delay, result[p], clear_below, set_from);
        end
        if (result[3:0] == 0 || delay == 0) begin
          break;
        end
        delay = delay > 8 ? delay - 8 : 0;
      end
      check(result[3:0] == 0, $sformatf("phase %0d: length flags 0x%0h survive a clear that follows their frames",
                                        phase, result[3:0]));
      while (result[3:0] != 4'hF && delay < start + 60) begin
        delay += 4;
        meet_trial(phase, delay, -1, result);
        for (int p = 0; p < PORTS; p++) begin
          note_flag(p, phase, delay, result[p], clear_below, set_from);
        end
      end

      // Single steps inside the bounds
      for (delay = 0; delay < start + 64; delay++) begin
        open = 0;
        for (int p = 0; p < PORTS; p++) begin
          open |= set_from[p] > delay && clear_below[p] < delay;
        end
        if (open) begin
          meet_trial(phase, delay, -1, result);
          for (int p = 0; p < PORTS; p++) begin
            note_flag(p, phase, delay, result[p], clear_below, set_from);
          end
        end
      end

      // Read at the first delay that each flag survives
      for (int p = 0; p < PORTS; p++) begin
        if (set_from[p] < 0) begin
          fail($sformatf("port %0d phase %0d: no short frame left the length flag set after a clear", p, phase));
          continue;
        end
        counted = scoreboard[p].model.counter[DROP_SHORT];
        meet_trial(phase, set_from[p], p, result);
        check(result == 32'(counted) || result == 32'(counted + 1),
              $sformatf("port %0d phase %0d: DROP_SHORT reads %0d, expected %0d or %0d", p, phase, result, counted,
                        counted + 1));
        if (result == 32'(counted + 1)) begin
          hits[p]++;
        end
      end
      start = set_from[0];
      for (int p = 1; p < PORTS; p++) begin
        if (set_from[p] < start) begin
          start = set_from[p];
        end
      end
      start = start > 4 ? start - 4 : 0;
      open = 0;
      for (int p = 0; p < PORTS; p++) begin
        open |= hits[p] == 0;
      end
      if (!open) begin
        break;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      $display("port %0d: short frame in the cycle of the clear in %0d of %0d phases", p, hits[p], used);
      check(hits[p] > 0, $sformatf("port %0d: the length flag never survived a clear in the cycle of its DROP_SHORT event", p));
    end
  endtask

  // Register map, strobes, refused accesses and the interrupt.
  task automatic expect_refused(input logic [31:0] command, input string what);
    bit error;
    apb_write(REG_ACC_CMD, command, error);
    check(error, $sformatf("%s was not refused", what));
  endtask

  task automatic run_apb();
    logic [31:0] data;
    bit error;
    int seq;
    int offset;
    int format;
    rpa_packet packet;
    logic [11:0] unmapped[7] = '{'h018, 'h01C, 'h02C, 'h030, 'h100, 'h800, 'hFFC};
    int short_sizes[PORTS] = '{10, 30, 61, 89};
    int short_stacks[PORTS] = '{0, 0, 0, 13};
    int opcode_stacks[PORTS] = '{0, 3, 7, 13};

    // Reset values
    #100.0;
    presetn = 1;
    for (int p = 0; p < PORTS; p++) begin
      rx_rst_n[p] = 1;
    end
    core_reset_end(0);
    apb_read_ok(REG_ID, data);
    check(data == BLOCK_ID, $sformatf("ID reads 0x%08h", data));
    apb_read_ok(REG_CTRL, data);
    check(data == 0, $sformatf("CTRL resets to 0x%08h", data));
    apb_read_ok(REG_OPCODE, data);
    check(data == 0, $sformatf("OPCODE resets to 0x%08h", data));
    apb_read_ok(REG_IRQ_STATUS, data);
    check(data == 0, $sformatf("IRQ_STATUS resets to 0x%08h", data));
    apb_read_ok(REG_IRQ_ENABLE, data);
    check(data == 0, $sformatf("IRQ_ENABLE resets to 0x%08h", data));
    wait_status(8'hF0, 8'hF0, "every port ready");
    apb_read_ok(REG_STATUS, data);
    check(data == 32'hFF, $sformatf("STATUS reads 0x%08h with every port ready and idle", data));

    // Byte strobes
    apb_write(REG_CTRL, 32'h5, error, 4'h0);
    apb_read_ok(REG_CTRL, data);
    check(data == 0, $sformatf("CTRL written with no strobe reads 0x%08h", data));
    apb_write(REG_OPCODE, 32'h0000_37AB, error, 4'h2);
    apb_read_ok(REG_OPCODE, data);
    check(data == 0, $sformatf("OPCODE written on byte 1 alone reads 0x%08h", data));
    apb_write(REG_OPCODE, 32'hFFFF_FFAB, error, 4'h1);
    apb_read_ok(REG_OPCODE, data);
    check(data == 32'hAB, $sformatf("OPCODE reads 0x%08h after a byte 0 write of 0xAB", data));
    apb_write_ok(REG_ACC_DATA0, 32'h1234_5678);
    apb_write(REG_ACC_DATA0, 32'hAABB_CCDD, error, 4'h5);
    apb_read_ok(REG_ACC_DATA0, data);
    check(data == 32'h12BB_56DD, $sformatf("ACC_DATA0 reads 0x%08h after a write on bytes 0 and 2", data));
    apb_write_ok(REG_IRQ_ENABLE, 32'hFF);
    apb_write(REG_IRQ_ENABLE, 32'h00, error, 4'h2);
    apb_read_ok(REG_IRQ_ENABLE, data);
    check(data == 32'hFF, $sformatf("IRQ_ENABLE reads 0x%08h after a write on byte 1", data));
    apb_write_ok(REG_IRQ_ENABLE, 32'h00);

    // Unmapped addresses
    foreach (unmapped[index]) begin
      apb_read(unmapped[index], data, error);
      check(error && data == 0, $sformatf("read of unmapped 0x%03h gave 0x%08h, pslverr %0d",
                                          unmapped[index], data, error));
      apb_write(unmapped[index], 32'hFFFF_FFFF, error);
      check(error, $sformatf("write of unmapped 0x%03h was not refused", unmapped[index]));
    end

    // Table access while disabled and idle, then refused commands
    set_opcode(OPCODE);
    for (int p = 0; p < PORTS; p++) begin
      send(p, make_packet(p, 255, 0, FORMAT_FP8, 1, 1, 4, 0));
    end
    wait_all_sent();
    table_write(2, 7, 'h1234, 'h0567, FORMAT_BF16, error);
    check(!error, "table write to a disabled, idle port was refused");
    scoreboard[2].model.table_write(7, 'h1234, 'h0567, FORMAT_BF16);
    check_table(2, 7);
    expect_refused(access_command(0, 10, 0, TARGET_COUNTER), "counter index 10");
    expect_refused(access_command(0, 0, 0, 2), "access target 2");
    expect_refused(access_command(0, 0, 0, 3), "access target 3");
    expect_refused(access_command(0, 0, 1, TARGET_COUNTER), "counter write");
    set_enable(4'h2);
    table_read(1, 7, seq, offset, format, error);
    check(error, "table read of an enabled port was not refused");
    table_write(1, 7, 1, 2, FORMAT_FP8, error);
    check(error, "table write to an enabled port was not refused");
    table_read(0, 7, seq, offset, format, error);
    check(!error, "table read of a disabled port was refused while another port was enabled");

    // Disabled but not idle while words wait for credits
    set_enable(4'hA);
    send(3, flow_packet(3, 30, 1024, 0, 0, FORMAT_FP8));
    starve_credits(3, 0);
    alu[3].withhold = 1;
    set_enable(4'h2);
    apb_read_ok(REG_STATUS, data);
    check(!data[3], "port 3 shows idle with words waiting for credits");
    table_read(3, 30, seq, offset, format, error);
    check(error, "table read of a disabled port with words waiting was not refused");
    alu[3].withhold = 0;
    wait_status(8'h08, 8'h08, "port 3 idle");
    check_table(3, 30);

    // Length error on port 2 and sequence drop on port 1
    set_enable(4'hF);
    send(2, flow_packet(2, 31, 100, 0, 0, FORMAT_FP8));
    packet = flow_packet(2, 31, 100, 0, 0);
    packet.length_change = -WORD_BYTES;
    send(2, packet);
    send(1, make_packet(1, 32, 9, FORMAT_FP8, 0, 0, 20, 0));
    drain();
    apb_read_ok(REG_IRQ_STATUS, data);
    check(data[7:0] == 8'h24, $sformatf("IRQ_STATUS reads 0x%02h, expected 0x24", data[7:0]));
    check(!apb_irq, "apb_irq high with every source masked");
    apb_write_ok(REG_IRQ_ENABLE, 32'h04);
    core_cycles(40);
    check(apb_irq, "apb_irq low with a length error enabled");
    apb_write_ok(REG_IRQ_STATUS, 32'h04);
    core_cycles(40);
    apb_read_ok(REG_IRQ_STATUS, data);
    check(data[7:0] == 8'h20, $sformatf("IRQ_STATUS reads 0x%02h after clearing bit 2", data[7:0]));
    check(!apb_irq, "apb_irq still high after its source was cleared");
    apb_write_ok(REG_IRQ_ENABLE, 32'hF0);
    core_cycles(40);
    check(apb_irq, "apb_irq low with a sequence drop enabled");
    apb_write_ok(REG_IRQ_STATUS, 32'hF0);
    core_cycles(40);
    check(!apb_irq, "apb_irq still high after the sequence drop was cleared");
    for (int p = 0; p < PORTS; p++) begin
      scoreboard[p].model.irq_length = 0;
      scoreboard[p].model.irq_sequence = 0;
      check_counters(p);
    end
    check_interrupts();

    // Short frames on every port
    for (int p = 0; p < PORTS; p++) begin
      send(p, short_frame(p, short_sizes[p], short_stacks[p]));
    end
    drain();
    apb_read_ok(REG_IRQ_STATUS, data);
    check(data[7:0] == 8'h0F, $sformatf("IRQ_STATUS reads 0x%02h after a short frame on each port, expected 0x0F",
                                        data[7:0]));
    check_interrupts();
    check(!apb_irq, "apb_irq high after short frames with every source masked");
    for (int p = 0; p < PORTS; p++) begin
      apb_write_ok(REG_IRQ_ENABLE, 32'h10 << p);
      core_cycles(40);
      check(!apb_irq, $sformatf("apb_irq high with port %0d's sequence drop enabled after a short frame", p));
      apb_write_ok(REG_IRQ_ENABLE, 32'h01 << p);
      core_cycles(40);
      check(apb_irq, $sformatf("apb_irq low with port %0d's length error enabled after a short frame", p));
    end
    for (int p = 0; p < PORTS; p++) begin
      counter_read(p, DROP_SHORT, data, error);
      check(!error && data == 1, $sformatf("port %0d: DROP_SHORT reads %0d after one short frame", p, data));
    end
    apb_write_ok(REG_IRQ_ENABLE, 32'h0F);
    clear_interrupts();
    core_cycles(40);
    check_interrupts();
    check(!apb_irq, "apb_irq still high after the short frames' flags were cleared");

    // Length error on port 3 and short frame on port 1
    send(3, flow_packet(3, 34, 100, 0, 0, FORMAT_FP8));
    packet = flow_packet(3, 34, 100, 0, 0);
    packet.length_change = -WORD_BYTES;
    send(3, packet);
    send(1, short_frame(1, 40, 7));
    drain();
    apb_read_ok(REG_IRQ_STATUS, data);
    check(data[7:0] == 8'h0A, $sformatf("IRQ_STATUS reads 0x%02h after a length error on port 3 and a short frame on port 1, expected 0x0A",
                                        data[7:0]));
    check(apb_irq, "apb_irq low with the length errors of ports 1 and 3 enabled");
    check_interrupts();
    clear_interrupts();

    // Clear in the cycle of a DROP_SHORT event
    apb_write_ok(REG_IRQ_ENABLE, 32'h00);
    clear_meets_short(8);
    check_interrupts();
    clear_interrupts();
    for (int p = 0; p < PORTS; p++) begin
      check_counters(p);
    end
    check_interrupts();

    // OPCODE written while enabled
    opcode_while_enabled(40, opcode_stacks);
    set_enable(4'h0);
    wait_status(8'h0F, 8'h0F, "every port idle");
    set_opcode(OPCODE);
    core_cycles(20);
    set_enable(4'hF);
    check_interrupts();

    // Accesses to the core side during and right after a core reset
    set_enable(4'h0);
    wait_status(8'h0F, 8'h0F, "every port idle");
    apb_write_ok(REG_ACC_DATA0, {16'h0100, 16'h0042});
    apb_write_ok(REG_ACC_DATA1, FORMAT_FP32);
    fork
      begin
        @(posedge apb_penable);
        #3.0;
        core_reset_begin();
        #(CORE_RESET_NS);
        core_reset_end(0);
      end
      apb_write(REG_ACC_CMD, access_command(2, 9, 1, TARGET_TABLE), error);
    join
    check(error, "table write in flight across a core reset was not refused");
    table_read(2, 7, seq, offset, format, error);
    check(error, "table read while the tables initialise was not refused");
    apb_write(REG_IRQ_STATUS, 32'hFF, error);
    check(error, "interrupt clear while the core initialises was not refused");
    apb_read_ok(REG_STATUS, data);
    check(data[7:4] == 0, $sformatf("STATUS shows ready ports 0x%0h while the tables initialise", data[7:4]));
    wait_status(8'hF0, 8'hF0, "every port ready");
    check_table(2, 7);
    check_table(2, 9);
    for (int p = 0; p < PORTS; p++) begin
      check_counters(p);
    end
  endtask

  // COUNTER DELTAS
  task automatic read_counters(int port, output logic [31:0] values [NUM_COUNTERS]);
    bit error;
    for (int index = 0; index < NUM_COUNTERS; index++) begin
      counter_read(port, index, values[index], error);
      check(!error, $sformatf("port %0d: counter %s read refused", port, counter_name(index)));
    end
  endtask

  task automatic expect_counted(int port, logic [31:0] counted [NUM_COUNTERS], int index, int count, string what);
    logic [31:0] value;
    bit error;
    counter_read(port, index, value, error);
    check(!error && value - counted[index] == 32'(count),
          $sformatf("port %0d: %s raised %s by %0d, expected %0d", port, what, counter_name(index),
                    value - counted[index], count));
  endtask

  // The MAC offers the first beats of the packet and holds the rest until the run clears the hold.
  task automatic hold_after(int port, rpa_packet packet, int beats);
    mac[port].hold_packet = packet;
    mac[port].hold_beat = beats;
    send(port, packet);
  endtask

  task automatic wait_held(int port);
    while (!(mac[port].current != null && mac[port].current == mac[port].hold_packet
             && mac[port].beat == mac[port].hold_beat)) begin
      rx_edge(port);
    end
  endtask

  // OPCODE WRITE WHILE ENABLED
  // The ports keep comparing the old opcode until they are disabled and idle,
  // so the model takes the new one only after STATUS shows every port idle.
  // Leaves OPCODE + 1 in OPCODE and in every port, with the ports enabled.
  task automatic opcode_while_enabled(int flow, int stacks[PORTS]);
    rpa_packet packet;
    logic [31:0] counted [PORTS][NUM_COUNTERS];

    for (int p = 0; p < PORTS; p++) begin
      send(p, flow_packet(p, flow, 64, 0, stacks[p], FORMAT_FP8));
    end
    drain();
    for (int p = 0; p < PORTS; p++) begin
      read_counters(p, counted[p]);
    end

    // Old opcode still compared
    apb_write_ok(REG_OPCODE, 32'(OPCODE + 1));
    core_cycles(20);
    for (int p = 0; p < PORTS; p++) begin
      send(p, flow_packet(p, flow, 100, 0, stacks[p]));
      send(p, flow_packet(p, flow, 60, 0, stacks[p]));
      packet = fault_packet(p, flow, FAULT_NONE, 100, stacks[p]);
      packet.opcode = OPCODE + 1;
      send(p, packet);
    end
    drain();
    for (int p = 0; p < PORTS; p++) begin
      expect_counted(p, counted[p], PKT_DONE, 2, "the old opcode after an OPCODE write with the port enabled");
      expect_counted(p, counted[p], DROP_BTH, 1, "the new opcode before the port was disabled");
      check_counters(p);
    end

    // New opcode after a disable
    set_enable(4'h0);
    wait_status(8'h0F, 8'h0F, "every port idle");
    for (int p = 0; p < PORTS; p++) begin
      scoreboard[p].model.opcode = OPCODE + 1;
    end
    set_enable(4'hF);
    for (int p = 0; p < PORTS; p++) begin
      send(p, fault_packet(p, flow, FAULT_NONE, 100, stacks[p]));
      packet = flow_packet(p, flow, 100, 0, stacks[p]);
      packet.opcode = OPCODE + 1;
      send(p, packet);
    end
    drain();
    for (int p = 0; p < PORTS; p++) begin
      expect_counted(p, counted[p], PKT_DONE, 3, "the new opcode after a disable");
      expect_counted(p, counted[p], DROP_BTH, 2, "the old opcode after a disable");
      check_counters(p);
    end
  endtask

  // APB RESET UNDER A STARTED PACKET
  // Each port has parsed the first beat of a packet when presetn falls, and
  // the beat with its base transport header follows after the reset has
  // cleared OPCODE and CTRL. The port keeps its own opcode, so the packet
  // finishes, and the packet after it is dropped as DROP_DISABLED.
  task automatic run_apb_reset_inflight();
    int stacks[PORTS] = '{0, 3, 7, 13};
    rpa_packet held [PORTS];
    logic [31:0] counted [PORTS][NUM_COUNTERS];
    logic [31:0] data;

    start_block();
    for (int p = 0; p < PORTS; p++) begin
      send(p, flow_packet(p, 120, 64, 0, stacks[p], FORMAT_FP8));
    end
    drain();
    for (int p = 0; p < PORTS; p++) begin
      read_counters(p, counted[p]);
      held[p] = flow_packet(p, 120, 300, 0, stacks[p]);
      hold_after(p, held[p], 1);
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_held(p);
    end
    #100.0;

    apb_reset_begin();
    for (int p = 0; p < PORTS; p++) begin
      mac[p].assembling.may_lose = 0;
      mac[p].assembling.may_disable = 0;
    end
    #(APB_RESET_NS);
    apb_reset_end();
    apb_read_ok(REG_OPCODE, data);
    check(data == 0, $sformatf("OPCODE reads 0x%08h after the APB reset", data));
    apb_read_ok(REG_CTRL, data);
    check(data == 0, $sformatf("CTRL reads 0x%08h after the APB reset", data));
    core_cycles(20);
    for (int p = 0; p < PORTS; p++) begin
      mac[p].hold_packet = null;
      send(p, flow_packet(p, 121, 64, 0, stacks[p], FORMAT_FP8));
    end
    wait_all_sent();
    wait_status(8'h0F, 8'h0F, "every port idle");
    drain();
    for (int p = 0; p < PORTS; p++) begin
      expect_counted(p, counted[p], PKT_DONE, 1, "the packet started before the APB reset");
      expect_counted(p, counted[p], DROP_BTH, 0, "the packet started before the APB reset");
      expect_counted(p, counted[p], DROP_DISABLED, 1, "the packet sent after the APB reset");
      check_counters(p);
      resync_senders(p);
    end

    // OPCODE and CTRL written again
    set_opcode(OPCODE);
    set_enable(4'hF);
    for (int p = 0; p < PORTS; p++) begin
      send(p, flow_packet(p, 120, 200, 0, stacks[p]));
      send(p, flow_packet(p, 121, 40, 0, 0, FORMAT_FP8));
    end
    drain();

    // OPCODE written while enabled
    opcode_while_enabled(120, stacks);
    check_interrupts();
  endtask

  // IPv4 TOTAL LENGTH
  // A total length below 20 matches no UDP length, even one that it equals
  // plus 20 in 16 bits. The frames end before their claim, and their claim is
  // above 4096, so the IP check must come first.
  function automatic rpa_packet wrapped_total(int port, int total, int stack);
    rpa_packet packet = make_packet(port, 125, 0, FORMAT_FP8, 1, 0, total + 'h10000 - 20 - UDP_MIN_LENGTH, stack);
    packet.truncate = 200;
    return packet;
  endfunction

  task automatic run_ip_total_length();
    int stacks[PORTS] = '{0, 1, 3, 2};
    int totals[PORTS] = '{14, 14, 14, 0};
    logic [31:0] counted [PORTS][NUM_COUNTERS];

    start_block();
    for (int p = 0; p < PORTS; p++) begin
      read_counters(p, counted[p]);
      send(p, wrapped_total(p, totals[p], stacks[p]));
      send(p, flow_packet(p, 126, 100, 0, stacks[p], FORMAT_FP8));
    end
    drain();
    for (int p = 0; p < PORTS; p++) begin
      expect_counted(p, counted[p], DROP_IP, 1, $sformatf("IPv4 total length %0d with UDP length %0d",
                                                         totals[p], totals[p] + 'h10000 - 20));
      expect_counted(p, counted[p], DROP_RH, 0, $sformatf("IPv4 total length %0d with UDP length %0d",
                                                         totals[p], totals[p] + 'h10000 - 20));
      expect_counted(p, counted[p], PKT_DONE, 1, "the packet after the wrapped total length");
      check_counters(p);
    end
    check_interrupts();
  endtask

  // FRAMES CUT IN THEIR HEADER
  // A check fails only on whole fields, so a field whose bytes were all
  // received fails even when the frame ends before its last header byte.
  // Ports 2 and 3 end their frames by a receive reset after the beats taken.
  function automatic rpa_packet cut_packet(int port, int fault, int stack, int size);
    rpa_packet packet = fault_packet(port, 130, fault, 64, stack);
    packet.truncate = size;
    return packet;
  endfunction

  task automatic abort_held(int port);
    mac[port].abort_known = 1;
    receive_reset_begin(port);
    #(RX_RESET_NS);
    rx_rst_n[port] = 1;
    mac[port].hold_packet = null;
  endtask

  task automatic run_cut_header();
    logic [31:0] counted [PORTS][NUM_COUNTERS];
    logic [31:0] status;
    int reasons[PORTS] = '{DROP_IP, DROP_RH, DROP_IP, DROP_RH};
    int ip4_stacks[3] = '{0, 1, 3};

    start_block();
    for (int p = 0; p < PORTS; p++) begin
      read_counters(p, counted[p]);
    end

    // Failing fields: IP version in a 24-byte frame, reduction header version
    // one byte short of the header, and the same two ended by an abort beat
    send(0, cut_packet(0, FAULT_IP4_VERSION, 0, 24));
    send(1, cut_packet(1, FAULT_RH_VERSION, 0, 61));
    hold_after(2, cut_packet(2, FAULT_IP4_VERSION, 0, 0), 1);
    hold_after(3, cut_packet(3, FAULT_RH_VERSION, 1, 0), 2);
    wait_held(2);
    wait_held(3);
    #100.0;
    fork
      abort_held(2);
      abort_held(3);
    join
    wait_all_sent();
    drain();
    for (int p = 0; p < PORTS; p++) begin
      expect_counted(p, counted[p], reasons[p], 1, "a header field that fails in a cut frame");
      expect_counted(p, counted[p], DROP_SHORT, 0, "a header field that fails in a cut frame");
      check_counters(p);
    end
    apb_read_ok(REG_IRQ_STATUS, status);
    check(status[3:0] == 0, $sformatf("length error flags 0x%0h after frames dropped by a failing field", status[3:0]));
    check_interrupts();

    // MF set in frames that end with IP byte 6, untagged, one tag and two tags
    for (int p = 0; p < 3; p++) begin
      read_counters(p, counted[p]);
      send(p, cut_packet(p, FAULT_IP4_FRAGMENT, ip4_stacks[p], 21 + 4 * p));
    end
    drain();
    for (int p = 0; p < 3; p++) begin
      expect_counted(p, counted[p], DROP_IP, 1, "the MF flag in a frame that ends with IP byte 6");
      expect_counted(p, counted[p], DROP_SHORT, 0, "the MF flag in a frame that ends with IP byte 6");
      check_counters(p);
    end
    apb_read_ok(REG_IRQ_STATUS, status);
    check(status[3:0] == 0, $sformatf("length error flags 0x%0h after frames dropped for the MF flag", status[3:0]));
    check_interrupts();

    // Fields cut in their middle fail nothing: the UDP length against a wrong
    // total length, the fragment offset cut after IP byte 6, the UDP length
    // against a wrong IPv6 payload length, and a reserved byte after the abort
    for (int p = 0; p < PORTS; p++) begin
      read_counters(p, counted[p]);
    end
    send(0, cut_packet(0, FAULT_IP4_LENGTH, 0, 39));
    send(1, cut_packet(1, FAULT_IP4_OFFSET, 0, 21));
    send(2, cut_packet(2, FAULT_IP6_LENGTH, 13, 67));
    hold_after(3, cut_packet(3, FAULT_RH_RESERVED, 1, 0), 2);
    wait_held(3);
    #100.0;
    abort_held(3);
    wait_all_sent();
    drain();
    for (int p = 0; p < PORTS; p++) begin
      expect_counted(p, counted[p], DROP_SHORT, 1, "a frame cut inside a failing field");
      check_counters(p);
    end
    apb_read_ok(REG_IRQ_STATUS, status);
    check(status[3:0] == 4'hF, $sformatf("length error flags 0x%0h after a short frame on each port", status[3:0]));
    check_interrupts();
  endtask

  // OPCODE WRITE ACROSS A PAUSE OF CLK_CORE
  // clk_core stops a few ns after the edge where cfg_opcode_load falls for an
  // OPCODE write of 0x20, and the write ends and CTRL enables every port
  // while it is stopped, so that after the restart the level and the enable
  // are first sampled at the same edge. Each port must load 0x20 before the
  // enable reaches it: a packet with 0x20 is merged and one with 0x64 is
  // dropped as DROP_BTH.
  localparam int PAUSE_OPCODE = 'h20;

  task automatic read_opcode_counters(output logic [31:0] counted [PORTS][NUM_COUNTERS]);
    int indexes[2] = '{PKT_DONE, DROP_BTH};
    bit error;
    for (int p = 0; p < PORTS; p++) begin
      counted[p] = '{default: 0};
      foreach (indexes[i]) begin
        counter_read(p, indexes[i], counted[p][indexes[i]], error);
        check(!error, $sformatf("port %0d: counter %s read refused", p, counter_name(indexes[i])));
      end
    end
  endtask

  task automatic expect_opcode_counted(logic [31:0] counted [PORTS][NUM_COUNTERS], int done, int dropped,
                                       string what);
    for (int p = 0; p < PORTS; p++) begin
      expect_counted(p, counted[p], PKT_DONE, done, what);
      expect_counted(p, counted[p], DROP_BTH, dropped, what);
    end
  endtask

  task automatic disable_idle();
    set_enable(4'h0);
    wait_status(8'h0F, 8'h0F, "every port idle");
  endtask

  // Leaves every port disabled and idle, with OPCODE and the copies at 0x64,
  // once a packet with 0x64 has been merged on each port.
  task automatic opcode_accepted(int flow, int stacks[PORTS]);
    logic [31:0] counted [PORTS][NUM_COUNTERS];

    disable_idle();
    set_opcode(OPCODE);
    read_opcode_counters(counted);
    set_enable(4'hF);
    for (int p = 0; p < PORTS; p++) begin
      send(p, flow_packet(p, flow, 100, 1, stacks[p]));
    end
    drain();
    expect_opcode_counted(counted, 1, 0, "OPCODE 0x64 before the pause");
    disable_idle();
  endtask

  task automatic opcode_pause_trial(real stop_ns, real pause_ns, int flow, int stacks[PORTS]);
    logic [31:0] counted [PORTS][NUM_COUNTERS];
    logic [31:0] data;
    realtime stopped_at = 0;
    realtime restarted_at = 0;
    realtime enabled_at = 0;
    rpa_packet packet;
    string trial = $sformatf("stop %0.1f ns after the OPCODE setup edge, restart %0.1f ns later",
                             stop_ns, pause_ns);

    opcode_accepted(flow, stacks);
    read_opcode_counters(counted);
    fork
      begin
        set_opcode(PAUSE_OPCODE);
        set_enable(4'hF);
      end
      begin
        do @(posedge pclk); while (!(apb_psel && !apb_penable && apb_pwrite && apb_paddr == REG_OPCODE));
        #(stop_ns);
        core_pause = 1;
        stopped_at = $realtime;
        #(pause_ns);
        core_pause = 0;
        restarted_at = $realtime;
      end
      begin
        do @(posedge pclk); while (!(apb_psel && apb_penable && apb_pready && apb_pwrite && apb_paddr == REG_CTRL));
        enabled_at = $realtime;
      end
    join
    check(enabled_at > stopped_at && enabled_at < restarted_at,
          $sformatf("%s: CTRL written at %t, outside the pause", trial, enabled_at));
    core_cycles(20);
    apb_read_ok(REG_OPCODE, data);
    check(data == PAUSE_OPCODE, $sformatf("%s: OPCODE reads 0x%08h", trial, data));

    for (int p = 0; p < PORTS; p++) begin
      packet = flow_packet(p, flow, 100, 1, stacks[p]);
      packet.opcode = PAUSE_OPCODE;
      send(p, packet);
      send(p, fault_packet(p, flow, FAULT_NONE, 100, stacks[p]));
    end
    drain();
    expect_opcode_counted(counted, 1, 1, {"OPCODE 0x20 written across a pause, ", trial});
  endtask

  task automatic run_opcode_pause();
    int stacks[PORTS] = '{0, 3, 7, 13};
    real stops[8] = '{3.0, 18.0, 5.4, 8.3, 10.0, 11.7, 13.2, 15.6};
    real pauses[8] = '{100.0, 400.0, 163.7, 251.2, 318.9, 120.5, 377.3, 205.0};

    start_block();
    foreach (stops[trial]) begin
      opcode_pause_trial(stops[trial], pauses[trial], 140, stacks);
    end
    for (int p = 0; p < PORTS; p++) begin
      check_counters(p);
    end
    check_interrupts();
  endtask

  // RUN SELECTION
  initial begin
    #0.1;
    $display("run %s", test_name);
    case (test_name)
      "workload": run_workload();
      "min_flows": run_min_flows();
      "headers": run_headers();
      "credit_starve": run_credit_starve();
      "ip_alternate": run_ip_alternate();
      "tlast": run_tlast();
      "restart": run_restart();
      "resets": run_resets();
      "reset_sweep": run_reset_sweep();
      "counters": run_counters();
      "table_collide": run_table_collide();
      "apb": run_apb();
      "apb_reset_inflight": run_apb_reset_inflight();
      "ip_total_length": run_ip_total_length();
      "cut_header": run_cut_header();
      "opcode_pause": run_opcode_pause();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_bench();
  end

endmodule
