`timescale 1ns/1ps

package rpa_ref_pkg;

  // EVENT COUNTERS
  localparam int PKT_DONE = 0;
  localparam int DROP_ETH = 1;
  localparam int DROP_IP = 2;
  localparam int DROP_UDP = 3;
  localparam int DROP_BTH = 4;
  localparam int DROP_RH = 5;
  localparam int DROP_SHORT = 6;
  localparam int DROP_DISABLED = 7;
  localparam int DROP_SEQUENCE = 8;
  localparam int LENGTH_ERROR = 9;
  localparam int NUM_COUNTERS = 10;

  // PROTOCOL CONSTANTS
  localparam int NUM_FLOWS = 256;
  localparam int WORD_BYTES = 32;
  localparam int ROCE_UDP_PORT = 4791;
  localparam int ICRC_BYTES = 4;
  localparam int UDP_MIN_LENGTH = 8 + 12 + 8 + ICRC_BYTES;
  localparam int MAX_PAYLOAD = 4096;
  localparam int FORMAT_FP32 = 0;
  localparam int FORMAT_BF16 = 1;
  localparam int FORMAT_FP8 = 2;
  localparam int FORMAT_NONE = 3;

  // PACKET ACTIONS
  localparam int ACTION_DROP = 0;
  localparam int ACTION_REJECT = 1;
  localparam int ACTION_ACCEPT = 2;

  function automatic string counter_name(int index);
    case (index)
      PKT_DONE: return "PKT_DONE";
      DROP_ETH: return "DROP_ETH";
      DROP_IP: return "DROP_IP";
      DROP_UDP: return "DROP_UDP";
      DROP_BTH: return "DROP_BTH";
      DROP_RH: return "DROP_RH";
      DROP_SHORT: return "DROP_SHORT";
      DROP_DISABLED: return "DROP_DISABLED";
      DROP_SEQUENCE: return "DROP_SEQUENCE";
      LENGTH_ERROR: return "LENGTH_ERROR";
      default: return "UNKNOWN";
    endcase
  endfunction

  function automatic int element_bytes(int format);
    case (format)
      FORMAT_FP32: return 4;
      FORMAT_BF16: return 2;
      default: return 1;
    endcase
  endfunction

  // ALU WORD
  class rpa_word;
    logic [255:0] data;
    int flow;
    int offset;
    int format;
    bit last;
    bit error;
    int byte_count;

    function bit same_as(rpa_word other);
      return data === other.data && flow == other.flow && offset == other.offset
          && format == other.format && last == other.last && error == other.error
          && byte_count == other.byte_count;
    endfunction

    function string image();
      return $sformatf("flow %0d offset %0d format %0d count %0d last %0d error %0d data %h",
                       flow, offset, format, byte_count, last, error, data);
    endfunction
  endclass

  // FRAME AS SEEN BY THE PARSER
  class rpa_frame;
    byte unsigned bytes[$];
    bit aborted = 0;   // ended by a receive reset instead of tlast

    function int be16(int index);
      return {bytes[index], bytes[index + 1]};
    endfunction
  endclass

  // PARSED HEADER
  class rpa_header;
    int drop_reason = -1;
    int length;
    int flow;
    int seq;
    int format;
    bit first;
    bit last;
    int claimed;
  endclass

  // Header checks run in the order ETH, IP, UDP, BTH, RH, each on whole
  // fields only. A check that compares two fields waits for both, so a frame
  // cut inside a field fails nothing there. A frame that ends before its last
  // header byte with no failed check is short. A receive reset ends a frame
  // in the same way as tlast.
  function automatic rpa_header parse_header(rpa_frame frame, int opcode);
    rpa_header header = new();
    int size = frame.bytes.size();
    int position = 12;
    int tags = 0;
    int ethertype;
    int ip;
    int udp;
    int bth;
    int rh;
    int udp_length = -1;
    int claimed;
    int format;
    bit ipv6;
    bit ip_fail = 0;
    bit udp_fail = 0;
    bit rh_fail = 0;

    // ETHERNET AND TAGS
    forever begin
      if (size < position + 2) begin
        header.drop_reason = DROP_SHORT;
        return header;
      end
      ethertype = frame.be16(position);
      if (ethertype != 'h8100 && ethertype != 'h88A8) begin
        break;
      end
      if (tags == 2) begin
        header.drop_reason = DROP_ETH;
        return header;
      end
      tags++;
      position += 4;
    end
    if (ethertype != 'h0800 && ethertype != 'h86DD) begin
      header.drop_reason = DROP_ETH;
      return header;
    end
    ipv6 = ethertype == 'h86DD;
    ip = position + 2;
    udp = ipv6 ? ip + 40 : ip + 20;
    bth = udp + 8;
    rh = bth + 12;
    header.length = rh + 8;
    if (size >= udp + 6) begin
      udp_length = frame.be16(udp + 4);
    end

    // IP
    if (ipv6) begin
      ip_fail |= size > ip && frame.bytes[ip][7:4] != 6;
      ip_fail |= size > ip + 6 && frame.bytes[ip + 6] != 17;
      ip_fail |= udp_length >= 0 && frame.be16(ip + 4) != udp_length;
    end else begin
      ip_fail |= size > ip && frame.bytes[ip] != 'h45;
      // The MF flag is whole in byte 6, the fragment offset only with byte 7.
      ip_fail |= size > ip + 6 && frame.bytes[ip + 6][5];
      ip_fail |= size >= ip + 8 && ((frame.bytes[ip + 6] & 'h1F) != 0 || frame.bytes[ip + 7] != 0);
      ip_fail |= size > ip + 9 && frame.bytes[ip + 9] != 17;
      ip_fail |= udp_length >= 0 && frame.be16(ip + 2) != udp_length + 20;
    end
    if (ip_fail) begin
      header.drop_reason = DROP_IP;
      return header;
    end

    // UDP AND BTH
    udp_fail |= size >= udp + 4 && frame.be16(udp + 2) != ROCE_UDP_PORT;
    udp_fail |= udp_length >= 0 && udp_length < UDP_MIN_LENGTH;
    if (udp_fail) begin
      header.drop_reason = DROP_UDP;
      return header;
    end
    if (size > bth && frame.bytes[bth] != opcode) begin
      header.drop_reason = DROP_BTH;
      return header;
    end

    // REDUCTION HEADER
    // The claim's range needs the UDP length alone, its element size also byte 0.
    claimed = udp_length - UDP_MIN_LENGTH;
    format = size > rh ? int'(frame.bytes[rh][3:2]) : -1;
    rh_fail |= size > rh && (frame.bytes[rh][7:4] != 1 || format == FORMAT_NONE);
    rh_fail |= size >= rh + 8 && (frame.bytes[rh + 4] != 0 || frame.bytes[rh + 5] != 0
                                  || frame.bytes[rh + 6] != 0 || frame.bytes[rh + 7] != 0);
    rh_fail |= udp_length >= 0 && (claimed == 0 || claimed > MAX_PAYLOAD);
    rh_fail |= udp_length >= 0 && format >= 0 && format != FORMAT_NONE && claimed % element_bytes(format) != 0;
    if (rh_fail) begin
      header.drop_reason = DROP_RH;
      return header;
    end
    if (size < header.length) begin
      header.drop_reason = DROP_SHORT;
      return header;
    end

    header.format = format;
    header.first = frame.bytes[rh][1];
    header.last = frame.bytes[rh][0];
    header.flow = frame.bytes[rh + 1];
    header.seq = frame.be16(rh + 2);
    header.claimed = claimed;
    return header;
  endfunction

  // PLAN OF ONE PACKET
  class rpa_plan;
    int action;
    int reason;
    rpa_header header;
    int response_offset;   // vector offset answered at lookup
    int start_offset;      // vector offset of stream byte 0, a word boundary
    int leftover;          // residual bytes at the stream start
    int delivered;         // payload bytes that reach the merge
    bit mismatch;
    byte unsigned stream[$];
    rpa_word words[$];     // expected words when the packet ends as planned

    function int word_offset(int index);
      return ((start_offset >> 5) + index) & 'h7FF;
    endfunction

    // Word of the stream at a word index holding a byte count, other lanes zero.
    function rpa_word make_word(int index, int count, bit last, bit error);
      rpa_word word = new();
      word.data = '0;
      for (int lane = 0; lane < count; lane++) begin
        word.data[8 * lane +: 8] = stream[WORD_BYTES * index + lane];
      end
      word.flow = header.flow;
      word.offset = word_offset(index);
      word.format = header.format;
      word.last = last;
      word.error = error;
      word.byte_count = count;
      return word;
    endfunction
  endclass

  // PORT MODEL
  class rpa_port_model;
    int port;
    int opcode = 0;
    bit [15:0] table_seq [NUM_FLOWS];
    bit [15:0] table_offset [NUM_FLOWS];
    bit [1:0] table_format [NUM_FLOWS];
    byte unsigned residual [NUM_FLOWS][WORD_BYTES];
    int residual_count [NUM_FLOWS];
    longint unsigned counter [NUM_COUNTERS];
    bit irq_length;
    bit irq_sequence;

    function new(int port);
      this.port = port;
      core_reset();
    endfunction

    // Core reset initialises every table entry to no open vector and clears the counters.
    function void core_reset();
      for (int flow = 0; flow < NUM_FLOWS; flow++) begin
        table_seq[flow] = 0;
        table_offset[flow] = 0;
        table_format[flow] = FORMAT_NONE;
        residual_count[flow] = 0;
      end
      for (int index = 0; index < NUM_COUNTERS; index++) begin
        counter[index] = 0;
      end
      irq_length = 0;
      irq_sequence = 0;
    endfunction

    // A table write also sets the residual store to zero bytes at the offset's count.
    function void table_write(int flow, int seq, int offset, int format);
      table_seq[flow] = seq;
      table_offset[flow] = offset;
      table_format[flow] = format;
      residual_count[flow] = offset & 31;
      for (int lane = 0; lane < WORD_BYTES; lane++) begin
        residual[flow][lane] = 0;
      end
    endfunction

    function rpa_plan plan(rpa_frame frame, bit enabled);
      rpa_plan result = new();
      rpa_header header;
      int flow;
      int received;
      int full_words;
      int remainder;

      if (!enabled) begin
        result.action = ACTION_DROP;
        result.reason = DROP_DISABLED;
        return result;
      end
      header = parse_header(frame, opcode);
      result.header = header;
      if (header.drop_reason >= 0) begin
        result.action = ACTION_DROP;
        result.reason = header.drop_reason;
        return result;
      end

      // Sequence check
      flow = header.flow;
      if (!header.first && !(table_format[flow] == header.format && table_seq[flow] == header.seq)) begin
        result.action = ACTION_REJECT;
        result.reason = DROP_SEQUENCE;
        return result;
      end
      result.action = ACTION_ACCEPT;
      result.response_offset = header.first ? 0 : table_offset[flow];
      result.leftover = header.first ? 0 : residual_count[flow];
      if (result.leftover != (result.response_offset & 31)) begin
        $fatal(1, "model: port %0d flow %0d residual count %0d against offset %0d",
               port, flow, result.leftover, result.response_offset);
      end
      result.start_offset = result.response_offset - result.leftover;

      // Payload that reaches the merge
      received = frame.bytes.size() - header.length;
      if (frame.aborted) begin
        result.delivered = received < header.claimed ? received : header.claimed;
        result.mismatch = 1;
      end else begin
        received -= ICRC_BYTES;
        if (received < 0) begin
          received = 0;
        end
        result.delivered = received < header.claimed ? received : header.claimed;
        result.mismatch = frame.bytes.size() - header.length - ICRC_BYTES != header.claimed;
      end
      for (int index = 0; index < result.leftover; index++) begin
        result.stream.push_back(residual[flow][index]);
      end
      for (int index = 0; index < result.delivered; index++) begin
        result.stream.push_back(frame.bytes[header.length + index]);
      end

      // Expected words
      full_words = result.stream.size() / WORD_BYTES;
      remainder = result.stream.size() % WORD_BYTES;
      for (int index = 0; index < full_words; index++) begin
        result.words.push_back(result.make_word(index, WORD_BYTES, 0, 0));
      end
      if (result.mismatch) begin
        result.words.push_back(result.make_word(full_words, remainder, header.last, 1));
      end else if (header.last) begin
        if (remainder > 0) begin
          result.words.push_back(result.make_word(full_words, remainder, 1, 0));
        end else begin
          result.words[full_words - 1].last = 1;
        end
      end
      return result;
    endfunction

    // Packet ends as planned.
    function void commit(rpa_plan plan);
      rpa_header header = plan.header;
      int flow;
      int remainder;

      if (plan.action == ACTION_DROP) begin
        counter[plan.reason]++;

        // A frame dropped as short also counts as a length error for the flag.
        if (plan.reason == DROP_SHORT) begin
          irq_length = 1;
        end
        return;
      end
      if (plan.action == ACTION_REJECT) begin
        counter[DROP_SEQUENCE]++;
        irq_sequence = 1;
        return;
      end
      if (plan.mismatch) begin
        commit_cut(plan);
        return;
      end
      flow = header.flow;
      counter[PKT_DONE]++;
      table_seq[flow] = header.seq + 1;
      table_offset[flow] = plan.response_offset + header.claimed;
      table_format[flow] = header.last ? FORMAT_NONE : header.format;
      remainder = plan.stream.size() % WORD_BYTES;
      residual_count[flow] = header.last ? 0 : remainder;
      for (int lane = 0; lane < residual_count[flow]; lane++) begin
        residual[flow][lane] = plan.stream[plan.stream.size() - remainder + lane];
      end
    endfunction

    // Packet ends early as a length mismatch, so its flow is broken until a first flag.
    function void commit_cut(rpa_plan plan);
      int flow = plan.header.flow;

      counter[PKT_DONE]++;
      counter[LENGTH_ERROR]++;
      irq_length = 1;
      table_seq[flow] = 0;
      table_offset[flow] = 0;
      table_format[flow] = FORMAT_NONE;
      residual_count[flow] = 0;
    endfunction
  endclass

endpackage
