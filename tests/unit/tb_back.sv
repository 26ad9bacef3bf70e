module tb_back;
  parameter int DEPTH = 4;

  int seed;
  int num_packets;
  int num_flows;
  int error_permille;
  int stall_permille;
  int credit_stall_permille;
  int bubble_permille;
  int rewrite_every;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #1 clk = ~clk;

  // DUT
  logic         cfg_enable;
  logic         parse_busy;
  logic         req_valid;
  logic         req_ready;
  logic [7:0]   req_flow;
  logic [15:0]  req_seq;
  logic [1:0]   req_format;
  logic         req_first;
  logic         req_last;
  logic [13:0]  req_length;
  logic         raw_valid;
  logic         raw_ready;
  logic [255:0] raw_data;
  logic [4:0]   raw_offset;
  logic [5:0]   raw_bytes;
  logic         raw_sop;
  logic         raw_eop;
  logic         raw_error;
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

  back_harness #(.DEPTH(DEPTH)) dut (.*);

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
    bit empty_tail;
    byte payload [$];
  } packet_t;

  typedef struct {
    int packet;
    logic [255:0] data;
    int offset;
    int bytes;
    bit sop;
    bit eop;
    bit error;
  } beat_t;

  packet_t packets [$];
  beat_t beats [$];
  int beat_end [$];
  int element_size [3] = '{4, 2, 1};
  int header_lanes [6] = '{30, 2, 6, 18, 22, 26};

  int flow_seq [256];
  int flow_format [256];
  bit flow_open [256];
  int flow_broken [256];
  bit small_packets;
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
    if (small_packets) begin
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
    p.empty_tail = chance(300);
    for (int i = 0; i < p.actual; i++) begin
      p.payload.push_back(byte'($urandom));
    end
    packets.push_back(p);
  endtask

  task automatic make_beats(int index);
    packet_t p;
    beat_t b;
    int position;
    int lane;
    int take;
    p = packets[index];
    position = 0;
    lane = p.lane;
    forever begin
      b.packet = index;
      for (int i = 0; i < 8; i++) begin
        b.data[32 * i +: 32] = $urandom;
      end
      take = 32 - lane;
      if (take > p.actual - position) begin
        take = p.actual - position;
      end
      for (int i = 0; i < take; i++) begin
        b.data[8 * (lane + i) +: 8] = p.payload[position + i];
      end
      b.offset = (position == 0) ? lane : 0;
      b.bytes = take;
      b.sop = (position == 0);
      position += take;
      b.eop = (position == p.actual) && !(p.empty_tail && (lane + take == 32));
      b.error = b.eop && p.error;
      beats.push_back(b);
      if (b.eop) begin
        beat_end.push_back(beats.size());
        break;
      end
      if (position == p.actual) begin
        b.packet = index;
        b.offset = 0;
        b.bytes = 0;
        b.sop = 1'b0;
        b.eop = 1'b1;
        b.error = p.error;
        beats.push_back(b);
        beat_end.push_back(beats.size());
        break;
      end
      lane = 0;
    end
  endtask

  // PARSER MODEL
  int lookups_sent;
  int beats_sent;
  int packets_started;

  always @(posedge clk) begin
    int next_lookup;
    int next_beat;
    bit lookup_allowed;
    if (!rst_n) begin
      req_valid <= 1'b0;
      raw_valid <= 1'b0;
      lookups_sent <= 0;
      beats_sent <= 0;
    end else begin
      next_lookup = lookups_sent + ((req_valid && req_ready) ? 1 : 0);
      next_beat = beats_sent + ((raw_valid && raw_ready) ? 1 : 0);
      lookups_sent <= next_lookup;
      beats_sent <= next_beat;

      // A packet's lookup comes once the previous packet is down to its held-back beat.
      lookup_allowed = (next_lookup < packets_started) && !chance(bubble_permille);
      if (lookup_allowed && (next_lookup > 0)) begin
        lookup_allowed = (next_beat + 1 >= beat_end[next_lookup - 1]);
      end
      if (req_valid && !req_ready) begin
        req_valid <= 1'b1;
      end else if (lookup_allowed) begin
        req_valid <= 1'b1;
        req_flow <= 8'(packets[next_lookup].flow);
        req_seq <= 16'(packets[next_lookup].seq);
        req_format <= 2'(packets[next_lookup].format);
        req_first <= packets[next_lookup].first;
        req_last <= packets[next_lookup].last;
        req_length <= 14'(packets[next_lookup].claimed);
      end else begin
        req_valid <= 1'b0;
      end

      if (raw_valid && !raw_ready) begin
        raw_valid <= 1'b1;
      end else if ((next_beat < beats.size()) && (beats[next_beat].packet < next_lookup) && !chance(bubble_permille)) begin
        raw_valid <= 1'b1;
        raw_data <= beats[next_beat].data;
        raw_offset <= 5'(beats[next_beat].offset);
        raw_bytes <= 6'(beats[next_beat].bytes);
        raw_sop <= beats[next_beat].sop;
        raw_eop <= beats[next_beat].eop;
        raw_error <= beats[next_beat].error;
      end else begin
        raw_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    parse_busy <= (lookups_sent < packets_started) || (beats_sent < beats.size()) || req_valid || raw_valid;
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
      if (req_valid && !req_ready && (dut.u_lookup.in_flight == DEPTH)) hold_cycles++;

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

  // ALU CREDITS
  int credit_delay [$];
  int credits_held;
  int stall_cycles;
  int credits_granted;
  int words_received;

  always @(posedge clk) begin
    if (!rst_n) begin
      word_credit <= 1'b0;
      credits_held <= 12;
      stall_cycles <= 0;
    end else begin
      if (word_valid) begin
        credits_held++;
        words_received++;
        if (words_received > credits_granted) begin
          fail("word sent without a credit");
        end
      end
      if (word_credit) begin
        credits_granted++;
      end
      if (stall_cycles > 0) begin
        stall_cycles <= stall_cycles - 1;
        word_credit <= 1'b0;
      end else if (chance(credit_stall_permille)) begin
        stall_cycles <= rand_range(20, 60);
        word_credit <= 1'b0;
      end else if ((credits_held > 0) && !chance(stall_permille)) begin
        credits_held--;
        word_credit <= 1'b1;
      end else begin
        word_credit <= 1'b0;
      end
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
      if (in_flight > DEPTH) fail($sformatf("%0d packets in flight", in_flight));
    end
  end

  // TABLE REWRITE WHILE DISABLED
  task automatic rewrite_flow(int flow);
    int offset;
    offset = rand_range(0, 65535);
    table_offset[flow] = offset;
    table_seq[flow] = rand_range(0, 65535);
    table_format[flow] = rand_range(0, 2);
    store_count[flow] = offset & 31;
    for (int i = 0; i < 31; i++) begin
      store_bytes[flow][i] = 8'd0;
    end
    pending[flow].delete();
    for (int i = 0; i < (offset & 31); i++) begin
      pending[flow].push_back(8'd0);
    end
    vector_index[flow] = offset >> 5;
    broken[flow] = 1'b0;
    flow_seq[flow] = table_seq[flow];
    flow_format[flow] = table_format[flow];
    flow_open[flow] = 1'b1;
  endtask

  // RUN
  initial begin
    int timeout;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("packets=%d", num_packets)) num_packets = 2000;
    if (!$value$plusargs("flows=%d", num_flows)) num_flows = 6;
    if (!$value$plusargs("errors=%d", error_permille)) error_permille = 30;
    if (!$value$plusargs("stall=%d", stall_permille)) stall_permille = 100;
    if (!$value$plusargs("credit_stall=%d", credit_stall_permille)) credit_stall_permille = 5;
    if (!$value$plusargs("bubble=%d", bubble_permille)) bubble_permille = 100;
    if (!$value$plusargs("rewrite=%d", rewrite_every)) rewrite_every = 0;
    small_packets = $test$plusargs("small");
    round_robin = $test$plusargs("round_robin");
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
    packets_started = 0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    for (int i = 0; i < num_packets; i++) begin
      if ((rewrite_every > 0) && (i > 0) && ((i % rewrite_every) == 0)) begin
        timeout = 0;
        while (!(lookups_sent == packets_started && beats_sent == beats.size()) && timeout < 100000) begin
          @(posedge clk);
          timeout++;
        end
        cfg_enable <= 1'b0;
        timeout = 0;
        while (!sts_idle && timeout < 100000) begin
          @(posedge clk);
          timeout++;
        end
        if (!sts_idle) fail("port never idle after disable");
        @(posedge clk);
        rewrite_flow(rand_range(0, num_flows - 1));
        cfg_enable <= 1'b1;
      end
      make_packet(i);
      make_beats(i);
      packets_started = i + 1;
      if ((i % 4) == 0) begin
        @(posedge clk);
      end
    end
    timeout = 0;
    while (((expected_words.size() != 0) || (lookups_seen < num_packets) || !dut.lookup_empty) && (timeout < 200000)) begin
      @(posedge clk);
      timeout++;
    end
    repeat (20) @(posedge clk);
    if (expected_words.size() != 0) fail($sformatf("%0d words never came", expected_words.size()));
    if (lookups_seen != num_packets) fail($sformatf("%0d of %0d lookups", lookups_seen, num_packets));
    if (seen_done != expected_done) fail($sformatf("packet done %0d, expected %0d", seen_done, expected_done));
    if (seen_drops != expected_drops) fail($sformatf("drops %0d, expected %0d", seen_drops, expected_drops));
    if (seen_length_errors != expected_length_errors) fail("length error count");
    $display("depth %0d seed %0d: %0d packets, %0d merged, %0d dropped, %0d length errors, %0d words, %0d cycles",
             DEPTH, seed, num_packets, seen_done, seen_drops, seen_length_errors, words_seen, $time / 2);
    $display("  starts from the merge register %0d, cache %0d, store %0d; lookup hold %0d cycles; broken writes left out %0d",
             bypass_hits, cache_hits, misses, hold_cycles, suppressed);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
