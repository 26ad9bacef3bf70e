`timescale 1ns/1ps

module tb_cluster_units;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic rst_n;
  int   errors;
  int   cycle;

  task automatic fail(string message);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  // FLOW TABLE
  logic        t_read_valid;
  logic [7:0]  t_read_flow;
  logic [7:0]  t_lookup_flow;
  logic [15:0] t_entry_seq;
  logic [15:0] t_entry_offset;
  logic [1:0]  t_entry_format;
  logic        t_update_valid;
  logic [15:0] t_update_seq;
  logic [15:0] t_update_offset;
  logic [1:0]  t_update_format;
  logic        t_broken_valid;
  logic [7:0]  t_broken_flow;
  logic        t_access_valid;
  logic        t_access_write;
  logic [7:0]  t_access_flow;
  logic        t_read_now;
  logic [33:0] t_read_data;
  logic        t_write_now;
  logic        t_ready;

  flow_table u_table (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .read_valid (t_read_valid), .read_flow (t_read_flow), .lookup_flow (t_lookup_flow),
    .entry_seq (t_entry_seq), .entry_offset (t_entry_offset), .entry_format (t_entry_format),
    .update_valid (t_update_valid), .update_seq (t_update_seq), .update_offset (t_update_offset),
    .update_length (14'd1), .update_format (t_update_format), .broken_valid (t_broken_valid), .broken_flow (t_broken_flow),
    .access_valid (t_access_valid), .access_write (t_access_write), .access_flow (t_access_flow),
    .access_data (34'd0), .access_hold (1'b0), .access_read_now (t_read_now), .access_read_data (t_read_data),
    .access_write_now (t_write_now), .table_ready (t_ready)
  );

  // RESIDUAL STORE
  logic         s_read_valid;
  logic [7:0]   s_read_flow;
  logic [7:0]   s_lookup_flow;
  logic [4:0]   s_count;
  logic [247:0] s_bytes;
  logic         s_write_valid;
  logic [7:0]   s_write_flow;
  logic [4:0]   s_write_count;
  logic [247:0] s_write_bytes;

  residual_store u_store (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .read_valid (s_read_valid), .read_flow (s_read_flow),
    .residual_count (s_count), .residual_bytes (s_bytes),
    .write_valid (s_write_valid), .write_flow (s_write_flow), .write_count (s_write_count), .write_bytes (s_write_bytes)
  );

  // EVENT COUNTERS
  logic [9:0]  c_events;
  logic [3:0]  c_index;
  logic [31:0] c_value;
  logic        c_flag_length;
  logic        c_flag_sequence;

  event_counters u_counters (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .evt_pkt_done (c_events[0]), .evt_drop_eth (c_events[1]), .evt_drop_ip (c_events[2]), .evt_drop_udp (c_events[3]),
    .evt_drop_bth (c_events[4]), .evt_drop_rh (c_events[5]), .evt_drop_short (c_events[6]),
    .evt_drop_disabled (c_events[7]), .evt_drop_sequence (c_events[8]), .evt_length_error (c_events[9]),
    .read_index (c_index), .read_value (c_value), .clear_length_error (1'b0), .clear_sequence_drop (1'b0),
    .flag_length_error (c_flag_length), .flag_sequence_drop (c_flag_sequence)
  );

  task automatic step();
    @(posedge clk);
    #0.1;
    cycle++;
    t_read_valid = 1'b0;
    t_update_valid = 1'b0;
    t_broken_valid = 1'b0;
    t_access_valid = 1'b0;
    s_read_valid = 1'b0;
    s_write_valid = 1'b0;
  endtask

  // one lookup of the stream: read now, update in the next cycle
  task automatic stream_read(input logic [7:0] flow);
    t_read_valid = 1'b1;
    t_read_flow = flow;
  endtask

  task automatic stream_update(input logic [7:0] flow, input logic [15:0] seq);
    t_lookup_flow = flow;
    t_update_valid = 1'b1;
    t_update_seq = seq;
    t_update_offset = seq;
    t_update_format = 2'd1;
  endtask

  task automatic table_read(input logic [7:0] flow, output logic [33:0] value);
    t_access_valid = 1'b1;
    t_access_write = 1'b0;
    t_access_flow = flow;
    step();
    while (!t_read_now) begin
      step();
    end
    value = t_read_data;
    step();
  endtask

  initial begin
    logic [33:0] value;
    errors = 0;
    cycle = 0;
    rst_n = 1'b0;
    t_read_valid = 1'b0;
    t_update_valid = 1'b0;
    t_broken_valid = 1'b0;
    t_access_valid = 1'b0;
    t_access_write = 1'b0;
    t_read_flow = '0;
    t_lookup_flow = '0;
    t_broken_flow = '0;
    t_access_flow = '0;
    t_update_seq = '0;
    t_update_offset = '0;
    t_update_format = '0;
    s_read_valid = 1'b0;
    s_write_valid = 1'b0;
    s_read_flow = '0;
    s_lookup_flow = '0;
    s_write_flow = '0;
    s_write_count = '0;
    s_write_bytes = '0;
    c_events = '0;
    c_index = '0;
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    while (!t_ready) begin
      step();
    end

    // QUEUED BROKEN WRITE SEEN THROUGH THE BYPASS
    // Reads in even cycles and updates in odd ones leave the free cycles to
    // the write register, so the broken write stays queued.
    stream_read(8'd20);
    step();
    stream_update(8'd20, 16'd10);
    t_broken_valid = 1'b1;
    t_broken_flow = 8'd20;
    step();
    for (int i = 0; i < 4; i++) begin
      stream_read(8'd2);
      step();
      stream_update(8'd2, 16'(i));
      step();
    end
    if (u_table.queue_valid == 0) begin
      fail("broken write drained although the port was busy");
    end
    stream_read(8'd20);
    step();
    t_lookup_flow = 8'd20;
    #0.1;
    if ({t_entry_format, t_entry_offset, t_entry_seq} !== {2'd3, 32'd0}) begin
      fail($sformatf("lookup of a queued broken flow read %h", {t_entry_format, t_entry_offset, t_entry_seq}));
    end

    // The update of the same flow cancels the queued write, while a broken
    // write of that flow arriving in the same edge stays.
    stream_update(8'd20, 16'd77);
    step();
    if (|u_table.queue_valid) begin
      fail("update did not cancel the queued broken write");
    end
    stream_read(8'd21);
    step();
    stream_update(8'd21, 16'd5);
    t_broken_valid = 1'b1;
    t_broken_flow = 8'd21;
    step();
    if (!(|u_table.queue_valid)) begin
      fail("broken write arriving with the update was cancelled");
    end
    repeat (6) step();
    table_read(8'd20, value);
    if (value !== {2'd1, 16'd78, 16'd77}) begin
      fail($sformatf("flow 20 holds %h after the restart", value));
    end
    table_read(8'd21, value);
    if (value !== {2'd3, 32'd0}) begin
      fail($sformatf("flow 21 holds %h, the younger broken write was lost", value));
    end

    // STORE: TWO WRITES OF ONE FLOW HELD BY BACK-TO-BACK READS
    s_write_valid = 1'b1;
    s_write_flow = 8'd4;
    s_write_count = 5'd3;
    s_write_bytes = 248'hA1;
    s_read_valid = 1'b1;
    s_read_flow = 8'd9;
    step();
    s_write_valid = 1'b1;
    s_write_flow = 8'd4;
    s_write_count = 5'd6;
    s_write_bytes = 248'hB2;
    s_read_valid = 1'b1;
    s_read_flow = 8'd9;
    step();
    s_read_valid = 1'b1;
    s_read_flow = 8'd4;
    step();
    if (u_store.buffer_valid != 2'b11) begin
      fail("store buffer does not hold both writes");
    end
    s_lookup_flow = 8'd4;
    #0.1;
    if (s_count !== 5'd6 || s_bytes !== 248'hB2) begin
      fail($sformatf("store forwarded %0d/%h instead of the newest write", s_count, s_bytes));
    end
    step();
    step();
    step();
    s_read_valid = 1'b1;
    s_read_flow = 8'd4;
    step();
    #0.1;
    if (s_count !== 5'd6 || s_bytes !== 248'hB2) begin
      fail($sformatf("store holds %0d/%h after draining", s_count, s_bytes));
    end

    // COUNTER CARRY INTO THE UPPER HALF
    // A pulse is registered and then counted, so the count read in a cycle
    // holds the pulses up to two cycles earlier it.
    begin
      int unsigned through [2];
      int unsigned earlier [2];
      through = '{0, 0};
      earlier = '{0, 0};
      for (int n = 0; n < 140000; n++) begin
        c_events[0] = 1'b1;
        c_events[3] = ($urandom_range(0, 3) == 0);
        earlier = through;
        through[0] += 1;
        through[1] += 32'(c_events[3]);
        @(posedge clk);
        #0.1;
        for (int k = 0; k < 2; k++) begin
          c_index = (k == 0) ? 4'd0 : 4'd3;
          #0.01;
          if (c_value !== earlier[k]) begin
            fail($sformatf("counter %0d reads %0d, expected %0d", c_index, c_value, earlier[k]));
          end
        end
        if (errors > 0) begin
          break;
        end
      end
      c_events = '0;
      $display("counter 0 reached %0d", c_value);
    end

    if (errors == 0) begin
      $display("1 passed, 0 failed");
      $finish;
    end else begin
      $display("0 passed, 1 failed (%0d errors)", errors);
      $fatal(1, "unit test failed");
    end
  end

endmodule
