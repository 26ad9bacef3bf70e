// Header parser that checks the packet stack, issues the flow lookup and passes the payload on.
module hdr_parse (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_enable,       // synchronous to clk
  input  logic [7:0]   cfg_opcode,       // held while the port is enabled or busy

  // BEATS FROM THE RECEIVE FIFO
  input  logic         fifo_valid,
  output logic         fifo_ready,
  input  logic [255:0] fifo_data,
  input  logic [31:0]  fifo_keep,
  input  logic         fifo_last,
  input  logic         fifo_abort,

  // LOOKUP REQUEST
  output logic         lkp_req_valid,
  input  logic         lkp_req_ready,
  output logic [7:0]   lkp_req_flow,
  output logic [15:0]  lkp_req_seq,
  output logic [1:0]   lkp_req_format,
  output logic         lkp_req_first,
  output logic         lkp_req_last,
  output logic [13:0]  lkp_req_length,

  // RAW PAYLOAD BEATS
  output logic         raw_valid,
  input  logic         raw_ready,
  output logic [255:0] raw_data,
  output logic [4:0]   raw_offset,
  output logic [5:0]   raw_bytes,
  output logic         raw_sop,
  output logic         raw_eop,
  output logic         raw_error,

  // STATUS AND EVENTS
  output logic         parse_busy,
  output logic         evt_drop_eth,
  output logic         evt_drop_ip,
  output logic         evt_drop_udp,
  output logic         evt_drop_bth,
  output logic         evt_drop_rh,
  output logic         evt_drop_short,
  output logic         evt_drop_disabled,

  // TEST
  input  logic         scan_en
);

  // HEADER SHAPES
  // Shape index: IPv4 with 0, 1 or 2 VLAN tags, then IPv6 with 0, 1 or 2 tags.
  // Every field position below follows from the shape, found in the first beat.
  localparam int SHAPES = 6;
  localparam int UDP_PORT_LANE [SHAPES] = '{4, 8, 12, 24, 28, 0};
  localparam int UDP_LENGTH_LANE [SHAPES] = '{6, 10, 14, 26, 30, 2};
  localparam int OPCODE_LANE [SHAPES] = '{10, 14, 18, 30, 2, 6};
  localparam logic [4:0] PAYLOAD_LANE [SHAPES] = '{5'd30, 5'd2, 5'd6, 5'd18, 5'd22, 5'd26};
  localparam int UDP_END [SHAPES] = '{40, 44, 48, 60, 64, 68};
  localparam int OPCODE_END [SHAPES] = '{43, 47, 51, 63, 67, 71};
  localparam int HEADER_END [SHAPES] = '{62, 66, 70, 82, 86, 90};

  localparam logic [15:0] TPID_CUSTOMER = 16'h8100;
  localparam logic [15:0] TPID_SERVICE = 16'h88A8;
  localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  localparam logic [15:0] ETHERTYPE_IPV6 = 16'h86DD;
  localparam logic [7:0]  PROTOCOL_UDP = 8'd17;
  localparam logic [15:0] ROCE_PORT = 16'd4791;
  localparam logic [15:0] UDP_OVERHEAD = 16'd32;    // UDP, BTH, reduction header, ICRC
  localparam logic [15:0] UDP_LENGTH_MAX = 16'd4128;

  function automatic logic [7:0] lane_byte(input logic [255:0] beat, input int lane);
    return beat[8 * lane +: 8];
  endfunction

  function automatic logic [15:0] lane_word(input logic [255:0] beat, input int lane);
    return {beat[8 * lane +: 8], beat[8 * lane + 8 +: 8]};
  endfunction

  function automatic logic is_tpid(input logic [15:0] value);
    return (value == TPID_CUSTOMER) || (value == TPID_SERVICE);
  endfunction

  // tkeep is a run of ones from lane 0, so the count is the first clear lane,
  // and a packet holds at least N bytes when lane N-1 of the right beat is kept.
  function automatic logic bytes_seen(input logic [1:0] index, input logic [31:0] keep, input int threshold);
    if (index > 2'((threshold - 1) / 32)) begin
      return 1'b1;
    end else if (index == 2'((threshold - 1) / 32)) begin
      return keep[(threshold - 1) % 32];
    end else begin
      return 1'b0;
    end
  endfunction

  function automatic logic [5:0] keep_count(input logic [31:0] keep);
    logic [5:0] count;
    count = 6'd32;
    for (int lane = 31; lane >= 0; lane--) begin
      if (!keep[lane]) begin
        count = 6'(lane);
      end
    end
    return count;
  endfunction

  // BEAT REGISTER
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [31:0]  beat_keep;
  logic [5:0]   beat_count;
  logic         beat_short;        // at most 4 bytes, only ICRC
  logic         beat_last;
  logic         beat_abort;
  logic [1:0]   beat_index;         // 3 stands for any later beat
  logic [1:0]   load_index;
  logic         beat_end;
  logic         beat_done;
  logic         beat_load;

  assign fifo_ready = ~beat_valid | beat_done;
  assign beat_load = fifo_valid & fifo_ready;
  assign beat_end = beat_last | beat_abort;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      load_index <= 2'd0;
    end else begin
      if (fifo_ready) begin
        beat_valid <= fifo_valid;
      end
      if (beat_load) begin
        load_index <= fifo_last ? 2'd0 : load_index + 2'(load_index != 2'd3);
      end
    end
  end

  // Wide registers with one load enable take a clock gate instead of a
  // feedback multiplexer, which keeps the late ready inputs off a 256-bit fanout.
  logic beat_clk;

  rpa_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (beat_load),
    .scan_en   (scan_en),
    .clk_gated (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= fifo_data;
    beat_keep <= fifo_keep;
    beat_last <= fifo_last;
    beat_abort <= fifo_abort;
    beat_index <= load_index;
  end

  // PACKET STATE
  typedef enum logic [1:0] {
    HEADER,
    PAYLOAD,
    DISCARD
  } packet_state_t;

  packet_state_t state;

  assign beat_count = keep_count(beat_keep);
  assign beat_short = ~beat_keep[4];

  // FIRST BEAT: TAGS, ETHERTYPE AND IP HEADER
  logic [2:0]        tag_at;
  logic [2:0]        tag_count_is;
  logic [2:0]        ipv4_type;
  logic [2:0]        ipv6_type;
  logic [2:0]        ipv4_bad;
  logic [2:0]        ipv6_bad;
  logic [16:0]       ipv4_expect [3];
  logic [16:0]       ipv6_expect [3];
  logic [SHAPES-1:0] first_shape;
  logic              first_eth_fail;
  logic              first_eth_seen;
  logic              first_ip_fail;
  logic [16:0]       first_ip_expect;

  for (genvar tags = 0; tags < 3; tags++) begin : g_first_beat
    localparam int TYPE_LANE = 12 + 4 * tags;
    localparam int IP_LANE = 14 + 4 * tags;

    logic [7:0] version;

    assign tag_at[tags] = is_tpid(lane_word(beat_data, TYPE_LANE));
    assign ipv4_type[tags] = lane_word(beat_data, TYPE_LANE) == ETHERTYPE_IPV4;
    assign ipv6_type[tags] = lane_word(beat_data, TYPE_LANE) == ETHERTYPE_IPV6;
    assign version = lane_byte(beat_data, IP_LANE);

    // Version 4 with IHL 5, no fragment (MF clear, offset 0), protocol UDP.
    // Each field fails only once its last byte is kept, so that a frame that
    // ends inside the IP header is dropped for the fields that it holds. The
    // MF flag lies whole in byte 6 and the fragment offset ends in byte 7.
    assign ipv4_bad[tags] = ((version != 8'h45) & beat_keep[IP_LANE])
                          | (beat_data[8 * (IP_LANE + 6) + 5] & beat_keep[IP_LANE + 6])
                          | ((((lane_byte(beat_data, IP_LANE + 6) & 8'h1F) != 8'd0)
                              | (lane_byte(beat_data, IP_LANE + 7) != 8'd0)) & beat_keep[IP_LANE + 7])
                          | ((lane_byte(beat_data, IP_LANE + 9) != PROTOCOL_UDP) & beat_keep[IP_LANE + 9]);
    assign ipv6_bad[tags] = ((version[7:4] != 4'd6) & beat_keep[IP_LANE])
                          | ((lane_byte(beat_data, IP_LANE + 6) != PROTOCOL_UDP) & beat_keep[IP_LANE + 6]);

    // UDP length that the IP header implies, in 17 bits so that a total
    // length below 20 matches no UDP length
    assign ipv4_expect[tags] = {1'b0, lane_word(beat_data, IP_LANE + 2)} - 17'd20;
    assign ipv6_expect[tags] = {1'b0, lane_word(beat_data, IP_LANE + 4)};

    assign first_shape[tags] = tag_count_is[tags] & ipv4_type[tags];
    assign first_shape[tags + 3] = tag_count_is[tags] & ipv6_type[tags];
  end

  // A third tag leaves no shape, so it fails as an Ethernet error.
  assign tag_count_is[0] = ~tag_at[0];
  assign tag_count_is[1] = tag_at[0] & ~tag_at[1];
  assign tag_count_is[2] = tag_at[0] & tag_at[1] & ~tag_at[2];
  assign first_eth_fail = ~|first_shape;

  always_comb begin
    if (!tag_at[0]) begin
      first_eth_seen = beat_keep[13];
    end else if (!tag_at[1]) begin
      first_eth_seen = beat_keep[17];
    end else begin
      first_eth_seen = beat_keep[21];
    end
  end

  always_comb begin
    first_ip_fail = 1'b0;
    first_ip_expect = '0;
    for (int tags = 0; tags < 3; tags++) begin
      first_ip_fail = first_ip_fail | (first_shape[tags] & ipv4_bad[tags]);
      first_ip_fail = first_ip_fail | (first_shape[tags + 3] & ipv6_bad[tags]);
      first_ip_expect = first_ip_expect | ({17{first_shape[tags]}} & ipv4_expect[tags]);
      first_ip_expect = first_ip_expect | ({17{first_shape[tags + 3]}} & ipv6_expect[tags]);
    end
  end

  // PACKET REGISTERS
  logic [SHAPES-1:0] shape;
  logic [1:0]        header_end_index;  // beat holding the end of the header
  logic              packet_ip_fail;
  logic [16:0]       packet_ip_expect;
  logic [15:0]       packet_udp_length;
  logic              packet_udp_fail;
  logic              packet_ip_length_fail;
  logic              packet_opcode_fail;
  logic [7:0]        carry [6];         // bytes 58 to 63, start of a straddling reduction header
  logic [12:0]       packet_left;       // claimed payload end, from the start of the next beat
  logic [12:0]       packet_header_left;
  logic              packet_header_claim_end;
  logic              packet_range_bad;

  // LATER BEATS: CHECKS AT EVERY SHAPE'S LANES
  // Every shape's fields are checked at their own fixed lanes, and the shape
  // then picks single result bits. This keeps the wide field multiplexers and
  // the shape fanout out of the verdict.
  logic [SHAPES-1:0] shape_port_fail;
  logic [SHAPES-1:0] shape_length_fail;    // UDP length below 32
  logic [SHAPES-1:0] shape_udp_fail;
  logic [SHAPES-1:0] shape_ip_length_fail;
  logic [SHAPES-1:0] shape_opcode_fail;
  logic [SHAPES-1:0] shape_range_bad;      // claimed length 0 or over 4096
  logic [SHAPES-1:0] shape_claim_end;      // claimed payload ends in the header-end beat
  logic [SHAPES-1:0] shape_rh_first_fail;  // byte 0 of the reduction header
  logic [SHAPES-1:0] shape_reserved_fail;
  logic [12:0]       shape_header_left [SHAPES];
  logic [7:0]        shape_rh [SHAPES][8];
  logic [15:0]       beat_udp_length;
  logic [12:0]       beat_header_left;
  logic [7:0]        rh_byte [8];

  for (genvar index = 0; index < SHAPES; index++) begin : g_shape_checks
    localparam int RH_LANE = (index == 0) ? 22 : (index == 3) ? 10 : (index == 4) ? 14 : 18;

    logic [15:0] length;
    logic [1:0]  rh_length_low;
    logic [7:0]  rh_first;
    logic [1:0]  format;

    assign length = lane_word(beat_data, UDP_LENGTH_LANE[index]);
    assign shape_port_fail[index] = lane_word(beat_data, UDP_PORT_LANE[index]) != ROCE_PORT;
    assign shape_length_fail[index] = length < UDP_OVERHEAD;
    assign shape_udp_fail[index] = shape_port_fail[index] | shape_length_fail[index];
    assign shape_ip_length_fail[index] = {1'b0, length} != packet_ip_expect;
    assign shape_opcode_fail[index] = lane_byte(beat_data, OPCODE_LANE[index]) != cfg_opcode;
    assign shape_range_bad[index] = (length == UDP_OVERHEAD) | (length > UDP_LENGTH_MAX);
    assign shape_claim_end[index] = length <= 16'd64 - 16'(PAYLOAD_LANE[index]);
    assign shape_header_left[index] = 13'(length + 16'(PAYLOAD_LANE[index]) - 16'd64);

    // The reduction header starts at byte 54, 58, 62, 74, 78 or 82. The second
    // and third shapes take its first bytes from beat 1.
    for (genvar position = 0; position < 8; position++) begin : g_rh_byte
      if (index == 1 && position < 6) begin : g_carry_shape1
        assign shape_rh[index][position] = carry[position];
      end else if (index == 1) begin : g_beat_shape1
        assign shape_rh[index][position] = lane_byte(beat_data, position - 6);
      end else if (index == 2 && position < 2) begin : g_carry_shape2
        assign shape_rh[index][position] = carry[position + 4];
      end else if (index == 2) begin : g_beat_shape2
        assign shape_rh[index][position] = lane_byte(beat_data, position - 2);
      end else begin : g_beat
        assign shape_rh[index][position] = lane_byte(beat_data, RH_LANE + position);
      end
    end

    // The UDP length lies in the header-end beat for the first and last shape,
    // else in beat 1. Byte 0 of a straddling reduction header is read from
    // beat 1 itself when a frame ends there.
    if (index == 0 || index == 5) begin : g_length_here
      assign rh_length_low = length[1:0];
    end else begin : g_length_before
      assign rh_length_low = (beat_index == 2'd1) ? length[1:0] : packet_udp_length[1:0];
    end

    if (index == 1) begin : g_first_shape1
      assign rh_first = (beat_index == 2'd1) ? lane_byte(beat_data, 26) : carry[0];
    end else if (index == 2) begin : g_first_shape2
      assign rh_first = (beat_index == 2'd1) ? lane_byte(beat_data, 30) : carry[4];
    end else begin : g_first_here
      assign rh_first = shape_rh[index][0];
    end

    // Version 1, a defined format and whole elements; zero reserved bytes
    assign format = rh_first[3:2];
    assign shape_rh_first_fail[index] = (rh_first[7:4] != 4'd1)
                                      | (format == 2'd3)
                                      | ((format == 2'd0) & (rh_length_low != 2'd0))
                                      | ((format == 2'd1) & rh_length_low[0]);
    assign shape_reserved_fail[index] = |{shape_rh[index][4], shape_rh[index][5], shape_rh[index][6], shape_rh[index][7]};
  end

  // Fields for the lookup request and the packet registers
  always_comb begin
    beat_udp_length = '0;
    beat_header_left = '0;
    for (int position = 0; position < 8; position++) begin
      rh_byte[position] = '0;
    end
    for (int index = 0; index < SHAPES; index++) begin
      beat_udp_length = beat_udp_length | ({16{shape[index]}} & lane_word(beat_data, UDP_LENGTH_LANE[index]));
      beat_header_left = beat_header_left | ({13{shape[index]}} & shape_header_left[index]);
      for (int position = 0; position < 8; position++) begin
        rh_byte[position] = rh_byte[position] | ({8{shape[index]}} & shape_rh[index][position]);
      end
    end
  end

  // HEADER CHECKS
  // Each check counts only once the last byte of its fields is kept, so that
  // a frame that ends early is dropped for the fields that it holds. A field
  // taken from the packet registers was in a full beat 1.
  logic        udp_here;
  logic        opcode_here;
  logic        ip_fail;
  logic        udp_fail;
  logic        opcode_fail;
  logic        range_bad;
  logic [1:0]  rh_format;
  logic        rh_fail;
  logic        port_seen;
  logic        udp_seen;
  logic        opcode_seen;
  logic        rh_first_seen;
  logic        header_seen;
  logic [4:0]  payload_lane;

  assign udp_here = (beat_index == 2'd1) ^ shape[5];
  assign opcode_here = (beat_index == 2'd1) ^ (shape[4] | shape[5]);

  always_comb begin
    port_seen = 1'b0;
    udp_seen = 1'b0;
    opcode_seen = 1'b0;
    rh_first_seen = 1'b0;
    header_seen = 1'b0;
    payload_lane = '0;
    for (int index = 0; index < SHAPES; index++) begin
      port_seen = port_seen | (shape[index] & bytes_seen(beat_index, beat_keep, UDP_END[index] - 2));
      udp_seen = udp_seen | (shape[index] & bytes_seen(beat_index, beat_keep, UDP_END[index]));
      opcode_seen = opcode_seen | (shape[index] & bytes_seen(beat_index, beat_keep, OPCODE_END[index]));
      rh_first_seen = rh_first_seen | (shape[index] & bytes_seen(beat_index, beat_keep, HEADER_END[index] - 7));
      header_seen = header_seen | (shape[index] & bytes_seen(beat_index, beat_keep, HEADER_END[index]));
      payload_lane = payload_lane | ({5{shape[index]}} & PAYLOAD_LANE[index]);
    end
  end

  always_comb begin
    if (udp_here) begin
      ip_fail = packet_ip_fail | (udp_seen & |(shape & shape_ip_length_fail));
      udp_fail = (port_seen & |(shape & shape_port_fail)) | (udp_seen & |(shape & shape_length_fail));
      range_bad = |(shape & shape_range_bad);
    end else begin
      ip_fail = packet_ip_fail | (udp_seen & packet_ip_length_fail);
      udp_fail = udp_seen & packet_udp_fail;
      range_bad = packet_range_bad;
    end
  end

  assign opcode_fail = opcode_seen & (opcode_here ? |(shape & shape_opcode_fail) : packet_opcode_fail);
  assign rh_format = rh_byte[0][3:2];
  assign rh_fail = (udp_seen & range_bad)
                 | (rh_first_seen & |(shape & shape_rh_first_fail))
                 | (header_seen & |(shape & shape_reserved_fail));

  // VERDICT
  // The reason is the first failed check in the order ETH, IP, UDP, BTH, RH.
  // A packet that ends before its last header byte with none failed is short.
  typedef enum logic [2:0] {
    VERDICT_NONE,
    VERDICT_PASS,
    VERDICT_DISABLED,
    VERDICT_ETH,
    VERDICT_IP,
    VERDICT_UDP,
    VERDICT_BTH,
    VERDICT_RH
  } verdict_t;

  verdict_t verdict;
  logic     verdict_short;
  logic     verdict_pass;
  logic     first_drop;
  logic     header_step;
  logic     header_decides;

  assign header_step = beat_valid & (state == HEADER);
  assign header_decides = (beat_index == header_end_index) | beat_end;

  always_comb begin
    verdict = VERDICT_NONE;
    verdict_short = 1'b0;
    if (beat_index == 2'd0) begin
      if (!cfg_enable) begin
        verdict = VERDICT_DISABLED;
      end else if (first_eth_fail && first_eth_seen) begin
        verdict = VERDICT_ETH;
      end else if (beat_end && first_ip_fail) begin
        verdict = VERDICT_IP;
      end else if (beat_end) begin
        verdict_short = 1'b1;
      end
    end else if (header_decides) begin
      if (ip_fail) begin
        verdict = VERDICT_IP;
      end else if (udp_fail) begin
        verdict = VERDICT_UDP;
      end else if (opcode_fail) begin
        verdict = VERDICT_BTH;
      end else if (rh_fail) begin
        verdict = VERDICT_RH;
      end else if (!header_seen) begin
        verdict_short = 1'b1;
      end else begin
        verdict = VERDICT_PASS;
      end
    end
  end

  // The same verdicts, flat, for the registers that only need pass or drop
  assign first_drop = ~cfg_enable | (first_eth_fail & first_eth_seen);
  assign verdict_pass = (beat_index != 2'd0) & header_decides & header_seen
                      & ~ip_fail & ~udp_fail & ~opcode_fail & ~rh_fail;

  // HELD BEAT
  // Each payload beat waits here until the next beat shows whether tlast
  // cuts it short, because the ICRC can reach back into it.
  logic         held_valid;
  logic [255:0] held_data;
  logic [4:0]   held_lane;
  logic         held_sop;
  logic         held_last;         // the held beat itself carries tlast
  logic         held_claim_end;    // the claimed payload ends in this beat
  logic [5:0]   held_claim_bytes;  // claimed payload bytes in this beat
  logic [7:0]   held_tail_bytes;   // payload bytes up to this beat's end less the ICRC, signed
  logic         held_late;         // claimed end passed, waiting for tlast
  logic         held_ready;
  logic         held_release;
  logic         held_free;
  logic         held_load;

  logic         lookup_free;
  logic         header_load;
  logic         header_pass;
  logic         raw_free;

  // The header-end beat waits for both outputs whatever its verdict, so that
  // the FIFO handshake does not hang on the header checks.
  assign lookup_free = ~lkp_req_valid | lkp_req_ready;
  assign raw_free = ~raw_valid | raw_ready;
  assign held_free = ~held_valid | held_release;
  assign header_load = header_step & (beat_index != 2'd0) & header_decides & lookup_free & held_free;
  assign header_pass = header_load & verdict_pass;

  always_comb begin
    if (held_last) begin
      held_ready = 1'b1;
    end else if (beat_valid && state == PAYLOAD) begin
      held_ready = held_late ? beat_end : (beat_end | ~held_claim_end);
    end else begin
      held_ready = 1'b0;
    end
  end

  // A packet's lookup request is accepted no later than its first payload beat.
  assign held_release = held_valid & held_ready & raw_free
                      & ~(held_sop & lkp_req_valid & ~lkp_req_ready);

  // PAYLOAD STEP
  logic payload_step;
  logic payload_move;
  logic payload_late;
  logic next_cuts;

  assign payload_step = beat_valid & (state == PAYLOAD);
  assign next_cuts = beat_abort | (beat_last & (beat_short | held_claim_end));
  assign payload_move = payload_step & ~held_late & ~held_claim_end & ~next_cuts & held_release;
  assign payload_late = payload_step & ~held_late & held_claim_end & ~beat_end;

  always_comb begin
    case (state)
      HEADER: begin
        if (beat_index != 2'd0 && header_decides) begin
          beat_done = lookup_free & held_free;
        end else begin
          beat_done = 1'b1;
        end
      end
      PAYLOAD: begin
        if (held_late) begin
          beat_done = beat_end ? held_release : 1'b1;
        end else if (next_cuts) begin
          beat_done = held_release;
        end else if (held_claim_end) begin
          beat_done = 1'b1;
        end else begin
          beat_done = held_release;
        end
      end
      default: begin
        beat_done = 1'b1;
      end
    endcase
  end

  // CLAIMED PAYLOAD END
  // The header-end beat takes its claim from the UDP length, a later beat from
  // the claimed bytes left after the previous one. Where the UDP length lies in
  // the header-end beat (first and last shape) it is read at its fixed lane,
  // else the claim was worked out in beat 1, which keeps the adder off the
  // shape multiplexer.
  logic [12:0] header_left;
  logic [13:0] header_claimed;
  logic        header_claim_end;
  logic [5:0]  header_length_low;
  logic [5:0]  header_claim_bytes;
  logic        payload_claim_end;
  logic [5:0]  payload_claim_bytes;

  always_comb begin
    if (shape[0]) begin
      header_left = shape_header_left[0];
      header_claimed = 14'(lane_word(beat_data, 6) - UDP_OVERHEAD);
      header_claim_end = shape_claim_end[0];
      header_length_low = beat_data[8 * 7 +: 6];
    end else if (shape[5]) begin
      header_left = shape_header_left[5];
      header_claimed = 14'(lane_word(beat_data, 2) - UDP_OVERHEAD);
      header_claim_end = shape_claim_end[5];
      header_length_low = beat_data[8 * 3 +: 6];
    end else begin
      header_left = packet_header_left;
      header_claimed = 14'(packet_udp_length - UDP_OVERHEAD);
      header_claim_end = packet_header_claim_end;
      header_length_low = packet_udp_length[5:0];
    end
  end

  // Claimed bytes are the UDP length less 32, which flips bit 5 of its low bits.
  assign header_claim_bytes = header_claim_end ? (header_length_low ^ 6'd32) : 6'd32 - 6'(payload_lane);
  assign payload_claim_end = packet_left <= 13'd32;
  assign payload_claim_bytes = payload_claim_end ? packet_left[5:0] : 6'd32;

  // PACKET STATE UPDATE
  logic packet_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HEADER;
      packet_active <= 1'b0;
    end else if (beat_valid && beat_done) begin
      if (beat_end) begin
        state <= HEADER;
        packet_active <= 1'b0;
      end else if (header_step && beat_index == 2'd0) begin
        state <= first_drop ? DISCARD : HEADER;
        packet_active <= cfg_enable;
      end else if (header_step && header_decides) begin
        state <= verdict_pass ? PAYLOAD : DISCARD;
      end
    end
  end

  // A stalled header beat is captured again with the same values, so these
  // registers load without waiting for the late ready inputs.
  logic first_clk;
  logic second_clk;

  rpa_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (header_step && (beat_index == 2'd0)),
    .scan_en   (scan_en),
    .clk_gated (first_clk)
  );

  rpa_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (header_step && (beat_index == 2'd1)),
    .scan_en   (scan_en),
    .clk_gated (second_clk)
  );

  always_ff @(posedge first_clk) begin
    shape <= first_shape;
    header_end_index <= first_shape[0] ? 2'd1 : 2'd2;
    packet_ip_fail <= first_ip_fail;
    packet_ip_expect <= first_ip_expect;
  end

  always_ff @(posedge second_clk) begin
    packet_udp_length <= beat_udp_length;
    packet_udp_fail <= |(shape & shape_udp_fail);
    packet_ip_length_fail <= |(shape & shape_ip_length_fail);
    packet_opcode_fail <= |(shape & shape_opcode_fail);
    packet_range_bad <= |(shape & shape_range_bad);
    packet_header_claim_end <= |(shape & shape_claim_end);
    packet_header_left <= beat_header_left;
    for (int position = 0; position < 6; position++) begin
      carry[position] <= lane_byte(beat_data, 26 + position);
    end
  end

  always_ff @(posedge clk) begin
    if (header_step) begin
      packet_left <= header_left;
    end else if (payload_move) begin
      packet_left <= packet_left - 13'd32;
    end
  end

  // HELD REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_late <= 1'b0;
    end else if (header_pass || payload_move) begin
      held_valid <= 1'b1;
      held_late <= 1'b0;
    end else if (held_release) begin
      held_valid <= 1'b0;
      held_late <= 1'b0;
    end else if (payload_late) begin
      held_late <= 1'b1;
    end
  end

  logic       held_clk;
  logic [4:0] load_lane;

  assign held_load = header_load | payload_move;
  assign load_lane = (state == HEADER) ? payload_lane : 5'd0;

  rpa_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (held_load),
    .scan_en   (scan_en),
    .clk_gated (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= beat_data;
    held_lane <= load_lane;
    held_sop <= state == HEADER;
    held_last <= beat_last;
    held_claim_end <= (state == HEADER) ? header_claim_end : payload_claim_end;
    held_claim_bytes <= (state == HEADER) ? header_claim_bytes : payload_claim_bytes;
    held_tail_bytes <= 8'(beat_count) - 8'd4 - 8'(load_lane);
  end

  // RELEASE
  // The payload of a beat cut by tlast ends 4 bytes before the packet does,
  // possibly before its first payload lane.
  logic       release_cut;
  logic       release_final;
  logic [5:0] release_bytes;
  logic       release_error;
  logic [2:0] short_count;

  assign short_count = beat_keep[3] ? 3'd4 : beat_keep[2] ? 3'd3 : beat_keep[1] ? 3'd2 : {2'd0, beat_keep[0]};

  // END CASES
  // The frame ends in the held beat when it carries tlast, else 0 to 4 bytes
  // into a short next beat. The end is counted from the held beat's own bytes,
  // not from a full beat, because a frame may close with a zero-byte tlast beat
  // behind a short one. Each case is compared with the claim from the held
  // registers alone, so that the next beat's keep only selects one.
  logic [5:0] case_bytes [5];
  logic [4:0] case_exact;

  for (genvar extra = 0; extra < 5; extra++) begin : g_end_case
    logic signed [7:0] end_bytes;
    logic signed [7:0] claim_bytes;

    assign end_bytes = signed'(held_tail_bytes + 8'(extra));
    assign claim_bytes = signed'({2'b00, held_claim_bytes});
    assign case_exact[extra] = end_bytes == claim_bytes;

    always_comb begin
      if (end_bytes < 0) begin
        case_bytes[extra] = 6'd0;
      end else if (end_bytes < claim_bytes) begin
        case_bytes[extra] = end_bytes[5:0];
      end else begin
        case_bytes[extra] = held_claim_bytes;
      end
    end
  end

  // A next beat of more than 4 bytes puts the actual end past every claim,
  // which selects no case.
  logic [4:0] case_select;
  logic [5:0] final_bytes;
  logic       final_exact;

  for (genvar extra = 0; extra < 5; extra++) begin : g_case_select
    if (extra == 0) begin : g_own_end
      assign case_select[extra] = held_last | (beat_short & (short_count == 3'd0));
    end else begin : g_next_end
      assign case_select[extra] = ~held_last & beat_short & (short_count == 3'(extra));
    end
  end

  always_comb begin
    final_bytes = (|case_select) ? 6'd0 : held_claim_bytes;
    for (int extra = 0; extra < 5; extra++) begin
      final_bytes = final_bytes | ({6{case_select[extra]}} & case_bytes[extra]);
    end
  end

  assign final_exact = |(case_select & case_exact);
  assign release_cut = ~held_last & (held_late | beat_abort);
  assign release_final = held_last | (~held_late & ~beat_abort & beat_last & (beat_short | held_claim_end));

  always_comb begin
    if (release_cut) begin
      release_bytes = held_claim_bytes;
      release_error = 1'b1;
    end else if (release_final) begin
      release_bytes = final_bytes;
      release_error = ~held_claim_end | ~final_exact;
    end else begin
      release_bytes = held_claim_bytes;
      release_error = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_valid <= 1'b0;
    end else if (held_release) begin
      raw_valid <= 1'b1;
    end else if (raw_ready) begin
      raw_valid <= 1'b0;
    end
  end

  logic raw_clk;

  rpa_clock_gate u_raw_gate (
    .clk       (clk),
    .enable    (held_release),
    .scan_en   (scan_en),
    .clk_gated (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    raw_data <= held_data;
    raw_offset <= held_lane;
    raw_bytes <= release_bytes;
    raw_sop <= held_sop;
    raw_eop <= release_cut | release_final;
    raw_error <= release_error;
  end

  // LOOKUP REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lkp_req_valid <= 1'b0;
    end else if (header_pass) begin
      lkp_req_valid <= 1'b1;
    end else if (lkp_req_ready) begin
      lkp_req_valid <= 1'b0;
    end
  end

  logic request_clk;

  rpa_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (header_load),
    .scan_en   (scan_en),
    .clk_gated (request_clk)
  );

  always_ff @(posedge request_clk) begin
    lkp_req_flow <= rh_byte[1];
    lkp_req_seq <= {rh_byte[2], rh_byte[3]};
    lkp_req_format <= rh_format;
    lkp_req_first <= rh_byte[0][1];
    lkp_req_last <= rh_byte[0][0];
    lkp_req_length <= header_claimed;
  end

  // EVENTS
  logic header_event;

  assign header_event = header_step & beat_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_drop_disabled <= 1'b0;
      evt_drop_eth <= 1'b0;
      evt_drop_ip <= 1'b0;
      evt_drop_udp <= 1'b0;
      evt_drop_bth <= 1'b0;
      evt_drop_rh <= 1'b0;
      evt_drop_short <= 1'b0;
    end else begin
      evt_drop_disabled <= header_event & (verdict == VERDICT_DISABLED);
      evt_drop_eth <= header_event & (verdict == VERDICT_ETH);
      evt_drop_ip <= header_event & (verdict == VERDICT_IP);
      evt_drop_udp <= header_event & (verdict == VERDICT_UDP);
      evt_drop_bth <= header_event & (verdict == VERDICT_BTH);
      evt_drop_rh <= header_event & (verdict == VERDICT_RH);
      evt_drop_short <= header_event & verdict_short;
    end
  end

  assign parse_busy = packet_active | held_valid | raw_valid | lkp_req_valid;

  // ASSERTIONS
  abort_inside_packet : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    beat_valid && beat_index == 2'd0 |-> !beat_abort);

  header_within_three_beats : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    beat_valid && state == HEADER |-> beat_index != 2'd3);

  payload_behind_held : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    state == PAYLOAD |-> held_valid && !held_last);

endmodule
