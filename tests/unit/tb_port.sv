module tb_port;
  parameter int DEPTH = 4;

  int seed;
  int num_packets;
  int num_flows;
  int error_permille;
  int credit_stall_permille;
  int min_permille;

  logic clk = 1'b0;
  logic rx_clk = 1'b0;
  logic rst_n = 1'b0;
  always #50 clk = ~clk;
  always #64 rx_clk = ~rx_clk;

  // DUT
  logic         cfg_enable;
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

  rpa_port #(.RESIDUAL_CACHE_DEPTH(DEPTH)) dut (
    .clk_core(clk), .rx_clk, .rst_core_n(rst_n), .rx_rst_n(rst_n),
    .rx_tdata, .rx_tkeep, .rx_tlast, .rx_tvalid, .rx_tready,
    .lkp_valid, .lkp_flow, .lkp_seq, .lkp_format, .lkp_first, .lkp_last, .lkp_length,
    .rsp_valid, .rsp_accept, .rsp_offset, .rsp_count, .rsp_bytes,
    .wb_valid, .wb_error, .wb_flow, .wb_count, .wb_bytes,
    .word_valid, .word_data, .word_flow, .word_offset, .word_format, .word_last, .word_error,
    .word_byte_count, .word_credit,
    .cfg_enable, .cfg_opcode(8'h64), .cfg_opcode_load(1'b1), .tbl_ready(1'b1), .sts_idle,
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

  task automatic make_frame(int index, bit junk);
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
    frame_bytes.push_back(8'h64);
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
  longint offered;
  longint accepted;
  bit measuring;

  always @(posedge rx_clk) begin
    if (!rst_n) begin
      rx_tvalid <= 1'b0;
      frame_position = 0;
      frames_sent = 0;
    end else begin
      int start;
      int stop;
      if (rx_tvalid && rx_tready && measuring) accepted++;
      if (rx_tvalid && rx_tready) begin
        frame_position += 32;
        if (rx_tlast) begin
          frame_position = frame_ends[frames_sent];
          frames_sent++;
        end
      end
      if (rx_tvalid && measuring) offered++;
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
    bit last;
    int count;
    byte bytes [$];
  } merged_t;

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
  int latest_first [256];

  merged_t merged_queue [$];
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
  int errors;
  int suppressed;
  int cache_hits;
  int bypass_hits;
  int misses;
  int hold_cycles;
  bit wb_expected;
  merged_t wb_packet;

  task automatic fail(string message);
    errors++;
    $display("ERROR t=%0t %s", $time, message);
    if (errors > 10) begin
      $fatal(1, "too many errors");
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
    merged_t m;
    byte chunk [$];
    int full_words;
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
    full_words = 0;
    while (pending[p.flow].size() >= 32) begin
      chunk.delete();
      for (int i = 0; i < 32; i++) begin
        chunk.push_back(pending[p.flow].pop_front());
      end
      full_words++;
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
    m.flow = p.flow;
    m.lookup_index = packet_index;
    m.error = p.error;
    m.last = p.last;
    m.count = pending[p.flow].size();
    m.bytes = pending[p.flow];
    merged_queue.push_back(m);
    expected_done++;
  endtask

  always @(posedge clk) begin
    bit accept;
    int flow;
    bit expect_next;
    if (!rst_n) begin
      response_valid <= '0;
      rsp_valid <= 1'b0;
      wb_expected = 1'b0;
    end else begin
      // write-backs first, since a lookup in the same cycle sees them
      if (wb_expected) begin
        if (!wb_packet.error || (latest_first[wb_packet.flow] <= wb_packet.lookup_index)) begin
          if (!wb_valid) begin
            fail($sformatf("missing write-back of flow %0d", wb_packet.flow));
          end else if ((wb_flow != 8'(wb_packet.flow)) || (wb_error != wb_packet.error)) begin
            fail($sformatf("write-back flow %0d error %0d, expected flow %0d error %0d",
                           wb_flow, wb_error, wb_packet.flow, wb_packet.error));
          end else if (!wb_error) begin
            if (wb_count != 5'(wb_packet.count)) begin
              fail($sformatf("write-back count %0d, expected %0d", wb_count, wb_packet.count));
            end
            for (int i = 0; i < wb_packet.count; i++) begin
              if (wb_bytes[8 * i +: 8] != wb_packet.bytes[i]) begin
                fail($sformatf("write-back byte %0d of flow %0d", i, wb_packet.flow));
                break;
              end
            end
          end
        end else if (wb_valid) begin
          fail($sformatf("broken-flow write of flow %0d after its restart left", wb_packet.flow));
        end else begin
          suppressed++;
        end
      end else if (wb_valid) begin
        fail("write-back without a packet end");
      end
      if (wb_valid) begin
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
        if ((flow != packets[lookups_seen].flow) || (lkp_seq != 16'(packets[lookups_seen].seq))) begin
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
          table_offset[flow] = ((lkp_first ? 0 : table_offset[flow]) + lkp_length) & 16'hffff;
          table_seq[flow] = (lkp_seq + 1) & 16'hffff;
          table_format[flow] = lkp_last ? 3 : lkp_format;
        end
        if (lkp_first) begin
          latest_first[flow] = lookups_seen;
        end
        reference_packet(lookups_seen, accept);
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

      // coverage
      if (dut.u_merge.load && !dut.u_merge.drop_packet && !dut.u_merge.head_first) begin
        if (dut.u_merge.bypass_hit) bypass_hits++;
        else if (dut.u_merge.cache_hit) cache_hits++;
        else misses++;
      end
      if (dut.req_valid && !dut.req_ready && (dut.u_lookup.in_flight == DEPTH)) hold_cycles++;

      // packet ends and events
      expect_next = 1'b0;
      if (evt_pkt_done) begin
        seen_done++;
        if (merged_queue.size() == 0) begin
          fail("packet end without a merged packet");
        end else begin
          wb_packet = merged_queue[0];
          expect_next = 1'b1;
          if (evt_length_error != merged_queue[0].error) begin
            fail("length error event");
          end
          void'(merged_queue.pop_front());
        end
      end else if (evt_length_error) begin
        fail("length error event without a packet end");
      end
      if (evt_length_error) begin
        seen_length_errors++;
      end
      if (evt_drop_sequence) begin
        seen_drops++;
      end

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
      wb_expected = expect_next;
    end
  end

  longint cycle_count;
  always @(posedge clk) cycle_count++;

  // ALU CREDITS
  // Each word comes back as a credit after the link's registers, as from an ALU that frees
  // its buffer at once. A credit stall holds the returns back for a while.
  logic [5:0] credit_line;
  int credits_granted;
  int words_received;
  int stall_cycles;
  int credits_owed;

  always @(posedge clk) begin
    if (!rst_n) begin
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
      if ((credits_owed > 0) && (stall_cycles == 0) && (cycle_count > 40)) begin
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
      in_flight = in_flight + int'(lkp_valid) - int'(evt_pkt_done) - int'(evt_drop_sequence);
      if ((in_flight > DEPTH) && !$test$plusargs("no_flight_check")) fail($sformatf("%0d packets in flight", in_flight));
    end
  end

  // RUN
  initial begin
    int timeout;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("packets=%d", num_packets)) num_packets = 2000;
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

    // The receive side drops the first frame after a reset, so a frame to a wrong UDP port leads.
    make_packet(0);
    make_frame(0, 1'b1);
    void'(packets.pop_front());
    for (int i = 0; i < num_packets; i++) begin
      make_packet(i);
      if (minimum_frames) begin
        if (!$test$plusargs("anyshape")) packets[i].lane = 30;
        packets[i].first = (packets[i].first || (i < num_flows));
      end
      make_frame(i, 1'b0);
    end

    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    wait (frames_sent == 1);
    measuring = 1'b1;
    timeout = 0;
    while (((expected_words.size() != 0) || (lookups_seen < num_packets) || (frames_sent < frame_ends.size())) && (timeout < 2000000)) begin
      @(posedge clk);
      timeout++;
      if (frames_sent == frame_ends.size()) measuring = 1'b0;
    end
    repeat (40) @(posedge clk);
    if (expected_words.size() != 0) fail($sformatf("%0d words never came", expected_words.size()));
    if (lookups_seen != num_packets) fail($sformatf("%0d of %0d lookups", lookups_seen, num_packets));
    if (seen_done != expected_done) fail($sformatf("packet done %0d, expected %0d", seen_done, expected_done));
    if (seen_drops != expected_drops) fail($sformatf("drops %0d, expected %0d", seen_drops, expected_drops));
    if (seen_length_errors != expected_length_errors) fail("length error count");
    $display("depth %0d seed %0d: %0d packets, %0d merged, %0d dropped, %0d length errors, %0d words",
             DEPTH, seed, num_packets, seen_done, seen_drops, seen_length_errors, words_seen);
    $display("  starts from the merge register %0d, cache %0d, store %0d; lookup hold %0d cycles; broken writes left out %0d",
             bypass_hits, cache_hits, misses, hold_cycles, suppressed);
    $display("  accepted %0d of %0d offered MAC beats: %0d per mille", accepted, offered, (accepted * 1000) / offered);
    if (!$value$plusargs("min_permille=%d", min_permille)) min_permille = 0;
    if ((accepted * 1000) < (longint'(min_permille) * offered)) fail("MAC beats refused");
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
