`timescale 1ns/1ps

module rpa_ref_model_test;
  import rpa_ref_pkg::*;
  import rpa_tb_pkg::*;

  rpa_port_model model;
  int next_id;

  function automatic rpa_packet packet(int flow, int seq, int format, bit first, bit last, int claimed,
                                       int stack = 0);
    rpa_packet result = new();
    result.id = next_id++;
    result.flow = flow;
    result.seq = seq;
    result.format = format;
    result.first = first;
    result.last = last;
    result.claimed = claimed;
    result.opcode = 'h64;
    result.ip_version = stack >= 7 ? 6 : 4;
    repeat (stack % 7 == 0 ? 0 : (stack % 7 <= 2 ? 1 : 2)) begin
      result.tags.push_back('h8100);
    end
    return result;
  endfunction

  function automatic rpa_frame frame_of(rpa_packet source);
    rpa_frame frame = new();
    source.build(frame.bytes);
    return frame;
  endfunction

  function automatic byte unsigned payload(rpa_packet source, int index);
    return payload_byte(0, source.id, index);
  endfunction

  // Word with lanes taken from a list of bytes, other lanes zero.
  function automatic rpa_word word(int flow, int offset, int format, int count, bit last, bit error,
                                   byte unsigned lanes[$]);
    rpa_word result = new();
    result.data = '0;
    foreach (lanes[lane]) begin
      result.data[8 * lane +: 8] = lanes[lane];
    end
    result.flow = flow;
    result.offset = offset;
    result.format = format;
    result.byte_count = count;
    result.last = last;
    result.error = error;
    return result;
  endfunction

  function automatic void expect_words(string name, rpa_plan plan, rpa_word expected[$]);
    check(plan.action == ACTION_ACCEPT, $sformatf("%s: not accepted", name));
    check(plan.words.size() == expected.size(),
          $sformatf("%s: %0d words, expected %0d", name, plan.words.size(), expected.size()));
    foreach (expected[index]) begin
      if (index < plan.words.size()) begin
        check(plan.words[index].same_as(expected[index]),
              $sformatf("%s word %0d: %s, expected %s", name, index, plan.words[index].image(),
                        expected[index].image()));
      end
    end
  endfunction

  function automatic void expect_table(string name, int flow, int seq, int offset, int format, int count);
    check(model.table_seq[flow] == seq && model.table_offset[flow] == offset
          && model.table_format[flow] == format && model.residual_count[flow] == count,
          $sformatf("%s: table seq %0d offset %0d format %0d count %0d, expected %0d %0d %0d %0d", name,
                    model.table_seq[flow], model.table_offset[flow], model.table_format[flow],
                    model.residual_count[flow], seq, offset, format, count));
  endfunction

  function automatic void expect_drop(string name, rpa_packet source, int reason, bit enabled = 1,
                                     bit aborted = 0);
    rpa_frame frame = frame_of(source);
    rpa_plan plan;
    longint unsigned previous = model.counter[reason];
    frame.aborted = aborted;
    plan = model.plan(frame, enabled);
    check(plan.action != ACTION_ACCEPT && plan.reason == reason,
          $sformatf("%s: action %0d reason %s, expected %s", name, plan.action, counter_name(plan.reason),
                    counter_name(reason)));
    model.commit(plan);
    check(model.counter[reason] == previous + 1, $sformatf("%s: counter %s not raised", name, counter_name(reason)));
  endfunction

  initial begin
    rpa_packet first;
    rpa_packet second;
    rpa_packet third;
    rpa_packet source;
    rpa_plan plan;
    rpa_word expected[$];
    byte unsigned lanes[$];
    int faults[$];
    int reasons[$];

    $timeformat(-9, 3, " ns", 0);
    model = new(0);
    model.opcode = 'h64;

    // VECTOR OF THREE PACKETS
    first = packet(1, 100, FORMAT_FP8, 1, 0, 40);
    plan = model.plan(frame_of(first), 1);
    lanes.delete();
    for (int index = 0; index < 32; index++) lanes.push_back(payload(first, index));
    expected = '{word(1, 0, FORMAT_FP8, 32, 0, 0, lanes)};
    expect_words("first packet", plan, expected);
    model.commit(plan);
    expect_table("first packet", 1, 101, 40, FORMAT_FP8, 8);

    second = packet(1, 101, FORMAT_FP8, 0, 0, 30);
    plan = model.plan(frame_of(second), 1);
    lanes.delete();
    for (int index = 32; index < 40; index++) lanes.push_back(payload(first, index));
    for (int index = 0; index < 24; index++) lanes.push_back(payload(second, index));
    expected = '{word(1, 1, FORMAT_FP8, 32, 0, 0, lanes)};
    expect_words("second packet", plan, expected);
    model.commit(plan);
    expect_table("second packet", 1, 102, 70, FORMAT_FP8, 6);

    third = packet(1, 102, FORMAT_FP8, 0, 1, 10);
    plan = model.plan(frame_of(third), 1);
    lanes.delete();
    for (int index = 24; index < 30; index++) lanes.push_back(payload(second, index));
    for (int index = 0; index < 10; index++) lanes.push_back(payload(third, index));
    expected = '{word(1, 2, FORMAT_FP8, 16, 1, 0, lanes)};
    expect_words("last packet", plan, expected);
    model.commit(plan);
    expect_table("last packet", 1, 103, 80, FORMAT_NONE, 0);

    // CLOSED VECTOR AND WRONG SEQUENCE
    expect_drop("packet after the last flag", packet(1, 103, FORMAT_FP8, 0, 0, 8), DROP_SEQUENCE);
    plan = model.plan(frame_of(packet(2, 7, FORMAT_BF16, 1, 0, 64)), 1);
    model.commit(plan);
    expect_drop("sequence gap", packet(2, 9, FORMAT_BF16, 0, 0, 8), DROP_SEQUENCE);
    expect_drop("format change", packet(2, 8, FORMAT_FP8, 0, 0, 8), DROP_SEQUENCE);
    check(model.irq_sequence, "sequence drop flag not set");

    // LENGTH MISMATCH
    source = packet(3, 0, FORMAT_FP32, 1, 0, 64);
    source.length_change = -WORD_BYTES;
    plan = model.plan(frame_of(source), 1);
    lanes.delete();
    for (int index = 0; index < 32; index++) lanes.push_back(payload(source, index));
    expected = '{word(3, 0, FORMAT_FP32, 32, 0, 0, lanes), word(3, 1, FORMAT_FP32, 0, 0, 1, '{})};
    expect_words("early tlast on a word boundary", plan, expected);
    model.commit(plan);
    expect_table("early tlast", 3, 0, 0, FORMAT_NONE, 0);
    check(model.counter[LENGTH_ERROR] == 1 && model.counter[PKT_DONE] == 5 && model.irq_length,
          "length error not counted as a done packet and a length error");

    source = packet(4, 0, FORMAT_FP8, 1, 1, 40);
    source.length_change = WORD_BYTES;
    plan = model.plan(frame_of(source), 1);
    lanes.delete();
    for (int index = 32; index < 40; index++) lanes.push_back(payload(source, index));
    check(plan.mismatch && plan.delivered == 40, "late tlast must deliver the claimed bytes as a mismatch");
    check(plan.words.size() == 2 && plan.words[1].same_as(word(4, 1, FORMAT_FP8, 8, 1, 1, lanes)),
          "late tlast on a last-flag packet must end with an error word that also carries last");

    // EMPTY LAST BEAT AND ICRC ALONE
    source = packet(5, 0, FORMAT_FP8, 1, 0, 60);
    source.empty_last_beat = 1;
    plan = model.plan(frame_of(source), 1);
    check(plan.action == ACTION_ACCEPT && !plan.mismatch && plan.words.size() == 1,
          "a zero-byte last beat must not change the packet");
    source = packet(5, 0, FORMAT_FP8, 1, 0, 34);
    check(frame_of(source).bytes.size() == 100 && !model.plan(frame_of(source), 1).mismatch,
          "a last beat of ICRC alone must not change the packet");

    // HEADER FAULTS
    faults = '{FAULT_ETHERTYPE, FAULT_THREE_TAGS, FAULT_IP4_VERSION, FAULT_IP4_IHL, FAULT_IP4_FRAGMENT,
               FAULT_IP4_PROTOCOL, FAULT_IP4_LENGTH, FAULT_UDP_PORT, FAULT_UDP_LENGTH, FAULT_OPCODE,
               FAULT_RH_VERSION, FAULT_RH_FORMAT, FAULT_RH_RESERVED, FAULT_RH_EMPTY, FAULT_IP4_OFFSET};
    reasons = '{DROP_ETH, DROP_ETH, DROP_IP, DROP_IP, DROP_IP, DROP_IP, DROP_IP, DROP_UDP, DROP_UDP, DROP_BTH,
                DROP_RH, DROP_RH, DROP_RH, DROP_RH, DROP_IP};
    foreach (faults[index]) begin
      source = packet(6, 0, FORMAT_FP8, 1, 0, 64, index % 7);
      source.fault = faults[index];
      expect_drop($sformatf("fault %0d", faults[index]), source, reasons[index]);
    end
    for (int fault = FAULT_IP6_VERSION; fault <= FAULT_IP6_LENGTH; fault++) begin
      source = packet(6, 0, FORMAT_FP8, 1, 0, 64, 7);
      source.fault = fault;
      expect_drop($sformatf("fault %0d", fault), source, DROP_IP);
    end
    expect_drop("payload above 4096", packet(6, 0, FORMAT_FP8, 1, 0, MAX_PAYLOAD + 1), DROP_RH);
    expect_drop("BF16 payload of odd length", packet(6, 0, FORMAT_BF16, 1, 0, 3), DROP_RH);
    expect_drop("FP32 payload of six bytes", packet(6, 0, FORMAT_FP32, 1, 0, 6), DROP_RH);
    check(model.plan(frame_of(packet(6, 0, FORMAT_FP32, 1, 0, MAX_PAYLOAD)), 1).action == ACTION_ACCEPT,
          "a 4096-byte payload must be accepted");
    source = packet(6, 0, FORMAT_FP8, 1, 0, 64, 13);
    source.truncate = 89;
    model.irq_length = 0;
    model.irq_sequence = 0;
    expect_drop("frame ending in the reduction header", source, DROP_SHORT);
    check(model.irq_length && !model.irq_sequence, "a short frame must set the length-error flag alone");
    model.irq_length = 0;
    source = packet(6, 0, FORMAT_FP8, 1, 0, 64);
    source.truncate = 10;
    expect_drop("frame ending before its type", source, DROP_SHORT);
    check(model.irq_length, "a frame too short for its type must set the length-error flag");
    model.irq_length = 0;
    expect_drop("port disabled", packet(6, 0, FORMAT_FP8, 1, 0, 64), DROP_DISABLED, 0);
    source = packet(6, 0, FORMAT_FP8, 1, 0, 64);
    source.fault = FAULT_UDP_PORT;
    expect_drop("wrong UDP port", source, DROP_UDP);
    check(!model.irq_length && !model.irq_sequence, "a drop other than DROP_SHORT must leave both flags clear");
    check(parse_header(frame_of(packet(6, 0, FORMAT_FP8, 1, 0, 8, 0)), 'h64).length == 62
          && parse_header(frame_of(packet(6, 0, FORMAT_FP8, 1, 0, 8, 13)), 'h64).length == 90,
          "payload must start at byte 62 to 90");

    // WHOLE FIELDS OF A CUT FRAME
    model.irq_length = 0;
    source = packet(6, 0, FORMAT_FP8, 1, 0, 64);
    source.fault = FAULT_IP4_VERSION;
    source.truncate = 24;
    expect_drop("IP version in a 24-byte frame", source, DROP_IP);
    source = packet(6, 0, FORMAT_FP8, 1, 0, 64);
    source.fault = FAULT_RH_VERSION;
    source.truncate = 61;
    expect_drop("reduction header version one byte short of the header", source, DROP_RH);
    source = packet(6, 0, FORMAT_FP8, 1, 0, 64, 1);
    source.fault = FAULT_RH_VERSION;
    source.truncate = 64;
    expect_drop("reduction header version before an abort", source, DROP_RH, 1, 1);
    check(!model.irq_length, "a cut frame with a failing field must leave the length-error flag clear");
    for (int stack = 0; stack < 4; stack += 3) begin
      source = packet(6, 0, FORMAT_FP8, 1, 0, 'h10000 - 20 - UDP_MIN_LENGTH + 14, stack);
      source.truncate = 200;
      expect_drop($sformatf("IPv4 total length 14 with UDP length 65530, stack %0d", stack), source, DROP_IP);
    end
    faults = '{FAULT_IP4_LENGTH, FAULT_IP4_FRAGMENT, FAULT_UDP_PORT, FAULT_OPCODE, FAULT_RH_LONG, FAULT_RH_ODD,
               FAULT_THREE_TAGS, FAULT_IP4_FRAGMENT, FAULT_IP4_FRAGMENT, FAULT_IP4_OFFSET};
    reasons = '{DROP_IP, DROP_IP, DROP_UDP, DROP_BTH, DROP_RH, DROP_RH, DROP_ETH, DROP_IP, DROP_IP, DROP_IP};
    begin
      int sizes[10] = '{40, 21, 38, 43, 40, 55, 22, 25, 29, 22};
      int stacks[10] = '{0, 0, 0, 0, 0, 0, 3, 1, 3, 0};
      foreach (faults[index]) begin
        for (int size = sizes[index] - 1; size <= sizes[index]; size++) begin
          source = packet(6, 0, faults[index] == FAULT_RH_ODD ? FORMAT_BF16 : FORMAT_FP8, 1, 0,
                          faults[index] == FAULT_RH_LONG ? MAX_PAYLOAD + 1 : (faults[index] == FAULT_RH_ODD ? 3 : 64),
                          stacks[index]);
          if (faults[index] != FAULT_RH_LONG && faults[index] != FAULT_RH_ODD) begin
            source.fault = faults[index];
          end
          source.truncate = size;
          expect_drop($sformatf("fault %0d in a frame of %0d bytes", faults[index], size), source,
                      size < sizes[index] ? DROP_SHORT : reasons[index]);
        end
      end
    end
    source = packet(6, 0, FORMAT_FP8, 1, 0, 64, 1);
    source.fault = FAULT_RH_RESERVED;
    source.truncate = 65;
    expect_drop("reserved bytes cut in their middle", source, DROP_SHORT);

    // TABLE WRITE OVER A CACHED FLOW
    model.table_write(1, 500, 'h0A4C, FORMAT_FP8);
    source = packet(1, 500, FORMAT_FP8, 0, 0, 40);
    plan = model.plan(frame_of(source), 1);
    lanes.delete();
    repeat (12) lanes.push_back(0);
    for (int index = 0; index < 20; index++) lanes.push_back(payload(source, index));
    expected = '{word(1, 'h52, FORMAT_FP8, 32, 0, 0, lanes)};
    expect_words("packet after a table write", plan, expected);

    // OFFSET WRAP
    model.table_write(7, 9, 'hFFF0, FORMAT_FP8);
    source = packet(7, 9, FORMAT_FP8, 0, 0, 40);
    plan = model.plan(frame_of(source), 1);
    check(plan.words.size() == 1 && plan.words[0].offset == 'h7FF, "word offset must be bits 15 to 5 of the offset");
    model.commit(plan);
    expect_table("offset wrap", 7, 10, 'h0018, FORMAT_FP8, 24);

    if (failures == 0) begin
      $display("MODEL PASS");
    end else begin
      $display("MODEL FAIL: %0d errors", failures);
    end
    $finish;
  end

endmodule
