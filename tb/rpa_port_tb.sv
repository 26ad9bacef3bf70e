`timescale 1ns/1ps
module rpa_port_tb #(
  parameter int DEPTH = 4                      // residual cache depth of the partition's default
);
  localparam real RX_PERIOD_NS = 1.28;

  int seed;
  int num_packets;
  int num_flows;
  int error_permille;
  int credit_stall_permille;

  real period_ns = 1.0;
  logic clk = 1'b0;
  logic rx_clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_core_n = 1'b0;

  // CLOCKS
  // While core_paused is set, clk_core stops low at its next falling edge and
  // rises again at core_restart, so that a pause never shortens a phase.
  bit      core_paused;
  realtime core_restart;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("period_ns=%f", period_ns));
    fork
      begin
        #0.5;
        forever begin
          #(period_ns / 2.0) clk = ~clk;
          if (!clk && core_paused) begin
            wait (!core_paused);
            #(core_restart - period_ns / 2.0 - $realtime);
          end
        end
      end
      #0.31 forever #(RX_PERIOD_NS / 2.0) rx_clk = ~rx_clk;
    join_none
  end

  // DUT
  logic         cfg_enable;
  logic [7:0]   cfg_opcode = 8'h64;
  logic         cfg_opcode_load = 1'b1;
  logic         tbl_ready = 1'b1;
  logic [255:0] rx_tdata;
  logic [31:0]  rx_tkeep;
  logic         rx_tlast;
  logic         rx_tvalid;
  logic         rx_tready;
  logic [7:0]   scan_out;
  logic         evt_drop_eth;
  logic         evt_drop_ip;
  logic         evt_drop_udp;
  logic         evt_drop_bth;
  logic         evt_drop_rh;
  logic         evt_drop_short;
  logic         evt_drop_disabled;
  logic         lkp_valid;
  logic [7:0]   lkp_flow;
  logic [15:0]  lkp_seq;
  logic [1:0]   lkp_format;
  logic         lkp_first;
  logic         lkp_last;
  logic [13:0]  lkp_length;
  logic         rsp_valid;
  logic         rsp_accept;
  logic [15:0]  rsp_offset;
  logic [4:0]   rsp_count;
  logic [247:0] rsp_bytes;
  logic         wb_valid;
  logic         wb_error;
  logic [7:0]   wb_flow;
  logic [4:0]   wb_count;
  logic [247:0] wb_bytes;
  logic         word_valid;
  logic [255:0] word_data;
  logic [7:0]   word_flow;
  logic [10:0]  word_offset;
  logic [1:0]   word_format;
  logic         word_last;
  logic         word_error;
  logic [5:0]   word_byte_count;
  logic         word_credit;
  logic         sts_idle;
  logic         evt_pkt_done;
  logic         evt_drop_sequence;
  logic         evt_length_error;

  rpa_port dut (
    .clk_core(clk), .rx_clk, .rst_core_n, .rx_rst_n(rst_n),
    .rx_tdata, .rx_tkeep, .rx_tlast, .rx_tvalid, .rx_tready,
    .lkp_valid, .lkp_flow, .lkp_seq, .lkp_format, .lkp_first, .lkp_last, .lkp_length,
    .rsp_valid, .rsp_accept, .rsp_offset, .rsp_count, .rsp_bytes,
    .wb_valid, .wb_error, .wb_flow, .wb_count, .wb_bytes,
    .word_valid, .word_data, .word_flow, .word_offset, .word_format, .word_last, .word_error,
    .word_byte_count, .word_credit,
    .cfg_enable, .cfg_opcode, .cfg_opcode_load, .tbl_ready, .sts_idle,
    .evt_pkt_done, .evt_drop_eth, .evt_drop_ip, .evt_drop_udp, .evt_drop_bth, .evt_drop_rh,
    .evt_drop_short, .evt_drop_disabled, .evt_drop_sequence, .evt_length_error,
    .scan_mode(1'b0), .scan_en(1'b0), .scan_in(8'd0), .scan_out
  );

  // STIMULUS
  typedef struct {
    int flow;
    int seq;
    int format;
    bit first;
    bit last;
    int claimed;
    int actual;
    bit error;
    int lane;
    byte payload [$];
  } packet_t;

  packet_t packets [$];
  int element_size [3] = '{4, 2, 1};
  int header_lanes [6] = '{30, 2, 6, 18, 22, 26};

  int flow_seq [256];
  int flow_format [256];
  bit flow_open [256];
  int flow_broken [256];
  bit small_packets;
  bit minimum_frames;
  bit round_robin;

  function automatic int rand_range(int low, int high);
    return low + ($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int permille);
    return ($urandom % 1000) < permille;
  endfunction

  task automatic make_packet(int index);
    packet_t p;
    int flow;
    int size;
    int count;
    flow = round_robin ? (index % num_flows) : rand_range(0, num_flows - 1);
    p.flow = flow;
    if (flow_broken[flow] > 0) begin
      flow_broken[flow]--;
      if (flow_broken[flow] == 0) begin
        flow_open[flow] = 1'b0;
      end
    end
    p.first = !flow_open[flow] || chance(30);
    if (p.first) begin
      flow_format[flow] = rand_range(0, 2);
      flow_seq[flow] = rand_range(0, 65535);
      flow_open[flow] = 1'b1;
    end
    p.format = flow_format[flow];
    p.seq = flow_seq[flow];
    if (chance(10)) begin
      p.seq = (p.seq + 1) & 16'hffff;
    end
    flow_seq[flow] = (flow_seq[flow] + 1) & 16'hffff;
    p.last = chance(60);
    if (p.last) begin
      flow_open[flow] = 1'b0;
    end
    size = element_size[p.format];
    if (minimum_frames) begin
      count = 1;
    end else if (small_packets) begin
      count = rand_range(1, 30 / size);
    end else if (chance(100)) begin
      count = rand_range(1, 4096 / size);
    end else if (chance(500)) begin
      count = rand_range(1, 40 / size);
    end else begin
      count = rand_range(1, 200 / size);
    end
    p.claimed = count * size;
    p.error = chance(error_permille);
    p.actual = p.claimed;
    if (p.error) begin
      flow_broken[flow] = 2;
      p.actual = rand_range(0, p.claimed);
    end
    p.lane = header_lanes[rand_range(0, 5)];
    for (int i = 0; i < p.actual; i++) begin
      p.payload.push_back(byte'($urandom));
    end
    packets.push_back(p);
  endtask

  // FRAMES
  int header_lengths [6] = '{62, 66, 70, 82, 86, 90};
  byte frame_bytes [$];
  int frame_ends [$];

  task automatic push16(int value);
    frame_bytes.push_back(byte'(value >> 8));
    frame_bytes.push_back(byte'(value));
  endtask

  task automatic make_frame(int index, bit junk, logic [7:0] opcode = 8'h64);
    packet_t p;
    int shape;
    int udp_length;
    int total;
    int tail;
    p = packets[index];
    shape = (p.lane == 30) ? 0 : (p.lane == 2) ? 1 : (p.lane == 6) ? 2 : (p.lane == 18) ? 3 : (p.lane == 22) ? 4 : 5;
    udp_length = 8 + 12 + 8 + p.claimed + 4;
    for (int i = 0; i < 12; i++) frame_bytes.push_back(byte'(i + 1));
    for (int i = 0; i < shape % 3; i++) begin
      push16((i == 0) ? 16'h8100 : 16'h88A8);
      push16(16'h0005);
    end
    if (shape < 3) begin
      push16(16'h0800);
      frame_bytes.push_back(8'h45);
      frame_bytes.push_back(8'h00);
      push16(udp_length + 20);
      push16(16'h1234);
      push16(16'h4000);
      frame_bytes.push_back(8'd64);
      frame_bytes.push_back(8'd17);
      push16(16'h0000);
      for (int i = 0; i < 8; i++) frame_bytes.push_back(byte'(10 + i));
    end else begin
      push16(16'h86DD);
      push16(16'h6000);
      push16(16'h0000);
      push16(udp_length);
      frame_bytes.push_back(8'd17);
      frame_bytes.push_back(8'd64);
      for (int i = 0; i < 32; i++) frame_bytes.push_back(byte'(20 + i));
    end
    push16(16'hC000);
    push16(junk ? 16'd4790 : 16'd4791);
    push16(udp_length);
    push16(16'h0000);
    frame_bytes.push_back(opcode);
    for (int i = 0; i < 11; i++) frame_bytes.push_back(8'h00);
    frame_bytes.push_back(byte'(8'h10 | (p.format << 2) | (p.first << 1) | p.last));
    frame_bytes.push_back(byte'(p.flow));
    push16(p.seq);
    for (int i = 0; i < 4; i++) frame_bytes.push_back(8'h00);
    foreach (p.payload[i]) frame_bytes.push_back(p.payload[i]);
    // A short frame ends early. A long one carries extra bytes before its ICRC.
    if (p.error && (p.actual == p.claimed)) begin
      tail = rand_range(1, 40);
      for (int i = 0; i < tail; i++) frame_bytes.push_back(byte'($urandom));
    end
    for (int i = 0; i < 4; i++) frame_bytes.push_back(8'hCC);
    frame_ends.push_back(frame_bytes.size());
  endtask

  // MAC MODEL
  int frame_position;
  int frames_sent;
  longint beats_offered;                       // from the first accepted beat on
  longint beats_accepted;

  always @(posedge rx_clk) begin
    if (!rst_n) begin
      rx_tvalid <= 1'b0;
      frame_position = 0;
      frames_sent = 0;
    end else begin
      int start;
      int stop;
      if (rx_tvalid && (rx_tready || (beats_accepted > 0))) begin
        beats_offered++;
      end
      if (rx_tvalid && rx_tready) begin
        beats_accepted++;
        frame_position += 32;
        if (rx_tlast) begin
          frame_position = frame_ends[frames_sent];
          frames_sent++;
        end
      end
      if (frames_sent < frame_ends.size()) begin
        start = frame_position;
        stop = frame_ends[frames_sent];
        rx_tvalid <= 1'b1;
        rx_tlast <= (stop - start) <= 32;
        for (int i = 0; i < 32; i++) begin
          rx_tdata[8 * i +: 8] <= (start + i < stop) ? frame_bytes[start + i] : 8'hEE;
          rx_tkeep[i] <= (start + i < stop);
        end
      end else begin
        rx_tvalid <= 1'b0;
      end
    end
  end

  // TOP MODEL AND REFERENCE
  typedef struct {
    int flow;
    int lookup_index;
    bit error;
    int count;
    byte bytes [$];
  } writeback_t;

  typedef struct {
    logic [255:0] data;
    int flow;
    int offset;
    int format;
    bit last;
    bit error;
    int byte_count;
  } word_t;

  int table_seq [256];
  int table_offset [256];
  int table_format [256];
  int store_count [256];
  byte store_bytes [256][31];

  byte pending [256][$];
  int vector_index [256];
  bit broken [256];
  int latest_first [256];                      // newest first-flag lookup of the flow that has left

  writeback_t writebacks [$];
  word_t expected_words [$];
  logic [247:0] response_bytes [3];
  logic [15:0] response_offset [3];
  logic [4:0] response_count [3];
  logic [2:0] response_valid;
  logic [2:0] response_accept;

  int lookups_seen;
  int expected_done;
  int expected_drops;
  int expected_length_errors;
  int seen_done;
  int seen_drops;
  int seen_length_errors;
  int words_seen;
  int writebacks_seen;
  int errors;
  int suppressed;
  int overtaken;
  int error_limit = 10;

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  task automatic fail(string message);
    errors++;
    $display("ERROR at %t: %s", $realtime, message);
    if (errors > error_limit) begin
      finish_bench();
    end
  endtask

  task automatic emit_word(int flow, byte bytes [$], bit last, bit error, int format);
    word_t w;
    w.data = '0;
    for (int i = 0; i < bytes.size(); i++) begin
      w.data[8 * i +: 8] = bytes[i];
    end
    w.flow = flow;
    w.offset = vector_index[flow] & 11'h7ff;
    w.format = format;
    w.last = last;
    w.error = error;
    w.byte_count = bytes.size();
    expected_words.push_back(w);
  endtask

  task automatic reference_packet(int packet_index, bit accept);
    packet_t p;
    writeback_t w;
    byte chunk [$];
    p = packets[packet_index];
    if (!accept || (broken[p.flow] && !p.first)) begin
      expected_drops++;
      return;
    end
    if (p.first) begin
      pending[p.flow].delete();
      vector_index[p.flow] = 0;
      broken[p.flow] = 1'b0;
    end
    foreach (p.payload[i]) begin
      pending[p.flow].push_back(p.payload[i]);
    end
    while (pending[p.flow].size() >= 32) begin
      chunk.delete();
      for (int i = 0; i < 32; i++) begin
        chunk.push_back(pending[p.flow].pop_front());
      end
      emit_word(p.flow, chunk, p.last && !p.error && (pending[p.flow].size() == 0), 1'b0, p.format);
      vector_index[p.flow]++;
    end
    if (p.error) begin
      emit_word(p.flow, pending[p.flow], p.last, 1'b1, p.format);
      pending[p.flow].delete();
      broken[p.flow] = 1'b1;
      expected_length_errors++;
    end else if (p.last) begin
      if (pending[p.flow].size() > 0) begin
        emit_word(p.flow, pending[p.flow], 1'b1, 1'b0, p.format);
      end
      pending[p.flow].delete();
    end
    w.flow = p.flow;
    w.lookup_index = packet_index;
    w.error = p.error;
    w.count = pending[p.flow].size();
    w.bytes = pending[p.flow];
    writebacks.push_back(w);
    expected_done++;
  endtask

  // WRITE-BACK CHECK
  // Write-backs are compared in packet order. A broken-flow write must be left out once a
  // younger first-flag lookup of its flow has left, this cycle included, and must be sent
  // otherwise. The cycle of a write-back is not checked.
  function automatic bit restarted(writeback_t w);
    return w.error && (latest_first[w.flow] > w.lookup_index);
  endfunction

  function automatic bit agrees(writeback_t w);
    if ((wb_flow != 8'(w.flow)) || (wb_error != w.error)) return 1'b0;
    if (w.error) return 1'b1;
    if (wb_count != 5'(w.count)) return 1'b0;
    for (int i = 0; i < w.count; i++) begin
      if (wb_bytes[8 * i +: 8] != w.bytes[i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic check_writeback();
    writeback_t w;
    while ((writebacks.size() > 0) && restarted(writebacks[0])) begin
      suppressed++;
      void'(writebacks.pop_front());
    end
    if (writebacks.size() == 0) begin
      fail($sformatf("write-back flow %0d error %0d count %0d with no packet left to write back",
                     wb_flow, wb_error, wb_count));
      return;
    end
    w = writebacks.pop_front();
    if (!w.error && (latest_first[w.flow] > w.lookup_index)) overtaken++;
    if (agrees(w)) return;

    // a dropped write-back shows as a later packet's one, so look a few packets ahead
    for (int ahead = 0; (ahead < DEPTH) && (ahead < writebacks.size()); ahead++) begin
      if (agrees(writebacks[ahead])) begin
        fail($sformatf("write-back of flow %0d error %0d count %0d (lookup %0d) missing, a later packet's came instead",
                       w.flow, w.error, w.count, w.lookup_index));
        for (int i = 0; i <= ahead; i++) begin
          if (!restarted(writebacks[0]) && (i < ahead)) begin
            fail($sformatf("write-back of flow %0d error %0d count %0d (lookup %0d) missing",
                           writebacks[0].flow, writebacks[0].error, writebacks[0].count, writebacks[0].lookup_index));
          end
          void'(writebacks.pop_front());
        end
        return;
      end
    end

    if (w.error || wb_error || (wb_flow != 8'(w.flow))) begin
      fail($sformatf("write-back flow %0d error %0d, expected flow %0d error %0d (lookup %0d)",
                     wb_flow, wb_error, w.flow, w.error, w.lookup_index));
    end else if (wb_count != 5'(w.count)) begin
      fail($sformatf("write-back of flow %0d count %0d, expected %0d (lookup %0d)",
                     w.flow, wb_count, w.count, w.lookup_index));
    end else begin
      fail($sformatf("write-back of flow %0d bytes %h differ in the lowest %0d lanes (lookup %0d)",
                     w.flow, wb_bytes, w.count, w.lookup_index));
    end
  endtask

  // LATENCY FROM LOOKUP TO WRITE-BACK
  // Write-backs leave in the order of the accepted lookups.
  longint lookup_cycles [$];
  longint latency;
  longint shortest_latency;
  longint longest_latency;
  int     most_in_flight;                      // packets already in flight when a lookup leaves

  // CORE SIDE
  always @(posedge clk) begin
    bit accept;
    int flow;
    if (!rst_n) begin
      response_valid <= '0;
      rsp_valid <= 1'b0;
    end else begin
      // A lookup leaving in this cycle already counts as a restart for the write-back.
      if (lkp_valid && lkp_first) begin
        latest_first[lkp_flow] = lookups_seen;
      end

      // write-backs first, since a lookup in the same cycle sees them
      if (wb_valid) begin
        writebacks_seen++;
        check_writeback();
        if (lookup_cycles.size() != 0) begin
          latency = cycle_count - lookup_cycles.pop_front();
          if ((latency < shortest_latency) || (shortest_latency == 0)) shortest_latency = latency;
          if (latency > longest_latency) longest_latency = latency;
        end
        if (wb_error) begin
          table_format[wb_flow] = 3;
          table_offset[wb_flow] = 0;
          table_seq[wb_flow] = 0;
        end else begin
          store_count[wb_flow] = wb_count;
          for (int i = 0; i < 31; i++) begin
            store_bytes[wb_flow][i] = wb_bytes[8 * i +: 8];
          end
        end
      end

      // lookup and sequence check
      if (lkp_valid) begin
        flow = lkp_flow;
        if (lookups_seen >= packets.size()) begin
          fail("lookup without a packet sent");
        end else if ((flow != packets[lookups_seen].flow) || (lkp_seq != 16'(packets[lookups_seen].seq))) begin
          fail("lookup out of order");
        end
        accept = lkp_first || ((table_format[flow] == lkp_format) && (table_seq[flow] == lkp_seq));
        response_accept[0] <= accept;
        response_offset[0] <= lkp_first ? 16'd0 : 16'(table_offset[flow]);
        response_count[0] <= lkp_first ? 5'd0 : 5'(store_count[flow]);
        for (int i = 0; i < 31; i++) begin
          response_bytes[0][8 * i +: 8] <= store_bytes[flow][i];
        end
        if (accept) begin
          lookup_cycles.push_back(cycle_count);
          table_offset[flow] = ((lkp_first ? 0 : table_offset[flow]) + lkp_length) & 16'hffff;
          table_seq[flow] = (lkp_seq + 1) & 16'hffff;
          table_format[flow] = lkp_last ? 3 : lkp_format;
        end
        if (lookups_seen < packets.size()) begin
          reference_packet(lookups_seen, accept);
        end
        lookups_seen++;
      end
      response_valid <= {response_valid[1:0], lkp_valid};
      for (int i = 1; i < 3; i++) begin
        response_accept[i] <= response_accept[i - 1];
        response_offset[i] <= response_offset[i - 1];
        response_count[i] <= response_count[i - 1];
        response_bytes[i] <= response_bytes[i - 1];
      end
      rsp_valid <= response_valid[1];
      rsp_accept <= response_accept[1];
      rsp_offset <= response_offset[1];
      rsp_count <= response_count[1];
      rsp_bytes <= response_bytes[1];

      // events
      if (evt_pkt_done) seen_done++;
      if (evt_length_error) seen_length_errors++;
      if (evt_drop_sequence) seen_drops++;

      // words
      if (word_valid) begin
        word_t w;
        if (expected_words.size() == 0) begin
          fail("unexpected word");
        end else begin
          w = expected_words.pop_front();
          if ((word_data !== w.data) || (word_flow != 8'(w.flow)) || (word_offset != 11'(w.offset))
              || (word_format != 2'(w.format)) || (word_last != w.last) || (word_error != w.error)
              || (word_byte_count != 6'(w.byte_count))) begin
            fail($sformatf("word %0d: flow %0d offset %0d count %0d last %0d error %0d, expected flow %0d offset %0d count %0d last %0d error %0d%s",
                           words_seen, word_flow, word_offset, word_byte_count, word_last, word_error,
                           w.flow, w.offset, w.byte_count, w.last, w.error,
                           (word_data !== w.data) ? " (data differs)" : ""));
          end
        end
        words_seen++;
      end
    end
  end

  longint cycle_count;
  always @(posedge clk) cycle_count++;

  // ALU CREDITS
  // Each word comes back as a credit after the link's registers, as from an ALU that frees
  // its buffer at once. A credit stall holds the returns back for a while. A core reset
  // clears the partition's credits, so they are granted again once the tables are ready.
  logic [5:0] credit_line;
  int credits_granted;
  int words_received;
  int stall_cycles;
  int credits_owed;

  always @(posedge clk) begin
    if (!rst_core_n) begin
      word_credit <= 1'b0;
      credit_line <= '0;
      stall_cycles = 0;
      credits_owed = 16;
    end else begin
      if (word_valid) begin
        words_received++;
        if (words_received > credits_granted) fail("word sent without a credit");
      end
      if (credit_line[5]) credits_owed++;
      credit_line <= {credit_line[4:0], word_valid};
      if (stall_cycles > 0) begin
        stall_cycles--;
      end else if (chance(credit_stall_permille)) begin
        stall_cycles = rand_range(20, 60);
      end
      if ((credits_owed > 0) && (stall_cycles == 0) && (cycle_count > 40) && tbl_ready) begin
        credits_owed--;
        credits_granted++;
        word_credit <= 1'b1;
      end else begin
        word_credit <= 1'b0;
      end
    end
  end

  // UNKNOWN CONTROL OUTPUTS
  int reset_age;
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_age = 0;
    end else begin
      reset_age++;
      if ((reset_age > 6) && $isunknown({lkp_valid, wb_valid, word_valid, sts_idle, rx_tready, evt_pkt_done,
            evt_drop_sequence, evt_length_error, evt_drop_eth, evt_drop_ip, evt_drop_udp, evt_drop_bth,
            evt_drop_rh, evt_drop_short, evt_drop_disabled})) begin
        fail("control output unknown after reset");
      end
      if ((reset_age > 6) && lkp_valid && $isunknown({lkp_flow, lkp_first, lkp_last, lkp_format})) fail("lookup fields unknown");
      if ((reset_age > 6) && wb_valid && $isunknown({wb_flow, wb_error, wb_count})) fail("write-back fields unknown");
      if ((reset_age > 6) && word_valid && $isunknown({word_flow, word_offset, word_last, word_error, word_byte_count, word_data})) fail("word fields unknown");
    end
  end

  // OUTPUT SPACING CHECKS
  logic [4:0] lookup_history;
  logic [2:0] broken_history;
  logic       wb_history;
  int         in_flight;

  always @(posedge clk) begin
    if (!rst_n) begin
      lookup_history <= '0;
      broken_history <= '0;
      wb_history <= 1'b0;
      in_flight = 0;
    end else begin
      lookup_history <= {lookup_history[3:0], lkp_valid};
      broken_history <= {broken_history[1:0], wb_valid && wb_error};
      wb_history <= wb_valid;
      if (lkp_valid && lookup_history[0]) fail("lookups 1 cycle apart");
      if (lkp_valid && lookup_history[1] && lookup_history[3]) fail("two gaps of 2 in a row");
      if (lkp_valid && ((wb_valid && wb_error) || broken_history[0] || broken_history[1])) begin
        fail("lookup within 2 cycles of a broken-flow write");
      end
      if (wb_valid && wb_history) fail("write-backs 1 cycle apart");
      if (lkp_valid && (in_flight > most_in_flight)) most_in_flight = in_flight;
      in_flight = in_flight + int'(lkp_valid) - int'(evt_pkt_done) - int'(evt_drop_sequence);
      if (in_flight > DEPTH) fail($sformatf("%0d packets in flight", in_flight));
    end
  end

  // WATCHDOG
  initial begin
    real limit_us = 100.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: still running after %0.1f us, %0d of %0d lookups, %0d words waiting",
                   limit_us, lookups_seen, num_packets, expected_words.size()));
    finish_bench();
  end

  // OPCODE WRITE AROUND A CORE RESET
  // The register file lowers cfg_opcode_load a pclk cycle before the write's
  // edge and raises it a pclk cycle after. The bits reach the partition at
  // different times within their 2 ns bound, so bit 2 and bit 6, the two that
  // differ between 0x64 and 0x20, arrive 0.4 ns apart, in either order.
  localparam real PCLK_NS = 10.0;

  int bth_drops;
  int header_drops;

  always @(posedge clk) begin
    if (evt_drop_bth) bth_drops++;
    if (evt_drop_eth || evt_drop_ip || evt_drop_udp || evt_drop_bth || evt_drop_rh || evt_drop_short
        || evt_drop_disabled) begin
      header_drops++;
    end
  end

  task automatic write_opcode(logic [7:0] value, real edge_ns, bit bit6_first);
    #(edge_ns - PCLK_NS) cfg_opcode_load = 1'b0;
    #(PCLK_NS);
    for (int i = 0; i < 8; i++) begin
      automatic int bit_index = i;
      automatic real arrival = 0.8;
      if (bit_index == 2) arrival = bit6_first ? 1.0 : 0.6;
      if (bit_index == 6) arrival = bit6_first ? 0.6 : 1.0;
      fork
        #(arrival) cfg_opcode[bit_index] = value[bit_index];
      join_none
    end
    #(PCLK_NS) cfg_opcode_load = 1'b1;
  endtask

  // One first and last packet, sent alone. Its lookup or its drop is awaited,
  // and a packet that was not looked up leaves the reference's queue.
  int next_flow;

  task automatic send_alone(logic [7:0] opcode, output bit looked_up, output bit bth_drop);
    packet_t p;
    int lookups_before;
    int drops_before;
    int bth_before;
    int guard;
    p.flow = next_flow;
    next_flow = (next_flow + 1) % 256;
    p.seq = rand_range(0, 65535);
    p.format = 2;
    p.first = 1'b1;
    p.last = 1'b1;
    p.claimed = rand_range(1, 64);
    p.actual = p.claimed;
    p.error = 1'b0;
    p.lane = header_lanes[rand_range(0, 5)];
    for (int i = 0; i < p.actual; i++) p.payload.push_back(byte'($urandom));
    lookups_before = lookups_seen;
    drops_before = header_drops;
    bth_before = bth_drops;
    packets.push_back(p);
    make_frame(packets.size() - 1, 1'b0, opcode);

    guard = 0;
    while ((lookups_seen == lookups_before) && (header_drops == drops_before) && (guard < 2000)) begin
      @(posedge clk);
      guard++;
    end
    looked_up = lookups_seen != lookups_before;
    bth_drop = bth_drops != bth_before;
    if (!looked_up) void'(packets.pop_back());
    if (!looked_up && (header_drops == drops_before)) begin
      fail($sformatf("opcode 0x%h: neither looked up nor dropped", opcode));
    end
    while (((expected_words.size() != 0) || (seen_done != expected_done)) && (guard < 4000)) begin
      @(posedge clk);
      guard++;
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic wait_idle(bit level);
    int guard = 0;
    while ((sts_idle !== level) && (guard < 1000)) begin
      @(posedge clk);
      guard++;
    end
    if (sts_idle !== level) fail($sformatf("sts_idle never went to %0d", level));
  endtask

  // Disabled and idle, so that the copy takes OPCODE, written here first when
  // an opcode is given, then enabled again. The write starts 0.3 ns after an
  // edge, because a level change at an edge is a race in which the
  // synchronizer and the assertions' sampled values can disagree.
  task automatic cycle_enable(int opcode = -1);
    cfg_enable = 1'b0;
    wait_idle(1'b1);
    if (opcode >= 0) write_opcode(8'(opcode), PCLK_NS + 0.3, 1'b0);
    repeat (10) @(posedge clk);
    cfg_enable = 1'b1;
    wait_idle(1'b0);
    repeat (6) @(posedge clk);
  endtask

  // Both resets released behind a frame to a wrong UDP port, which the
  // receive side drops as the first frame after a reset
  task automatic release_resets();
    make_packet(0);
    make_frame(0, 1'b1);
    void'(packets.pop_front());
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    rst_core_n <= 1'b1;
    while (frames_sent < frame_ends.size()) @(posedge clk);
    repeat (20) @(posedge clk);
  endtask

  // After a write from 0x64 to 0x20 the port compares one of the two, and
  // 0x20 once it has been disabled and idle.
  task automatic check_old_or_new(string point, inout int kept_old, inout int took_new);
    bit looked_up;
    bit bth_drop;
    bit taken [2];
    logic [7:0] mixed [2] = '{8'h60, 8'h24};
    logic [7:0] programmed [2] = '{8'h64, 8'h20};

    // A mix of the two values matches nothing
    foreach (mixed[index]) begin
      send_alone(mixed[index], looked_up, bth_drop);
      if (looked_up) begin
        fail($sformatf("%s: opcode 0x%h looked up, expected DROP_BTH", point, mixed[index]));
      end else if (!bth_drop) begin
        fail($sformatf("%s: opcode 0x%h dropped for another reason than DROP_BTH", point, mixed[index]));
      end
    end

    // Exactly one of the old and the new value
    foreach (programmed[index]) begin
      send_alone(programmed[index], looked_up, bth_drop);
      taken[index] = looked_up;
      if (!looked_up && !bth_drop) begin
        fail($sformatf("%s: opcode 0x%h dropped for another reason than DROP_BTH", point, programmed[index]));
      end
    end
    if (taken[0] == taken[1]) begin
      fail($sformatf("%s: 0x64 accepted %0d, 0x20 accepted %0d, expected exactly one", point, taken[0], taken[1]));
    end else if (taken[0]) begin
      kept_old++;
    end else begin
      took_new++;
    end

    // Disabled and idle, the port takes 0x20
    cycle_enable();
    send_alone(8'h20, looked_up, bth_drop);
    if (!looked_up) fail($sformatf("%s: 0x20 not accepted after a disable", point));
    send_alone(8'h64, looked_up, bth_drop);
    if (looked_up || !bth_drop) fail($sformatf("%s: 0x64 not dropped as DROP_BTH after a disable", point));
  endtask

  task automatic run_opcode_reset();
    bit looked_up;
    bit bth_drop;
    real offsets [$];
    string point;
    int kept_old = 0;
    int took_new = 0;

    error_limit = 40;
    release_resets();

    // The write's edge lies from 15.95 ns to 1.95 ns before the release of
    // rst_core_n in steps of 2 ns, then steps by 0.1 ns from 0.95 ns before
    // the release to 4.95 ns after, which brings each bit across the 1st to
    // 5th clk_core edges after the release.
    for (int step = 0; step < 8; step++) offsets.push_back(real'(2000 * step - 15950) / 1000.0);
    for (int step = 0; step < 60; step++) offsets.push_back(real'(100 * step - 950) / 1000.0);
    for (int order = 0; order < 2; order++) begin
      foreach (offsets[step]) begin
        point = $sformatf("write at %0.2f ns from the release, bit %0d first", offsets[step], order ? 6 : 2);

        // 0x64 programmed and accepted
        if (cfg_opcode != 8'h64) cycle_enable('h64);
        send_alone(8'h64, looked_up, bth_drop);
        if (!looked_up) fail($sformatf("%s: 0x64 not accepted before the reset", point));

        // Core reset of 16 ns, with the write to 0x20 landing around its release
        @(posedge clk);
        #0.3;
        fork
          begin
            #(PCLK_NS);
            rst_core_n = 1'b0;
            tbl_ready = 1'b0;
            #16.0 rst_core_n = 1'b1;
          end
          write_opcode(8'h20, PCLK_NS + 16.0 + offsets[step], order == 1);
        join
        #100.0;
        tbl_ready = 1'b1;
        make_packet(0);
        make_frame(packets.size() - 1, 1'b1);
        void'(packets.pop_back());
        while (frames_sent < frame_ends.size()) @(posedge clk);
        repeat (10) @(posedge clk);

        check_old_or_new(point, kept_old, took_new);
      end
    end

    if (expected_words.size() != 0) fail($sformatf("%0d words never came", expected_words.size()));
    if (seen_done != expected_done) fail($sformatf("packet done %0d, expected %0d", seen_done, expected_done));
    $display("opcode reset: %0d writes around a core reset, the copy kept 0x64 after %0d and took 0x20 after %0d",
             2 * offsets.size(), kept_old, took_new);
    $display("  %0d packets looked up, %0d dropped as DROP_BTH, %0d words", lookups_seen, bth_drops, words_seen);
  endtask

  // OPCODE WRITE ACROSS A CLK_CORE PAUSE
  // The clock stops low after the falling edge that follows the call. The
  // next rising edge must leave the low phase at least half a period long.
  task automatic pause_core();
    core_paused = 1'b1;
    @(negedge clk);
  endtask

  task automatic restart_core(realtime first_edge);
    if (first_edge < $realtime + period_ns / 2.0) begin
      fail($sformatf("clk_core restart at %t would clip its low phase", first_edge));
      first_edge = $realtime + period_ns / 2.0;
    end
    core_restart = first_edge;
    core_paused = 1'b0;
  endtask

  // Disabled and idle with the copy at 0x64, which a packet shows first
  task automatic hold_old_opcode(string point);
    bit looked_up;
    bit bth_drop;
    if (cfg_opcode != 8'h64) cycle_enable('h64);
    send_alone(8'h64, looked_up, bth_drop);
    if (!looked_up) fail($sformatf("%s: 0x64 not accepted before the pause", point));
    cfg_enable = 1'b0;
    wait_idle(1'b1);
    repeat (4) @(posedge clk);
  endtask

  // Enable as through the cluster's synchronizer, 0.2 ns after the second
  // edge of the restart, then 0x20 compared
  task automatic enable_after_restart(string point, inout int taken);
    bit looked_up;
    bit bth_drop;
    repeat (2) @(posedge clk);
    #0.2 cfg_enable = 1'b1;
    wait_idle(1'b0);
    repeat (6) @(posedge clk);

    send_alone(8'h20, looked_up, bth_drop);
    if (looked_up) begin
      taken++;
    end else begin
      fail($sformatf("%s: 0x20 not accepted after the enable", point));
    end
    send_alone(8'h64, looked_up, bth_drop);
    if (looked_up || !bth_drop) fail($sformatf("%s: 0x64 not dropped as DROP_BTH after the enable", point));
  endtask

  task automatic run_opcode_pause();
    real pauses [5] = '{200.0, 290.0, 410.0, 520.0, 600.0};
    int low_edges [6] = '{2, 3, 4, 7, 12, 18};
    real stop_lengths [5] = '{100.0, 175.0, 250.0, 325.0, 400.0};
    realtime last_edge;
    realtime write_edge;
    string point;
    int restarts = 0;
    int kept_old = 0;
    int took_new = 0;
    int inside_taken = 0;
    int low_writes = 0;
    int low_taken = 0;

    error_limit = 40;
    release_resets();

    // Restart inside the write
    // The write's edge comes 30 ns after the last edge before the pause, and
    // the chosen edge after the restart lies 0.8 ns after it, between the
    // arrivals of bit 2 and bit 6. The cluster's synchronizer at the top
    // passes the CTRL bit, written before OPCODE, right after that edge.
    for (int order = 0; order < 2; order++) begin
      for (int restart_edge = 1; restart_edge <= 5; restart_edge++) begin
        point = $sformatf("edge %0d after the restart between the bits, bit %0d first", restart_edge,
                          order ? 6 : 2);
        restarts++;
        hold_old_opcode(point);

        @(posedge clk);
        last_edge = $realtime;
        #0.3;
        pause_core();
        write_edge = last_edge + 3.0 * PCLK_NS;
        fork
          write_opcode(8'h20, write_edge - $realtime, order == 1);
          begin
            restart_core(write_edge + 0.8 - (restart_edge - 1) * period_ns);
            repeat (restart_edge) @(posedge clk);
            #0.2 cfg_enable = 1'b1;
          end
        join
        wait_idle(1'b0);
        repeat (6) @(posedge clk);

        check_old_or_new(point, kept_old, took_new);
      end
    end

    // Write inside the pause
    // OPCODE and then CTRL are written while the clock is stopped. The CTRL
    // bit reaches the port after the second edge of the restart, through the
    // cluster's synchronizer.
    foreach (pauses[index]) begin
      point = $sformatf("writes inside a pause of %0.0f ns", pauses[index]);
      hold_old_opcode(point);

      @(posedge clk);
      last_edge = $realtime;
      #0.3;
      pause_core();
      write_opcode(8'h20, 2.0 * PCLK_NS, index % 2 == 1);
      restart_core(last_edge + pauses[index]);
      enable_after_restart(point, inside_taken);
    end

    // Level low before the pause
    // The clock stops 2 to 18 edges after the level falls, so the
    // synchronizer holds it low across the pause, and the write ends inside
    // the pause. The risen level and the enable then meet the same edges
    // after the restart.
    for (int order = 0; order < 2; order++) begin
      foreach (low_edges[index]) begin
        automatic real pause_ns = stop_lengths[(index + 3 * order) % $size(stop_lengths)];
        point = $sformatf("level low at %0d edges, then a pause of %0.0f ns, bit %0d first", low_edges[index],
                          pause_ns, order ? 6 : 2);
        low_writes++;
        hold_old_opcode(point);

        @(posedge clk);
        #0.3;
        fork
          write_opcode(8'h20, PCLK_NS, order == 1);
          begin
            repeat (low_edges[index]) @(posedge clk);
            #0.2;
            pause_core();
            restart_core($realtime + pause_ns);
          end
        join
        if ($realtime >= core_restart) fail($sformatf("%s: the write ended after the restart", point));
        enable_after_restart(point, low_taken);
      end
    end

    if (expected_words.size() != 0) fail($sformatf("%0d words never came", expected_words.size()));
    if (seen_done != expected_done) fail($sformatf("packet done %0d, expected %0d", seen_done, expected_done));
    $display("opcode pause: %0d writes across a restart, the copy kept 0x64 after %0d and took 0x20 after %0d",
             restarts, kept_old, took_new);
    $display("  %0d writes inside a pause, 0x20 taken after %0d", $size(pauses), inside_taken);
    $display("  %0d writes ending in a pause after the level was low at %0d to %0d edges, 0x20 taken after %0d",
             low_writes, low_edges[0], low_edges[$size(low_edges) - 1], low_taken);
    $display("  %0d packets looked up, %0d dropped as DROP_BTH, %0d words", lookups_seen, bth_drops, words_seen);
  endtask

  // RUN
  initial begin
    int timeout;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("packets=%d", num_packets)) num_packets = 500;
    if (!$value$plusargs("flows=%d", num_flows)) num_flows = 6;
    if (!$value$plusargs("errors=%d", error_permille)) error_permille = 30;
    if (!$value$plusargs("credit_stall=%d", credit_stall_permille)) credit_stall_permille = 0;
    small_packets = $test$plusargs("small");
    round_robin = $test$plusargs("round_robin");
    minimum_frames = $test$plusargs("minimum");
    void'($urandom(seed));
    for (int i = 0; i < 256; i++) begin
      table_format[i] = 3;
      table_offset[i] = 0;
      table_seq[i] = 0;
      store_count[i] = 0;
      latest_first[i] = -1;
      flow_open[i] = 1'b0;
      flow_broken[i] = 0;
    end
    cfg_enable = 1'b1;
    if ($test$plusargs("opcode_reset")) begin
      run_opcode_reset();
      finish_bench();
    end else if ($test$plusargs("opcode_pause")) begin
      run_opcode_pause();
      finish_bench();
    end else begin

      // The receive side drops the first frame after a reset, so a frame to a wrong UDP port leads.
      make_packet(0);
      make_frame(0, 1'b1);
      void'(packets.pop_front());
      for (int i = 0; i < num_packets; i++) begin
        make_packet(i);
        if (minimum_frames) begin
          packets[i].first = (packets[i].first || (i < num_flows));
        end
        make_frame(i, 1'b0);
      end

      repeat (8) @(posedge clk);
      rst_n <= 1'b1;
      rst_core_n <= 1'b1;
      timeout = 0;
      while (((expected_words.size() != 0) || (lookups_seen < num_packets) || (frames_sent < frame_ends.size()))
             && (timeout < 200000)) begin
        @(posedge clk);
        timeout++;
      end
      repeat (40) @(posedge clk);

      // final counts
      if (expected_words.size() != 0) fail($sformatf("%0d words never came", expected_words.size()));
      if (lookups_seen != num_packets) fail($sformatf("%0d of %0d lookups", lookups_seen, num_packets));
      foreach (writebacks[i]) begin
        if (restarted(writebacks[i])) begin
          suppressed++;
        end else begin
          fail($sformatf("write-back of flow %0d error %0d count %0d (lookup %0d) never came",
                         writebacks[i].flow, writebacks[i].error, writebacks[i].count, writebacks[i].lookup_index));
        end
      end
      if (seen_done != expected_done) fail($sformatf("packet done %0d, expected %0d", seen_done, expected_done));
      if (seen_drops != expected_drops) fail($sformatf("drops %0d, expected %0d", seen_drops, expected_drops));
      if (seen_length_errors != expected_length_errors) fail("length error count");
      $display("seed %0d: %0d packets, %0d merged, %0d dropped, %0d length errors, %0d words",
               seed, num_packets, seen_done, seen_drops, seen_length_errors, words_seen);
      $display("  %0d write-backs, %0d broken writes left out, %0d good write-backs behind a restart that had left",
               writebacks_seen, suppressed, overtaken);
      $display("  depth %0d: lookup to write-back %0d to %0d cycles, at most %0d packets in flight at a lookup",
               DEPTH, shortest_latency, longest_latency, most_in_flight);
      $display("  %0d beats accepted of %0d offered (%0d per thousand)",
               beats_accepted, beats_offered, beats_accepted * 1000 / beats_offered);
      finish_bench();
    end
  end

endmodule
