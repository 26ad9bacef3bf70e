`timescale 1ns/1ps

package rpa_tb_pkg;
  import rpa_ref_pkg::*;

  // FAILURE LOG
  int unsigned failures = 0;
  int unsigned failure_print_limit = 40;
  bit trace;

  function automatic void fail(string message);
    failures++;
    if (failures <= failure_print_limit) begin
      $display("ERROR at %t: %s", $realtime, message);
    end
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) begin
      fail(message);
    end
  endfunction

  // RANDOM NUMBERS
  // Own generator, so that a run repeats whatever seeds the simulator gets.
  class rpa_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // PACKET BUILDER
  localparam int FAULT_NONE = 0;
  localparam int FAULT_ETHERTYPE = 1;
  localparam int FAULT_THREE_TAGS = 2;
  localparam int FAULT_IP4_VERSION = 3;
  localparam int FAULT_IP4_IHL = 4;
  localparam int FAULT_IP4_FRAGMENT = 5;
  localparam int FAULT_IP4_PROTOCOL = 6;
  localparam int FAULT_IP4_LENGTH = 7;
  localparam int FAULT_IP6_VERSION = 8;
  localparam int FAULT_IP6_NEXT = 9;
  localparam int FAULT_IP6_LENGTH = 10;
  localparam int FAULT_UDP_PORT = 11;
  localparam int FAULT_UDP_LENGTH = 12;
  localparam int FAULT_OPCODE = 13;
  localparam int FAULT_RH_VERSION = 14;
  localparam int FAULT_RH_FORMAT = 15;
  localparam int FAULT_RH_RESERVED = 16;
  localparam int FAULT_RH_EMPTY = 17;
  localparam int FAULT_RH_LONG = 18;
  localparam int FAULT_RH_ODD = 19;
  localparam int FAULT_IP4_OFFSET = 20;

  function automatic byte unsigned payload_byte(int port, int id, int index);
    bit [31:0] mix;
    mix = 32'(id) * 32'h9E37_79B1 + 32'(index) * 32'h85EB_CA77 + 32'(port) * 32'hC2B2_AE3D;
    mix ^= mix >> 15;
    mix *= 32'h2C1B_3C6D;
    mix ^= mix >> 12;
    return mix[7:0];
  endfunction

  class rpa_packet;
    int port;
    int id;
    int tags[$];           // TPID of each VLAN tag
    int ip_version = 4;
    int flow;
    int seq;
    int format = FORMAT_FP8;
    bit first = 0;
    bit last = 0;
    int claimed = 32;
    int opcode;
    int fault = FAULT_NONE;
    int length_change = 0;     // bytes added to or removed from the frame end
    int truncate = 0;          // frame cut to this many bytes when above zero
    bit empty_last_beat = 0;   // tlast on an extra beat with no bytes

    function int beats(int size);
      return (size + WORD_BYTES - 1) / WORD_BYTES + (empty_last_beat ? 1 : 0);
    endfunction

    function void put16(ref byte unsigned frame[$], input int value);
      frame.push_back(value[15:8]);
      frame.push_back(value[7:0]);
    endfunction

    function void build(ref byte unsigned frame[$]);
      int udp_length = claimed + UDP_MIN_LENGTH;
      int payload_bytes = claimed;
      int all_tags[$] = tags;

      frame.delete();
      case (fault)
        FAULT_UDP_LENGTH: begin
          udp_length = UDP_MIN_LENGTH - 4;
        end
        FAULT_RH_EMPTY: begin
          udp_length = UDP_MIN_LENGTH;
          payload_bytes = 8;
        end
        FAULT_THREE_TAGS: begin
          while (all_tags.size() < 3) begin
            all_tags.push_back('h8100);
          end
        end
        default: ;
      endcase

      // Ethernet
      for (int index = 0; index < 6; index++) begin
        frame.push_back(index == 5 ? 8'(port) : (index == 0 ? 8'h02 : 8'h00));
      end
      for (int index = 0; index < 6; index++) begin
        frame.push_back(index == 5 ? 8'(flow) : (index == 0 ? 8'h02 : 8'h10));
      end
      foreach (all_tags[index]) begin
        put16(frame, all_tags[index]);
        put16(frame, 16'h0100 + flow);
      end
      if (fault == FAULT_ETHERTYPE) begin
        put16(frame, 'h0806);
      end else begin
        put16(frame, ip_version == 6 ? 'h86DD : 'h0800);
      end

      // IP
      if (ip_version == 6) begin
        frame.push_back(fault == FAULT_IP6_VERSION ? 8'h40 : 8'h60);
        frame.push_back(8'h00);
        put16(frame, 16'h0000);
        put16(frame, fault == FAULT_IP6_LENGTH ? udp_length + 2 : udp_length);
        frame.push_back(fault == FAULT_IP6_NEXT ? 8'd6 : 8'd17);
        frame.push_back(8'd64);
        for (int index = 0; index < 32; index++) begin
          frame.push_back(8'hA0 + index);
        end
      end else begin
        case (fault)
          FAULT_IP4_VERSION: frame.push_back(8'h65);
          FAULT_IP4_IHL: frame.push_back(8'h46);
          default: frame.push_back(8'h45);
        endcase
        frame.push_back(8'h00);
        put16(frame, fault == FAULT_IP4_LENGTH ? udp_length + 24 : udp_length + 20);
        put16(frame, 16'h1234 + id);
        case (fault)
          FAULT_IP4_FRAGMENT: put16(frame, 16'h2000);
          FAULT_IP4_OFFSET: put16(frame, 16'h4100);
          default: put16(frame, 16'h4000);
        endcase
        frame.push_back(8'd64);
        frame.push_back(fault == FAULT_IP4_PROTOCOL ? 8'd6 : 8'd17);
        put16(frame, 16'h0000);
        for (int index = 0; index < 8; index++) begin
          frame.push_back(8'h0A + index);
        end
      end

      // UDP
      put16(frame, 16'hC000 + flow);
      put16(frame, fault == FAULT_UDP_PORT ? ROCE_UDP_PORT + 1 : ROCE_UDP_PORT);
      put16(frame, udp_length);
      put16(frame, 16'h0000);

      // BTH
      frame.push_back(fault == FAULT_OPCODE ? 8'(opcode + 1) : 8'(opcode));
      frame.push_back(8'h40);
      put16(frame, 16'hFFFF);
      frame.push_back(8'h00);
      frame.push_back(8'h00);
      put16(frame, 16'h0100 + flow);
      frame.push_back(8'h00);
      frame.push_back(8'h00);
      put16(frame, seq);

      // Reduction header
      frame.push_back({fault == FAULT_RH_VERSION ? 4'd2 : 4'd1,
                       fault == FAULT_RH_FORMAT ? 2'd3 : 2'(format), first, last});
      frame.push_back(8'(flow));
      put16(frame, seq);
      for (int index = 0; index < 4; index++) begin
        frame.push_back(fault == FAULT_RH_RESERVED && index == 2 ? 8'h01 : 8'h00);
      end

      // Payload, ICRC and length faults
      for (int index = 0; index < payload_bytes; index++) begin
        frame.push_back(payload_byte(port, id, index));
      end
      for (int index = 0; index < ICRC_BYTES; index++) begin
        frame.push_back(8'hC0 + 8'(id) + 8'(index));
      end
      if (length_change < 0) begin
        repeat (-length_change) begin
          void'(frame.pop_back());
        end
      end else begin
        for (int index = 0; index < length_change; index++) begin
          frame.push_back(8'h5A ^ 8'(index));
        end
      end
      if (truncate > 0) begin
        while (frame.size() > truncate) begin
          void'(frame.pop_back());
        end
      end
    endfunction
  endclass

  // PACKET AS ACCEPTED AT THE MAC INTERFACE
  class rpa_delivery;
    rpa_frame frame;
    int id;
    bit enabled = 1;
    bit may_lose = 0;        // may vanish without trace (reset or disable window)
    bit may_disable = 0;     // may be dropped as DROP_DISABLED (disable window)
    bit may_cut = 0;         // may end early as a length mismatch (receive reset)
    bit must_cut = 0;        // must end as a length mismatch
    bit may_truncate = 0;    // may stop without an end word (core reset)
    realtime first_time;
    realtime last_time;
    longint last_beat;
    rpa_plan plan;       // kept while the packet waits, since the model can't change under it

    function new();
      frame = new();
    endfunction
  endclass

  // SCOREBOARD
  localparam int MATCH_CONSUMED = 0;
  localparam int MATCH_NEXT = 1;
  localparam int MATCH_FAILED = 2;

  class rpa_scoreboard;
    int port;
    rpa_port_model model;
    rpa_delivery pending[$];
    rpa_word observed[$];
    rpa_delivery open_item;
    rpa_plan open_plan;
    rpa_delivery closed_item;
    rpa_plan closed_plan;
    int open_index = 0;
    bit open_tail = 0;
    bit open_cut_pending = 0;
    bit truncating = 0;
    int ambiguous = 0;       // drops that the block may or may not have counted
    int lost_reasons [NUM_COUNTERS];  // of those, how many each counter may hold
    int words_checked = 0;
    int packets_whole = 0;
    int packets_cut = 0;
    int packets_lost = 0;
    int packets_dropped = 0;
    int packets_truncated = 0;

    function new(int port);
      this.port = port;
      model = new(port);
      clear_lost();
    endfunction

    function void clear_lost();
      ambiguous = 0;
      foreach (lost_reasons[index]) begin
        lost_reasons[index] = 0;
      end
    endfunction

    // A lost packet was dropped by its own header or sequence, by a disable,
    // or as short when a receive reset cut its header. No other counter may take it.
    function void note_lost(rpa_delivery item, rpa_plan plan);
      ambiguous++;
      packets_lost++;
      if (plan.action != ACTION_ACCEPT) begin
        lost_reasons[plan.reason]++;
      end
      if (item.may_disable && plan.reason != DROP_DISABLED) begin
        lost_reasons[DROP_DISABLED]++;
      end
      if (item.may_cut && plan.reason != DROP_SHORT) begin
        lost_reasons[DROP_SHORT]++;
      end
    endfunction

    function string where(rpa_delivery item);
      return $sformatf("port %0d packet %0d", port, item.id);
    endfunction

    function void add(rpa_delivery item);
      if (truncating) begin
        item.may_lose = 1;
        item.may_cut = 1;
        item.may_truncate = 1;
      end
      pending.push_back(item);
      step(0);
    endfunction

    function void observe(rpa_word word);
      if (trace) begin
        $display("%t port %0d word %s", $realtime, port, word.image());
      end
      observed.push_back(word);
      step(0);
    endfunction

    // Marks the packets that a receive reset can have cut or lost.
    function void receive_reset(longint beats_accepted, int window);
      foreach (pending[index]) begin
        if (pending[index].last_beat > beats_accepted - window) begin
          pending[index].may_lose = 1;
          pending[index].may_cut = 1;
        end
      end
      if (open_item != null && open_item.last_beat > beats_accepted - window) begin
        open_item.may_cut = 1;
      end
    endfunction

    // Marks the packets that a change of port enable can have dropped.
    function void enable_window(realtime start);
      foreach (pending[index]) begin
        if (pending[index].first_time >= start) begin
          pending[index].may_lose = 1;
          pending[index].may_disable = 1;
        end
      end
    endfunction

    function void core_reset_begin();
      truncating = 1;
      foreach (pending[index]) begin
        pending[index].may_lose = 1;
        pending[index].may_cut = 1;
        pending[index].may_truncate = 1;
      end
      if (open_item != null) begin
        open_item.may_cut = 1;
        open_item.may_truncate = 1;
      end
    endfunction

    // Every word seen up to here must come from packets accepted before the reset.
    function void core_reset_end();
      step(0);
      if (observed.size() > 0) begin
        fail($sformatf("port %0d: %0d words around the core reset match no packet, first %s",
                       port, observed.size(), observed[0].image()));
        observed.delete();
      end
      packets_truncated += pending.size() + (open_item != null ? 1 : 0);
      pending.delete();
      open_item = null;
      truncating = 0;
      clear_lost();
      model.core_reset();
    endfunction

    function void close_open();
      closed_item = open_item;
      closed_plan = open_plan;
      open_item = null;
      open_plan = null;
    endfunction

    // A stray error word is often the end of the packet before, so say which.
    function string hint(rpa_word word);
      if (closed_plan != null && closed_plan.header != null && word.flow == closed_plan.header.flow && word.error) begin
        return $sformatf(" (an error word of flow %0d, whose packet %0d ended just before)", word.flow, closed_item.id);
      end
      return "";
    endfunction

    function void commit_whole();
      if (open_plan.mismatch) begin
        packets_cut++;
      end else begin
        packets_whole++;
      end
      model.commit(open_plan);
      close_open();
    endfunction

    function void commit_cut();
      packets_cut++;
      model.commit_cut(open_plan);
      close_open();
    endfunction

    // An end word with the error flag at word index, holding a prefix of the stream.
    function bit cut_fits(rpa_word word, int index);
      int count = word.byte_count;
      int start = WORD_BYTES * index;
      rpa_word expected;

      if (!word.error || count >= WORD_BYTES || word.flow != open_plan.header.flow) begin
        return 0;
      end
      if (start + count > open_plan.stream.size() || start + count < open_plan.leftover) begin
        return 0;
      end
      expected = open_plan.make_word(index, count, open_plan.header.last, 1);
      return word.same_as(expected);
    endfunction

    function bit starts_with(rpa_plan plan, rpa_delivery item, rpa_word word);
      rpa_delivery saved_item = open_item;
      rpa_plan saved_plan = open_plan;
      bit fits;

      if (word.flow != plan.header.flow) begin
        return 0;
      end
      if (word.same_as(plan.words[0])) begin
        return 1;
      end
      open_item = item;
      open_plan = plan;
      fits = item.may_cut && cut_fits(word, 0);
      if (!fits && item.may_cut && plan.header.last && plan.words.size() == 1 && !word.error) begin
        fits = word.byte_count == WORD_BYTES && !word.last
            && word.data === plan.words[0].data && word.offset == plan.words[0].offset;
      end
      open_item = saved_item;
      open_plan = saved_plan;
      return fits;
    endfunction

    function int match_open(rpa_word word);
      rpa_word expected;
      int count = open_plan.words.size();

      if (open_cut_pending) begin
        if (cut_fits(word, open_index)) begin
          words_checked++;
          commit_cut();
          return MATCH_CONSUMED;
        end
        fail($sformatf("%s flow %0d: last word came without its error word, seen %s",
                       where(open_item), open_plan.header.flow, word.image()));
        commit_cut();
        return MATCH_FAILED;
      end
      if (!open_tail) begin
        expected = open_plan.words[open_index];
        if (word.same_as(expected)) begin
          words_checked++;
          open_index++;
          if (open_index == count) begin
            if (open_item.may_cut && !open_plan.mismatch && !open_plan.header.last) begin
              open_tail = 1;
            end else begin
              if (open_item.must_cut && !open_plan.mismatch) begin
                fail($sformatf("%s flow %0d: ended whole across a receive reset",
                               where(open_item), open_plan.header.flow));
              end
              commit_whole();
            end
          end
          return MATCH_CONSUMED;
        end
        if (open_item.may_cut && cut_fits(word, open_index)) begin
          words_checked++;
          commit_cut();
          return MATCH_CONSUMED;
        end
        if (open_item.may_cut && expected.last && !word.last && !word.error
            && open_index == count - 1 && expected.byte_count == WORD_BYTES
            && word.data === expected.data && word.offset == expected.offset
            && word.flow == expected.flow) begin
          words_checked++;
          open_index++;
          open_cut_pending = 1;
          return MATCH_CONSUMED;
        end
        if (open_item.may_truncate) begin
          packets_truncated++;
          close_open();
          return MATCH_NEXT;
        end
        fail($sformatf("%s word %0d of %0d: expected %s, seen %s%s",
                       where(open_item), open_index, count, expected.image(), word.image(), hint(word)));

        // A word of another flow means that this packet's words are lost, so go on with the next packet.
        if (word.flow != expected.flow) begin
          commit_whole();
          return MATCH_NEXT;
        end
        open_index++;
        if (open_index == count) begin
          commit_whole();
        end
        return MATCH_FAILED;
      end

      // Whole so far, but an error word may still close the packet.
      if (cut_fits(word, open_index)) begin
        words_checked++;
        commit_cut();
        return MATCH_CONSUMED;
      end
      commit_whole();
      return MATCH_NEXT;
    endfunction

    // Matches seen words against packets in order. With final set, no more
    // words will come, so undecided packets are settled.
    function void step(bit final_pass);
      rpa_delivery item;
      rpa_plan plan;
      int result;

      forever begin
        if (open_item != null) begin
          if (observed.size() == 0) begin
            if (!final_pass) begin
              return;
            end
            if (open_tail) begin
              commit_whole();
            end else if (open_cut_pending) begin
              fail($sformatf("%s: error word missing after its last full word", where(open_item)));
              commit_cut();
            end else if (open_item.may_truncate) begin
              packets_truncated++;
              close_open();
            end else begin
              fail($sformatf("%s flow %0d: %0d of %0d words missing, next expected %s",
                             where(open_item), open_plan.header.flow, open_plan.words.size() - open_index,
                             open_plan.words.size(), open_plan.words[open_index].image()));
              commit_whole();
            end
            continue;
          end
          result = match_open(observed[0]);
          if (result != MATCH_NEXT) begin
            void'(observed.pop_front());
          end
          continue;
        end

        if (pending.size() == 0) begin
          if (final_pass && observed.size() > 0) begin
            fail($sformatf("port %0d: %0d words match no packet, first %s",
                           port, observed.size(), observed[0].image()));
            observed.delete();
          end
          return;
        end

        item = pending[0];
        if (item.plan == null) begin
          item.plan = model.plan(item.frame, item.enabled);
        end
        plan = item.plan;
        if (trace) begin
          $display("%t port %0d packet %0d: %s %s flow %0d seq %0d words %0d%s%s", $realtime, port, item.id,
                   plan.action == ACTION_ACCEPT ? "accept" : (plan.action == ACTION_REJECT ? "reject" : "drop"),
                   plan.action == ACTION_DROP ? counter_name(plan.reason) : "",
                   plan.header == null ? -1 : plan.header.flow, plan.header == null ? -1 : plan.header.seq,
                   plan.words.size(), item.may_lose ? " may_lose" : "", item.may_cut ? " may_cut" : "");
        end
        if (plan.action != ACTION_ACCEPT) begin
          void'(pending.pop_front());
          if (item.must_cut) begin
            fail($sformatf("%s: meant to be cut, but the model drops it (%s)",
                           where(item), counter_name(plan.reason)));
          end
          if (item.may_lose) begin
            note_lost(item, plan);
          end else begin
            packets_dropped++;
            model.commit(plan);
          end
          continue;
        end
        if (item.may_lose) begin
          if (plan.words.size() == 0) begin
            fail($sformatf("%s: an uncertain packet that leaves no word can't be resolved", where(item)));
          end
          if (observed.size() == 0 && !final_pass) begin
            return;
          end
          if (observed.size() == 0 || plan.words.size() == 0 || !starts_with(plan, item, observed[0])) begin
            void'(pending.pop_front());
            if (item.must_cut) begin
              fail($sformatf("%s: meant to be cut, but no word of it was seen", where(item)));
            end
            note_lost(item, plan);
            continue;
          end
        end
        void'(pending.pop_front());
        open_item = item;
        open_plan = plan;
        open_index = 0;
        open_tail = 0;
        open_cut_pending = 0;
        if (plan.words.size() == 0) begin
          commit_whole();
        end
      end
    endfunction

    function void settle();
      step(1);
    endfunction

    function bit quiet();
      return observed.size() == 0 && pending.size() == 0 && open_item == null;
    endfunction
  endclass

  // MAC STREAM DRIVER
  localparam int MAC_NORMAL = 0;
  localparam int MAC_WAIT_LOW = 1;
  localparam int MAC_IN_RESET = 2;
  localparam int MAC_DROPPING = 3;

  localparam int ENABLE_ON = 0;
  localparam int ENABLE_OFF = 1;
  localparam int ENABLE_UNKNOWN = 2;

  class rpa_mac;
    int port;
    rpa_scoreboard scoreboard;
    rpa_packet queue[$];
    rpa_packet current;
    byte unsigned current_bytes[$];
    int beat = 0;
    int beat_count = 0;
    rpa_delivery assembling;
    int state = MAC_IN_RESET;
    int wait_edges = 0;
    int enable_state = ENABLE_ON;
    bit must_cut_next = 0;
    rpa_packet hold_packet;    // offered no further than hold_beat until cleared
    int hold_beat = 0;
    bit abort_known = 0;       // the next abort follows every beat taken
    longint beats_accepted = 0;
    longint packets_sent = 0;
    longint packets_dropped = 0;
    realtime start_times[$];
    realtime end_times[$];
    bit measuring = 0;
    longint offered = 0;
    longint accepted = 0;
    longint ready_low = 0;
    // Beat on the wires
    bit valid = 0;
    logic [255:0] data;
    logic [31:0] keep;
    bit last = 0;

    function new(int port, rpa_scoreboard scoreboard);
      this.port = port;
      this.scoreboard = scoreboard;
    endfunction

    function void send(rpa_packet packet);
      queue.push_back(packet);
    endfunction

    function bit busy();
      return queue.size() > 0 || current != null;
    endfunction

    // Write side reset at its input, after which beats are lost until tready falls.
    function void reset_begin(bit receive_only);
      state = MAC_WAIT_LOW;
      wait_edges = 0;
      if (receive_only) begin
        scoreboard.receive_reset(beats_accepted, 16);
      end
    endfunction

    function void finish_assembly(bit aborted, realtime now);
      rpa_delivery item = assembling;
      assembling = null;
      item.frame.aborted = aborted;
      item.last_time = now;
      item.last_beat = beats_accepted;
      if (aborted ? !abort_known : state == MAC_WAIT_LOW) begin
        item.may_lose = 1;
        item.may_cut = 1;
      end
      if (aborted) begin
        abort_known = 0;
      end
      packets_sent++;
      if (!aborted) begin
        start_times.push_back(item.first_time);
        end_times.push_back(now);
      end
      scoreboard.add(item);
    endfunction

    function void accept_beat(realtime now);
      int count;

      beats_accepted++;
      if (state == MAC_IN_RESET) begin
        state = MAC_DROPPING;
      end
      if (state == MAC_DROPPING) begin
        if (beat == 0) begin
          packets_dropped++;
        end
        if (last) begin
          state = MAC_NORMAL;
        end
        return;
      end
      if (assembling == null) begin
        assembling = new();
        assembling.id = current.id;
        assembling.first_time = now;
        assembling.must_cut = must_cut_next;
        must_cut_next = 0;
        if (enable_state == ENABLE_OFF) begin
          assembling.enabled = 0;
        end else if (enable_state == ENABLE_UNKNOWN) begin
          assembling.may_lose = 1;
          assembling.may_disable = 1;
        end
      end
      count = 0;
      for (int lane = 0; lane < WORD_BYTES; lane++) begin
        if (keep[lane]) begin
          count++;
        end
      end
      for (int lane = 0; lane < count; lane++) begin
        assembling.frame.bytes.push_back(data[8 * lane +: 8]);
      end
      if (last) begin
        finish_assembly(0, now);
      end
    endfunction

    function void load_beat();
      int start;
      int count;

      if (current == null && queue.size() > 0) begin
        current = queue.pop_front();
        current.build(current_bytes);
        beat = 0;
        beat_count = current.beats(current_bytes.size());
      end
      if (current == null || (current == hold_packet && beat >= hold_beat)) begin
        valid = 0;
        data = '0;
        keep = '0;
        last = 0;
        return;
      end
      start = WORD_BYTES * beat;
      count = current_bytes.size() - start;
      if (count > WORD_BYTES) begin
        count = WORD_BYTES;
      end
      if (count < 0) begin
        count = 0;
      end
      valid = 1;
      data = '0;
      keep = '0;
      for (int lane = 0; lane < count; lane++) begin
        data[8 * lane +: 8] = current_bytes[start + lane];
        keep[lane] = 1;
      end
      last = beat == beat_count - 1;
      if (!last && count != WORD_BYTES) begin
        fail($sformatf("port %0d packet %0d: beat %0d of %0d holds %0d bytes without tlast",
                       port, current.id, beat, beat_count, count));
      end
    endfunction

    // One receive clock edge, with tready as sampled at the edge.
    function void clock(bit ready, realtime now);
      if (measuring) begin
        if (valid) begin
          offered++;
        end
        if (valid && ready) begin
          accepted++;
        end
        if (!ready) begin
          ready_low++;
        end
      end
      if (valid && ready) begin
        accept_beat(now);
        beat++;
        if (beat == beat_count) begin
          current = null;
        end
      end
      if (state == MAC_WAIT_LOW) begin
        wait_edges++;
        if (wait_edges >= 4 && !ready) begin
          state = MAC_IN_RESET;
          if (assembling != null) begin
            finish_assembly(1, now);
          end
        end
      end
      load_beat();
    endfunction
  endclass

  // ALU CREDIT MODEL
  class rpa_alu;
    int port;
    int granted = 0;
    int received = 0;
    int owed = 0;
    int maybe = 0;          // pulses that the block may or may not have counted
    bit withhold = 0;
    bit in_reset = 0;
    bit return_at_once = 1;
    longint words = 0;

    function new(int port);
      this.port = port;
    endfunction

    function void grant(int credits);
      owed += credits;
    endfunction

    function void word_seen();
      words++;
      if (in_reset) begin
        return;
      end
      received++;
      if (received > granted + maybe) begin
        fail($sformatf("port %0d: word %0d sent with only %0d credits granted", port, received, granted));
      end
      if (return_at_once) begin
        owed++;
      end
    endfunction

    // The ALU keeps returning credits while the core is in reset, and the block must not count them.
    function bit credit();
      if (in_reset) begin
        return 1;
      end
      if (withhold || owed == 0) begin
        return 0;
      end
      owed--;
      granted++;
      return 1;
    endfunction

    function void reset_begin();
      in_reset = 1;
      owed = 0;
      withhold = 0;
    endfunction

    function void reset_end();
      in_reset = 0;
      granted = 0;
      received = 0;
      maybe = 0;
      owed = 0;
    endfunction
  endclass

endpackage
