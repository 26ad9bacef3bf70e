// Receive FIFO across two unrelated clocks, with each reset alone and together in mid-traffic.
`timescale 1ns / 1ps
module tb_rx_fifo;

  logic rx_clk = 0;
  logic clk_core = 0;
  logic rx_rst_n = 0;
  logic rst_core_n = 0;
  logic core_rst_n;
  logic tbl_ready = 0;

  logic [255:0] rx_tdata = '0;
  logic [31:0]  rx_tkeep = '0;
  logic         rx_tlast = 0;
  logic         rx_tvalid = 0;
  logic         rx_tready;

  logic         fifo_valid;
  logic         fifo_ready = 0;
  logic [255:0] fifo_data;
  logic [31:0]  fifo_keep;
  logic         fifo_last;
  logic         fifo_abort;

  rx_fifo dut (.*, .scan_mode(1'b0), .scan_en(1'b0));

  // The core logic reset comes from the partition's own synchronizer.
  rpa_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  // CLOCKS
  // The receive clock gets a little jitter so that its phase against the core clock sweeps.
  real rx_half = 0.640;

  initial begin
    real jitter;
    int jitter_step;
    #0.317;
    forever begin
      jitter_step = $urandom_range(20);
      jitter = (jitter_step - 10) * 0.001;
      #(rx_half + jitter) rx_clk = ~rx_clk;
    end
  end

  always #0.5 clk_core = ~clk_core;

  // TABLE INITIALISATION
  int init_count = 0;

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      init_count <= 0;
      tbl_ready <= 0;
    end else if (init_count < 256) begin
      init_count <= init_count + 1;
    end else begin
      tbl_ready <= 1;
    end
  end

  // SCOREBOARD
  typedef struct {
    logic [255:0] data;
    logic [31:0] keep;
    logic last;
    realtime accepted_at;
    bit must_drop;
  } beat_record_t;

  typedef struct {
    int beats;
    realtime first_at;
    realtime last_at;
    bit exempt;
    bit complete_accepted;
    bit delivered;
  } packet_record_t;

  beat_record_t   accepted [int];
  packet_record_t packets [int];
  int errors = 0;
  int accepted_beats = 0;
  int offered_cycles = 0;
  int delivered_beats = 0;
  int delivered_packets = 0;
  int aborts = 0;
  int dropped_beats = 0;
  // The reset at power-up counts as a reset, so its first packet is dropped too.
  realtime last_reset_at = 0.0;
  bit drop_armed = 1;
  bit dropping = 0;

  function automatic void fail(input string text);
    $display("ERROR %0t: %s", $realtime, text);
    errors++;
  endfunction

  // MAC
  int sequence_number = 0;
  int packet_number = 0;
  int gap_percent = 0;
  bit mac_enable = 1;

  function automatic logic [255:0] beat_data(input int sequence_value, input int packet, input int index, input int length);
    logic [255:0] data;
    for (int word = 0; word < 8; word++) begin
      data[32 * word +: 32] = $urandom;
    end
    data[31:0] = sequence_value;
    data[63:32] = packet;
    data[71:64] = 8'(index);
    data[79:72] = 8'(length);
    return data;
  endfunction

  initial begin
    int length;
    int index;
    wait (rx_rst_n && rst_core_n);
    forever begin
      while (!mac_enable) begin
        @(posedge rx_clk);
        #0.05;
      end
      length = $urandom_range(8, 1);
      packets[packet_number] = '{beats: length, first_at: 0, last_at: 0, exempt: 0, complete_accepted: 0, delivered: 0};
      for (index = 0; index < length; index++) begin
        while ($urandom_range(99) < gap_percent) begin
          rx_tvalid = 0;
          @(posedge rx_clk);
          #0.05;
        end
        rx_tvalid = 1;
        rx_tdata = beat_data(sequence_number, packet_number, index, length);
        rx_tlast = index == length - 1;
        rx_tkeep = rx_tlast ? 32'((64'd1 << $urandom_range(32)) - 1) : '1;
        // Handshakes are sampled at the falling edge, away from every update.
        do begin
          @(negedge rx_clk);
          offered_cycles++;
        end while (!rx_tready);
        @(posedge rx_clk);
        #0.05;
        sequence_number++;
      end
      rx_tvalid = 0;
      packet_number++;
    end
  end

  // WRITE-SIDE MONITOR
  always @(negedge rx_clk) begin
    if (rx_tvalid && rx_tready) begin
      int sequence_value;
      int packet;
      sequence_value = rx_tdata[31:0];
      packet = rx_tdata[63:32];
      accepted_beats++;
      if (drop_armed && $realtime > last_reset_at + 5.2) begin
        dropping = 1;
        drop_armed = 0;
      end
      accepted[sequence_value] = '{data: rx_tdata, keep: rx_tkeep, last: rx_tlast, accepted_at: $realtime,
                                   must_drop: dropping};
      if (dropping) begin
        dropped_beats++;
        packets[packet].exempt = 1;
      end
      if ($realtime < last_reset_at + 5.2) begin
        packets[packet].exempt = 1;
      end
      if (rx_tdata[71:64] == 0) begin
        packets[packet].first_at = $realtime;
      end
      if (rx_tlast) begin
        packets[packet].last_at = $realtime;
        packets[packet].complete_accepted = 1;
        dropping = 0;
      end
    end
  end

  // No beat is taken while either reset has been low for more than three receive
  // edges, or while the table is not ready.
  realtime rx_low_since = 0;
  realtime core_low_since = 0;
  realtime table_low_since = 0;

  always @(negedge tbl_ready) table_low_since = $realtime;

  always @(negedge rx_clk) begin
    if (rx_tready) begin
      if (!rx_rst_n && $realtime > rx_low_since + 4.0) fail("rx_tready high in receive reset");
      if (!rst_core_n && $realtime > core_low_since + 4.0) fail($sformatf("rx_tready high in core reset since %0t", core_low_since));
      if (!tbl_ready && $realtime > table_low_since + 4.0) fail("rx_tready high before the table is ready");
    end
  end

  // READ-SIDE MONITOR
  int consumer_percent = 100;
  bit in_packet = 0;
  int inside_packet = 0;
  int next_index = 0;
  int last_sequence = -1;

  always @(posedge clk_core) begin
    #0.05;
    fifo_ready = $urandom_range(99) < consumer_percent;
  end

  always @(negedge clk_core) begin
    if (!core_rst_n) begin
      in_packet = 0;
    end else if (fifo_valid && fifo_ready) begin
      if (fifo_abort) begin
        aborts++;
        if (!in_packet) fail("abort beat outside a packet");
        if (fifo_keep != 0 || !fifo_last) fail("abort beat with bytes or without last");
        in_packet = 0;
      end else begin
        int sequence_value;
        int packet;
        int index;
        sequence_value = fifo_data[31:0];
        packet = fifo_data[63:32];
        index = fifo_data[71:64];
        delivered_beats++;
        if (!accepted.exists(sequence_value)) begin
          fail($sformatf("beat %0d delivered but never accepted", sequence_value));
        end else begin
          if (accepted[sequence_value].data != fifo_data || accepted[sequence_value].keep != fifo_keep
              || accepted[sequence_value].last != fifo_last) begin
            fail($sformatf("beat %0d delivered with other contents", sequence_value));
          end
          if (accepted[sequence_value].must_drop) fail($sformatf("beat %0d of a dropped run delivered", sequence_value));
        end
        if (sequence_value <= last_sequence) fail($sformatf("beat %0d after beat %0d", sequence_value, last_sequence));
        last_sequence = sequence_value;
        if (in_packet) begin
          if (packet != inside_packet || index != next_index) begin
            fail($sformatf("packet %0d beat %0d inside packet %0d", packet, index, inside_packet));
          end
        end else if (index != 0) begin
          fail($sformatf("packet %0d starts at beat %0d", packet, index));
        end
        in_packet = !fifo_last;
        inside_packet = packet;
        next_index = index + 1;
        if (fifo_last) begin
          delivered_packets++;
          packets[packet].delivered = 1;
        end
      end
    end
  end

  // Every packet fully taken well before a reset must have been delivered.
  function automatic void check_delivered(input realtime limit, input string when);
    foreach (packets[packet]) begin
      if (packets[packet].complete_accepted && !packets[packet].exempt && !packets[packet].delivered
          && packets[packet].last_at < limit) begin
        fail($sformatf("packet %0d lost (%s)", packet, when));
        packets[packet].exempt = 1;
      end
    end
  endfunction

  // RESETS
  task automatic pulse_reset(input int which, input real length, input real offset);
    check_delivered($realtime - 80.0, "before a reset");
    last_reset_at = $realtime;
    drop_armed = 1;
    dropping = 0;
    foreach (packets[packet]) begin
      if (packets[packet].last_at == 0 || packets[packet].last_at > $realtime - 80.0) begin
        packets[packet].exempt = packets[packet].exempt | !packets[packet].delivered;
      end
    end
    case (which)
      0: begin rx_low_since = $realtime; rx_rst_n = 0; #(length); rx_rst_n = 1; end
      1: begin core_low_since = $realtime; rst_core_n = 0; #(length); rst_core_n = 1; end
      default: begin
        rx_low_since = $realtime;
        rx_rst_n = 0;
        #(offset);
        core_low_since = $realtime;
        rst_core_n = 0;
        #(length - offset);
        rx_rst_n = 1;
        #(offset);
        rst_core_n = 1;
      end
    endcase
  endtask

  int rx_resets = 0;
  int core_resets = 0;
  int both_resets = 0;
  int aborts_before;

  initial begin
    #20.3;
    rx_rst_n = 1;
    rst_core_n = 1;

    // Line rate with the consumer always ready
    #600;
    begin
      int start_accepted;
      int start_offered;
      start_accepted = accepted_beats;
      start_offered = offered_cycles;
      #3000;
      $display("receive FIFO took %0d of every 1000 beats offered", 1000 * (accepted_beats - start_accepted) / (offered_cycles - start_offered));
      if (accepted_beats - start_accepted < offered_cycles - start_offered - 2) fail("receive FIFO below line rate");
    end

    // Resets in mid-traffic, at the minimum length and longer, at random phases
    for (int round = 0; round < 600; round++) begin
      int which;
      real length;
      consumer_percent = round % 3 == 0 ? 100 : (round % 3 == 1 ? 70 : 40);
      gap_percent = round % 5 == 0 ? 30 : 0;
      #($urandom_range(300000, 30000) * 0.001);
      which = $urandom_range(2);
      length = ($urandom_range(3) == 0) ? 16.0 + $urandom_range(20000) * 0.001 : 16.0;
      aborts_before = aborts;
      pulse_reset(which, length, $urandom_range(8000) * 0.001);
      case (which)
        0: rx_resets++;
        1: core_resets++;
        default: both_resets++;
      endcase
    end

    // Drain and check that nothing else was lost
    #600;
    mac_enable = 0;
    #400;
    check_delivered($realtime, "at the end");
    if (in_packet) fail("consumer left inside a packet, an abort beat is missing");
    $display("resets: %0d receive, %0d core, %0d both", rx_resets, core_resets, both_resets);
    $display("%0d beats accepted, %0d delivered, %0d dropped after a reset, %0d packets delivered, %0d abort beats",
             accepted_beats, delivered_beats, dropped_beats, delivered_packets, aborts);
    if (aborts == 0 || dropped_beats == 0) fail("no abort beat or no dropped run was exercised");
    if (errors != 0) begin
      $display("FAIL");
      $fatal(1, "rx_fifo test failed with %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
