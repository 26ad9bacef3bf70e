// Directed and random test of the header parser against a byte-level reference.
`timescale 1ns / 1ps
module tb_hdr_parse;

  logic clk = 0;
  logic rst_n = 0;
  logic cfg_enable = 1;
  logic [7:0] cfg_opcode = 8'h2A;

  logic         fifo_valid = 0;
  logic         fifo_ready;
  logic [255:0] fifo_data = '0;
  logic [31:0]  fifo_keep = '0;
  logic         fifo_last = 0;
  logic         fifo_abort = 0;

  logic         lkp_req_valid;
  logic         lkp_req_ready = 1;
  logic [7:0]   lkp_req_flow;
  logic [15:0]  lkp_req_seq;
  logic [1:0]   lkp_req_format;
  logic         lkp_req_first;
  logic         lkp_req_last;
  logic [13:0]  lkp_req_length;

  logic         raw_valid;
  logic         raw_ready = 1;
  logic [255:0] raw_data;
  logic [4:0]   raw_offset;
  logic [5:0]   raw_bytes;
  logic         raw_sop;
  logic         raw_eop;
  logic         raw_error;

  logic parse_busy;
  logic evt_drop_eth, evt_drop_ip, evt_drop_udp, evt_drop_bth, evt_drop_rh, evt_drop_short, evt_drop_disabled;

  hdr_parse dut (.*, .scan_en(1'b0));

  always #0.5 clk = ~clk;

  // REFERENCE MODEL
  typedef enum int {R_PASS, R_DISABLED, R_ETH, R_IP, R_UDP, R_BTH, R_RH, R_SHORT} reason_t;

  typedef struct {
    reason_t reason;
    logic [7:0] flow;
    logic [15:0] seq;
    logic [1:0] format;
    logic first;
    logic last;
    int length;
    byte unsigned payload[$];
    bit error;
    string label;
  } outcome_t;

  function automatic int word_at(const ref byte unsigned packet[$], input int position);
    return {packet[position], packet[position + 1]};
  endfunction

  // A check counts only once every field that it reads was received, so a
  // field cut in its middle fails nothing. The first layer with a failed
  // check gives the reason, and a frame that ends inside its header with
  // none is short.
  function automatic outcome_t reference(const ref byte unsigned packet[$], input int received, input bit aborted,
                                         input bit enabled, input logic [7:0] opcode);
    outcome_t result;
    int position;
    int tags;
    int ethertype;
    int l3;
    int udp;
    int udp_length;
    int rh;
    int header_end;
    int claimed;
    int claim_end;
    int payload_end;
    int format;
    bit ipv6;
    bit ip_fail;
    bit udp_fail;
    bit rh_fail;
    result.reason = R_PASS;
    result.error = 0;
    if (!enabled) begin
      result.reason = R_DISABLED;
      return result;
    end
    position = 12;
    tags = 0;
    forever begin
      if (received < position + 2) begin
        result.reason = R_SHORT;
        return result;
      end
      ethertype = word_at(packet, position);
      if (ethertype == 'h8100 || ethertype == 'h88A8) begin
        if (tags == 2) begin
          result.reason = R_ETH;
          return result;
        end
        tags++;
        position += 4;
      end else begin
        break;
      end
    end
    if (ethertype != 'h0800 && ethertype != 'h86DD) begin
      result.reason = R_ETH;
      return result;
    end
    ipv6 = ethertype == 'h86DD;
    l3 = position + 2;
    udp = ipv6 ? l3 + 40 : l3 + 20;
    rh = udp + 20;
    header_end = rh + 8;
    udp_length = received >= udp + 6 ? word_at(packet, udp + 4) : -1;

    // IP
    ip_fail = 0;
    if (!ipv6) begin
      ip_fail |= received > l3 && packet[l3] != 'h45;
      ip_fail |= received > l3 + 6 && packet[l3 + 6][5];
      ip_fail |= received >= l3 + 8 && ((packet[l3 + 6] & 'h1F) != 0 || packet[l3 + 7] != 0);
      ip_fail |= received > l3 + 9 && packet[l3 + 9] != 17;
      ip_fail |= udp_length >= 0 && word_at(packet, l3 + 2) != udp_length + 20;
    end else begin
      ip_fail |= received > l3 && (packet[l3] >> 4) != 6;
      ip_fail |= received > l3 + 6 && packet[l3 + 6] != 17;
      ip_fail |= udp_length >= 0 && word_at(packet, l3 + 4) != udp_length;
    end
    if (ip_fail) begin
      result.reason = R_IP;
      return result;
    end

    // UDP AND BTH
    udp_fail = received >= udp + 4 && word_at(packet, udp + 2) != 4791;
    udp_fail |= udp_length >= 0 && udp_length < 32;
    if (udp_fail) begin
      result.reason = R_UDP;
      return result;
    end
    if (received > udp + 8 && packet[udp + 8] != opcode) begin
      result.reason = R_BTH;
      return result;
    end

    // REDUCTION HEADER
    claimed = udp_length - 32;
    format = received > rh ? int'(packet[rh] >> 2) & 3 : -1;
    rh_fail = received > rh && ((packet[rh] >> 4) != 1 || format == 3);
    rh_fail |= received >= header_end
               && (packet[rh + 4] != 0 || packet[rh + 5] != 0 || packet[rh + 6] != 0 || packet[rh + 7] != 0);
    rh_fail |= udp_length >= 0 && (claimed < 1 || claimed > 4096);
    rh_fail |= udp_length >= 0 && ((format == 0 && claimed % 4 != 0) || (format == 1 && claimed % 2 != 0));
    if (rh_fail) begin
      result.reason = R_RH;
      return result;
    end
    if (received < header_end) begin
      result.reason = R_SHORT;
      return result;
    end
    result.format = 2'(format);
    result.flow = packet[rh + 1];
    result.seq = 16'(word_at(packet, rh + 2));
    result.first = packet[rh][1];
    result.last = packet[rh][0];
    result.length = claimed;
    claim_end = header_end + claimed;
    if (aborted) begin
      payload_end = received < claim_end ? received : claim_end;
      result.error = 1;
    end else begin
      payload_end = received - 4;
      if (payload_end < header_end) begin
        payload_end = header_end;
      end
      if (payload_end > claim_end) begin
        payload_end = claim_end;
      end
      result.error = (received - 4) != claim_end;
    end
    for (int index = header_end; index < payload_end; index++) begin
      result.payload.push_back(packet[index]);
    end
    return result;
  endfunction

  // PACKET BUILDER
  typedef struct {
    int tags;
    bit ipv6;
    int claimed;
    int udp_length;       // -1: from claimed
    int ip_length;        // IPv4 total length, -1: from the UDP length
    int extra;            // bytes added to (or, negative, removed from) the normal total
    logic [7:0] byte0;    // reduction header byte 0
    int fault;            // see apply_fault
    bit zero_tail;        // a last beat with no bytes after the frame's bytes
    int abort_beats;      // 0: none, else beats sent before the abort beat
    int cut;              // >0: total length forced
  } packet_spec_t;

  function automatic void build(input packet_spec_t spec, ref byte unsigned packet[$], input int flow, input int seq);
    int l3;
    int udp;
    int udp_length;
    packet.delete();
    udp_length = spec.udp_length >= 0 ? spec.udp_length : spec.claimed + 32;
    for (int index = 0; index < 12; index++) begin
      packet.push_back(8'($urandom));
    end
    for (int tag = 0; tag < spec.tags; tag++) begin
      if ($urandom_range(1)) begin
        packet.push_back('h81);
        packet.push_back('h00);
      end else begin
        packet.push_back('h88);
        packet.push_back('hA8);
      end
      packet.push_back(8'($urandom));
      packet.push_back(8'($urandom));
    end
    if (spec.ipv6) begin
      packet.push_back('h86);
      packet.push_back('hDD);
      l3 = packet.size();
      packet.push_back(8'h60 | 8'($urandom_range(15)));
      for (int index = 1; index < 40; index++) begin
        packet.push_back(8'($urandom));
      end
      packet[l3 + 4] = 8'(udp_length >> 8);
      packet[l3 + 5] = 8'(udp_length);
      packet[l3 + 6] = 17;
    end else begin
      packet.push_back('h08);
      packet.push_back('h00);
      l3 = packet.size();
      packet.push_back('h45);
      for (int index = 1; index < 20; index++) begin
        packet.push_back(8'($urandom));
      end
      packet[l3 + 2] = 8'((spec.ip_length >= 0 ? spec.ip_length : udp_length + 20) >> 8);
      packet[l3 + 3] = 8'(spec.ip_length >= 0 ? spec.ip_length : udp_length + 20);
      packet[l3 + 6] = 8'($urandom) & 8'h40;
      packet[l3 + 7] = 0;
      packet[l3 + 9] = 17;
    end
    udp = packet.size();
    packet.push_back(8'($urandom));
    packet.push_back(8'($urandom));
    packet.push_back(8'(4791 >> 8));
    packet.push_back(8'(4791));
    packet.push_back(8'(udp_length >> 8));
    packet.push_back(8'(udp_length));
    packet.push_back(8'($urandom));
    packet.push_back(8'($urandom));
    packet.push_back(cfg_opcode);
    for (int index = 1; index < 12; index++) begin
      packet.push_back(8'($urandom));
    end
    packet.push_back(spec.byte0);
    packet.push_back(8'(flow));
    packet.push_back(8'(seq >> 8));
    packet.push_back(8'(seq));
    for (int index = 0; index < 4; index++) begin
      packet.push_back(0);
    end
    for (int index = 0; index < spec.claimed + 4 + spec.extra; index++) begin
      packet.push_back(8'($urandom));
    end
    apply_fault(spec.fault, packet, l3, udp, spec.ipv6);
    if (spec.cut > 0) begin
      while (packet.size() > spec.cut) begin
        void'(packet.pop_back());
      end
    end
  endfunction

  function automatic void apply_fault(input int fault, ref byte unsigned packet[$], input int l3, input int udp, input bit ipv6);
    case (fault)
      1: begin packet[l3 - 2] = 'h08; packet[l3 - 1] = 'h06; end                    // ethertype ARP
      2: begin packet[l3] = ipv6 ? 'h45 : 'h46; end                             // version or IHL
      3: begin packet[l3 + 6] = ipv6 ? 6 : 'h20; end                            // next header or MF
      4: begin packet[l3 + 7] = ipv6 ? packet[l3 + 7] : 1; if (ipv6) packet[l3 + 5] ^= 1; end  // offset or length
      5: begin packet[l3 + 9] = ipv6 ? packet[l3 + 9] : 6; if (ipv6) packet[l3 + 4] ^= 'h10; end
      6: begin if (!ipv6) packet[l3 + 3] ^= 4; else packet[l3 + 5] ^= 4; end       // IP length
      7: begin packet[udp + 3] ^= 1; end                                        // UDP port
      8: begin packet[udp + 8] ^= 'h80; end                                     // opcode
      9: begin packet[udp + 20] = (packet[udp + 20] & 'h0F) | 'h20; end            // RH version
      10: begin packet[udp + 20] |= 'h0C; end                                   // RH format 3
      11: begin packet[udp + 20 + 4 + $urandom_range(3)] = 8'($urandom_range(255, 1)); end  // reserved
      12: begin if (!ipv6) packet[l3 + 6] |= 'h01; end                          // offset in byte 6
      default: begin end
    endcase
  endfunction

  // STIMULUS
  byte unsigned       packet_bytes [$];
  outcome_t           expected [$];
  int                 packets_sent = 0;
  int                 valid_percent = 100;

  task automatic send_beat(input logic [255:0] data, input logic [31:0] keep, input bit last, input bit abort);
    while ($urandom_range(99) >= valid_percent) begin
      @(posedge clk);
      #0.1;
    end
    #0.1;
    fifo_valid = 1;
    fifo_data = data;
    fifo_keep = keep;
    fifo_last = last;
    fifo_abort = abort;
    // Handshakes are sampled at the falling edge, away from every update.
    do begin
      @(negedge clk);
    end while (!fifo_ready);
    @(posedge clk);
    #0.1;
    fifo_valid = 0;
    fifo_data = 'x;
  endtask

  task automatic send_packet(input packet_spec_t spec, input int flow, input int seq);
    int total;
    int header_bytes;
    int beats;
    int received;
    logic [255:0] data;
    logic [31:0] keep;
    outcome_t outcome;
    build(spec, packet_bytes, flow, seq);
    total = packet_bytes.size();
    beats = (total + 31) / 32;
    // The zero-byte beat follows a full beat, or a short one that holds the
    // whole header and more than the ICRC. Behind a beat of ICRC bytes alone
    // the parser takes the frame as a late tlast.
    header_bytes = 14 + 4 * spec.tags + (spec.ipv6 ? 68 : 48);
    if (spec.zero_tail && (total % 32 == 0 || (total % 32 > 4 && total >= header_bytes))) begin
      beats++;
    end
    // An abort takes the place of a later beat and follows full beats only.
    if (spec.abort_beats >= beats || spec.abort_beats > total / 32) begin
      spec.abort_beats = 0;
    end
    received = spec.abort_beats > 0 ? 32 * spec.abort_beats : total;
    outcome = reference(packet_bytes, received, spec.abort_beats > 0, cfg_enable, cfg_opcode);
    outcome.label = $sformatf("%0d tags IPv%0d, fault %0d, claim %0d, UDP length %0d, total length %0d, %0d of %0d bytes",
                              spec.tags, spec.ipv6 ? 6 : 4, spec.fault, spec.claimed, spec.udp_length, spec.ip_length,
                              received, total);
    if (spec.abort_beats > 0) begin
      outcome.label = {outcome.label, " and an abort"};
    end
    expected.push_back(outcome);
    packets_sent++;
    for (int beat = 0; beat < beats; beat++) begin
      if (spec.abort_beats > 0 && beat == spec.abort_beats) begin
        send_beat('x, '0, 1, 1);
        return;
      end
      data = '0;
      keep = '0;
      for (int lane = 0; lane < 32; lane++) begin
        if (32 * beat + lane < total) begin
          data[8 * lane +: 8] = packet_bytes[32 * beat + lane];
          keep[lane] = 1;
        end else begin
          data[8 * lane +: 8] = 8'($urandom);
        end
      end
      send_beat(data, keep, beat == beats - 1, 0);
    end
  endtask

  // MONITOR
  int errors = 0;
  int lookups = 0;
  int sops = 0;
  int outcomes_checked = 0;
  int reason_seen [8];
  int payload_beats = 0;
  byte unsigned assembled [$];
  outcome_t pending_payload [$];
  bit in_payload = 0;

  function automatic void fail(input string text);
    $display("ERROR %0t: %s", $time, text);
    errors++;
  endfunction

  // A drop decided on the first beat does not wait for the lookup register, so
  // it may overtake the one lookup still waiting there, but nothing else.
  function automatic void take_outcome(input reason_t reason);
    outcome_t front;
    int position;
    if (expected.size() == 0) begin
      fail($sformatf("outcome %s with nothing expected", reason.name()));
      return;
    end
    position = (reason != R_PASS && expected.size() > 1 && expected[0].reason == R_PASS) ? 1 : 0;
    front = expected[position];
    expected.delete(position);
    outcomes_checked++;
    reason_seen[reason]++;
    if (front.reason != reason) begin
      fail($sformatf("packet %0d (%s): saw %s, expected %s", outcomes_checked - 1, front.label, reason.name(),
                     front.reason.name()));
    end
  endfunction

  always @(negedge clk) begin
    if (rst_n) begin
      if (lkp_req_valid && lkp_req_ready) begin
        outcome_t front;
        lookups++;
        if (expected.size() > 0 && expected[0].reason == R_PASS) begin
          front = expected[0];
          if (lkp_req_flow != front.flow || lkp_req_seq != front.seq || lkp_req_format != front.format
              || lkp_req_first != front.first || lkp_req_last != front.last || lkp_req_length != 14'(front.length)) begin
            fail($sformatf("lookup fields %h %h %0d %b%b %0d, expected %h %h %0d %b%b %0d", lkp_req_flow, lkp_req_seq,
                           lkp_req_format, lkp_req_first, lkp_req_last, lkp_req_length, front.flow, front.seq,
                           front.format, front.first, front.last, front.length));
          end
          pending_payload.push_back(front);
        end
        take_outcome(R_PASS);
      end
      if (evt_drop_disabled) take_outcome(R_DISABLED);
      if (evt_drop_eth) take_outcome(R_ETH);
      if (evt_drop_ip) take_outcome(R_IP);
      if (evt_drop_udp) take_outcome(R_UDP);
      if (evt_drop_bth) take_outcome(R_BTH);
      if (evt_drop_rh) take_outcome(R_RH);
      if (evt_drop_short) take_outcome(R_SHORT);
      if ($countones({evt_drop_disabled, evt_drop_eth, evt_drop_ip, evt_drop_udp, evt_drop_bth, evt_drop_rh,
                      evt_drop_short}) > 1) begin
        fail("two drop events in one cycle");
      end
      if (raw_valid && raw_ready) begin
        payload_beats++;
        if (raw_sop) begin
          sops++;
          if (in_payload) fail("sop inside a payload");
          if (sops > lookups) fail("payload start before its lookup was accepted");
          in_payload = 1;
          assembled.delete();
        end else begin
          if (!in_payload) fail("payload beat without sop");
          if (raw_offset != 0) fail("offset on a later beat");
        end
        if (raw_bytes == 0 && !raw_eop) fail("empty beat that is not the end");
        if (32'(raw_offset) + 32'(raw_bytes) > 32) fail("beat runs past lane 31");
        for (int lane = 0; lane < 32; lane++) begin
          if (lane >= raw_offset && lane < 32'(raw_offset) + 32'(raw_bytes)) begin
            assembled.push_back(raw_data[8 * lane +: 8]);
          end
        end
        if (raw_eop) begin
          outcome_t front;
          in_payload = 0;
          if (pending_payload.size() == 0) begin
            fail("payload end with no lookup");
          end else begin
            front = pending_payload.pop_front();
            if (assembled != front.payload) begin
              fail($sformatf("payload of %0d bytes, expected %0d", assembled.size(), front.payload.size()));
            end
            if (raw_error != front.error) begin
              fail($sformatf("error flag %b, expected %b", raw_error, front.error));
            end
          end
        end
      end
    end
  end

  // BACKPRESSURE
  int ready_percent = 100;

  always @(posedge clk) begin
    #0.2;
    lkp_req_ready = $urandom_range(99) < ready_percent;
    raw_ready = $urandom_range(99) < ready_percent;
  end

  // Busy must cover an enabled packet from the cycle after its first beat is
  // parsed until its last beat is, and hold while any of its work is inside.
  bit packet_open = 0;
  bit next_is_first = 1;
  bit open_history [2] = '{0, 0};

  always @(negedge clk) begin
    if (rst_n) begin
      if (open_history[1] && !parse_busy) fail("parse_busy low inside an enabled packet");
      open_history[1] = open_history[0];
      if (fifo_valid && fifo_ready) begin
        if (next_is_first && !fifo_last) packet_open = cfg_enable;
        if (fifo_last) packet_open = 0;
        next_is_first = fifo_last;
      end
      open_history[0] = packet_open;
    end
  end

  always @(negedge clk) begin
    if (rst_n && (dut.held_valid || dut.raw_valid || dut.lkp_req_valid) && !parse_busy) begin
      fail("parse_busy low with work inside");
    end
  end

  // TEST CASES
  function automatic packet_spec_t good(input int tags, input bit ipv6, input int claimed, input int format);
    packet_spec_t spec;
    spec.tags = tags;
    spec.ipv6 = ipv6;
    spec.claimed = claimed;
    spec.udp_length = -1;
    spec.ip_length = -1;
    spec.extra = 0;
    spec.byte0 = 8'h10 | 8'(format << 2) | 8'($urandom_range(3));
    spec.fault = 0;
    spec.zero_tail = 0;
    spec.abort_beats = 0;
    spec.cut = 0;
    return spec;
  endfunction

  // Header fault of one kind: 1 to 11 as in apply_fault, then UDP length
  // below 32, claim of 0, claim above 4096, FP32 claim of 66 bytes, IPv4
  // total length 14 with UDP length 65530, and a third tag.
  localparam int FAULT_KINDS = 18;

  function automatic packet_spec_t faulty(input int tags, input bit ipv6, input int kind);
    packet_spec_t spec;
    spec = good(tags, ipv6, 64, 2);
    case (kind)
      12: spec.udp_length = 20;
      13: spec.claimed = 0;
      14: spec.udp_length = 4100 + 32;
      15: spec = good(tags, ipv6, 66, 0);
      16: begin spec.udp_length = 65530; spec.ip_length = 14; end
      17: spec.tags = 3;
      default: spec.fault = kind;
    endcase
    return spec;
  endfunction

  task automatic wait_idle();
    int guard;
    guard = 0;
    while ((expected.size() > 0 || parse_busy || pending_payload.size() > 0) && guard < 20000) begin
      @(posedge clk);
      guard++;
    end
    repeat (3) @(posedge clk);
    if (guard >= 20000) fail("parser did not go idle");
    if (expected.size() > 0) fail($sformatf("%0d outcomes missing", expected.size()));
  endtask

  packet_spec_t spec;
  int flow_number = 0;

  initial begin
    repeat (4) @(posedge clk);
    #0.1 rst_n = 1;
    repeat (2) @(posedge clk);

    // Every shape, lengths around beat edges, each format
    for (int tags = 0; tags < 3; tags++) begin
      for (int ipv6 = 0; ipv6 < 2; ipv6++) begin
        for (int claimed = 1; claimed <= 80; claimed++) begin
          send_packet(good(tags, ipv6, claimed, 2), flow_number++, claimed);
        end
        send_packet(good(tags, ipv6, 4096, 0), flow_number++, 7);
        send_packet(good(tags, ipv6, 4000, 1), flow_number++, 8);
      end
    end
    wait_idle();
    $display("shapes: %0d packets, %0d errors", packets_sent, errors);

    // Drop reasons on every shape
    for (int tags = 0; tags < 3; tags++) begin
      for (int ipv6 = 0; ipv6 < 2; ipv6++) begin
        for (int fault = 1; fault <= 11; fault++) begin
          spec = good(tags, ipv6, 64, 2);
          spec.fault = fault;
          send_packet(spec, flow_number++, fault);
        end
        spec = good(tags, ipv6, 64, 2);
        spec.udp_length = 20;
        send_packet(spec, flow_number++, 1);
        spec = good(tags, ipv6, 0, 2);
        send_packet(spec, flow_number++, 2);
        spec = good(tags, ipv6, 4100, 2);
        send_packet(spec, flow_number++, 3);
        spec = good(tags, ipv6, 66, 0);
        send_packet(spec, flow_number++, 4);
        spec = good(tags, ipv6, 67, 1);
        send_packet(spec, flow_number++, 5);
        // MF set, and the offset alone, in frames that end with IPv4 byte 6
        if (!ipv6) begin
          spec = good(tags, 0, 64, 2);
          spec.fault = 3;
          spec.cut = 14 + 4 * tags + 7;
          send_packet(spec, flow_number++, 6);
          spec.fault = 12;
          send_packet(spec, flow_number++, 7);
        end
        // Ends inside the header, at every length
        for (int cut = 1; cut < 14 + 4 * tags + (ipv6 ? 68 : 48); cut++) begin
          spec = good(tags, ipv6, 64, 2);
          spec.cut = cut;
          send_packet(spec, flow_number++, cut);
        end
        // Header faults in packets that end soon after the faulty field
        for (int fault = 1; fault <= 8; fault++) begin
          for (int cut = 20; cut < 72; cut += 3) begin
            spec = good(tags, ipv6, 64, 2);
            spec.fault = fault;
            spec.cut = cut;
            send_packet(spec, flow_number++, cut);
          end
        end
      end
    end
    spec = good(2, 0, 64, 2);
    spec.tags = 3;
    send_packet(spec, flow_number++, 1);
    wait_idle();
    $display("drops: %0d packets, %0d errors", packets_sent, errors);

    // One failing field at a time, with the frame ended by tlast at every
    // length up to the header end, and by an abort after each header beat
    for (int tags = 0; tags < 3; tags++) begin
      for (int ipv6 = 0; ipv6 < 2; ipv6++) begin
        int header_bytes;
        header_bytes = 14 + 4 * tags + (ipv6 ? 68 : 48);
        for (int kind = 0; kind < FAULT_KINDS; kind++) begin
          if ((kind == 16 && ipv6) || (kind == 17 && tags != 2)) continue;
          for (int cut = 1; cut <= header_bytes; cut++) begin
            spec = faulty(tags, ipv6, kind);
            spec.cut = cut;
            send_packet(spec, flow_number++, cut);
          end
          for (int beats = 1; beats <= (header_bytes + 31) / 32; beats++) begin
            spec = faulty(tags, ipv6, kind);
            spec.abort_beats = beats;
            send_packet(spec, flow_number++, beats);
          end
        end
      end
    end
    wait_idle();
    $display("cut fields: %0d packets, %0d errors", packets_sent, errors);

    // IPv4 total lengths below 20, which no UDP length matches
    for (int tags = 0; tags < 3; tags++) begin
      for (int total = 0; total < 20; total++) begin
        for (int udp_length = 65516; udp_length <= 65535; udp_length++) begin
          spec = good(tags, 0, 64, 2);
          spec.udp_length = udp_length;
          spec.ip_length = total;
          send_packet(spec, flow_number++, total);
        end
      end
    end
    wait_idle();
    $display("total length: %0d packets, %0d errors", packets_sent, errors);

    // Early and late tlast, zero-byte last beat, abort
    for (int tags = 0; tags < 3; tags++) begin
      for (int ipv6 = 0; ipv6 < 2; ipv6++) begin
        for (int claimed = 1; claimed < 140; claimed += 3) begin
          for (int extra = -40; extra <= 40; extra += 1) begin
            spec = good(tags, ipv6, claimed, 2);
            spec.extra = extra;
            if (14 + 4 * tags + (ipv6 ? 68 : 48) + claimed + 4 + extra > 0) begin
              send_packet(spec, flow_number++, extra);
            end
          end
        end
        for (int claimed = 1; claimed < 100; claimed++) begin
          spec = good(tags, ipv6, claimed, 2);
          spec.zero_tail = 1;
          send_packet(spec, flow_number++, claimed);
        end
        for (int beats = 1; beats < 8; beats++) begin
          spec = good(tags, ipv6, 150, 2);
          spec.abort_beats = beats;
          send_packet(spec, flow_number++, beats);
        end
      end
    end
    wait_idle();
    $display("lengths: %0d packets, %0d errors", packets_sent, errors);

    // Disabled: new packets dropped whole, a started packet finishes
    cfg_enable = 0;
    for (int index = 0; index < 5; index++) begin
      send_packet(good(index % 3, index % 2, 40 + index, 2), flow_number++, index);
    end
    wait_idle();
    if (parse_busy) fail("busy while disabled and idle");
    cfg_enable = 1;
    fork
      send_packet(good(1, 1, 500, 2), flow_number++, 9);
      begin
        repeat (6) @(posedge clk);
        cfg_enable = 0;
      end
    join
    wait_idle();
    cfg_enable = 1;
    $display("disable: %0d packets, %0d errors", packets_sent, errors);

    // Random traffic with backpressure and gaps
    for (int round = 0; round < 3; round++) begin
      ready_percent = round == 0 ? 100 : (round == 1 ? 70 : 30);
      valid_percent = round == 2 ? 100 : 60 + 20 * round;
      for (int index = 0; index < 1500; index++) begin
        spec = good($urandom_range(2), $urandom_range(1), $urandom_range(200, 1), 2);
        if ($urandom_range(9) == 0) spec.fault = $urandom_range(11, 1);
        if ($urandom_range(9) == 0) spec.extra = $urandom_range(80) - 40;
        if ($urandom_range(19) == 0) spec.zero_tail = 1;
        if ($urandom_range(29) == 0) spec.abort_beats = $urandom_range(6, 1);
        if ($urandom_range(29) == 0) spec.cut = $urandom_range(90, 1);
        if (14 + 4 * spec.tags + (spec.ipv6 ? 68 : 48) + spec.claimed + 4 + spec.extra > 0) begin
          send_packet(spec, flow_number++, index);
        end
      end
      wait_idle();
      $display("random round %0d: %0d packets, %0d errors", round, packets_sent, errors);
    end

    // Line rate: minimum packets back to back take one cycle a beat
    ready_percent = 100;
    valid_percent = 100;
    begin
      int start;
      int beats_sent;
      start = int'($time);
      beats_sent = 0;
      for (int index = 0; index < 300; index++) begin
        send_packet(good(index % 3, 0, 1, 2), flow_number++, index);
        beats_sent += 3;
      end
      wait_idle();
      $display("line rate: %0d beats in %0d cycles", beats_sent, (int'($time) - start));
    end

    for (int reason = 0; reason < 8; reason++) begin
      begin reason_t name; name = reason_t'(reason); $display("outcome %s: %0d", name.name(), reason_seen[reason]); end
      if (reason_seen[reason] == 0) fail("an outcome never seen");
    end
    $display("%0d packets, %0d lookups, %0d payload beats, %0d errors", packets_sent, lookups, payload_beats, errors);
    if (errors != 0) begin
      $display("FAIL");
      $fatal(1, "hdr_parse test failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
