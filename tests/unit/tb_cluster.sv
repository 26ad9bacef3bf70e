`timescale 1ns/1ps

module tb_cluster;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic         rst_n;
  logic         enable_request;
  logic         cfg_enable;
  logic         tbl_ready;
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
  logic         stage_valid;
  logic [255:0] stage_data;
  logic [7:0]   stage_flow;
  logic [10:0]  stage_offset;
  logic [1:0]   stage_format;
  logic         stage_last;
  logic         stage_error;
  logic [5:0]   stage_byte_count;
  logic         stage_credit;
  logic         sts_idle;
  logic [9:0]   evt;
  logic         access_strobe;
  logic         access_counter;
  logic         access_write;
  logic [7:0]   access_index;
  logic [33:0]  access_data;
  logic         access_done;
  logic [33:0]  access_result;
  logic         clear_length_error;
  logic         clear_sequence_drop;
  logic         port_idle;
  logic         flag_length_error;
  logic         flag_sequence_drop;

  rpa_cluster dut (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .enable_request (enable_request), .cfg_enable (cfg_enable), .tbl_ready (tbl_ready),
    .lkp_valid (lkp_valid), .lkp_flow (lkp_flow), .lkp_seq (lkp_seq), .lkp_format (lkp_format),
    .lkp_first (lkp_first), .lkp_last (lkp_last), .lkp_length (lkp_length),
    .rsp_valid (rsp_valid), .rsp_accept (rsp_accept), .rsp_offset (rsp_offset), .rsp_count (rsp_count), .rsp_bytes (rsp_bytes),
    .wb_valid (wb_valid), .wb_error (wb_error), .wb_flow (wb_flow), .wb_count (wb_count), .wb_bytes (wb_bytes),
    .word_valid (word_valid), .word_data (word_data), .word_flow (word_flow), .word_offset (word_offset),
    .word_format (word_format), .word_last (word_last), .word_error (word_error), .word_byte_count (word_byte_count),
    .word_credit (word_credit),
    .stage_valid (stage_valid), .stage_data (stage_data), .stage_flow (stage_flow), .stage_offset (stage_offset),
    .stage_format (stage_format), .stage_last (stage_last), .stage_error (stage_error), .stage_byte_count (stage_byte_count),
    .stage_credit (stage_credit),
    .sts_idle (sts_idle),
    .evt_pkt_done (evt[0]), .evt_drop_eth (evt[1]), .evt_drop_ip (evt[2]), .evt_drop_udp (evt[3]), .evt_drop_bth (evt[4]),
    .evt_drop_rh (evt[5]), .evt_drop_short (evt[6]), .evt_drop_disabled (evt[7]), .evt_drop_sequence (evt[8]),
    .evt_length_error (evt[9]),
    .access_strobe (access_strobe), .access_counter (access_counter), .access_write (access_write),
    .access_index (access_index), .access_data (access_data), .access_done (access_done), .access_result (access_result),
    .clear_length_error (clear_length_error), .clear_sequence_drop (clear_sequence_drop),
    .port_idle (port_idle), .flag_length_error (flag_length_error), .flag_sequence_drop (flag_sequence_drop)
  );

  // MODEL
  logic [15:0]  model_seq [256];
  logic [15:0]  model_offset [256];
  logic [1:0]   model_format [256];
  logic [4:0]   store_count [256];
  logic [247:0] store_bytes [256];
  bit           store_known [256];
  int unsigned  event_total [10];
  int unsigned  event_until [10];    // events up to the previous cycle

  int cycle;
  int errors;
  int checks;
  int accepted;
  int rejected;
  int forwarded;
  int queue_bypass;
  int queue_cancel;
  int write_bypass;
  int last_lookup;
  int last_gap;
  int last_broken;
  int last_write_back;
  string bad_mode;

  // expected responses by cycle
  bit           expect_valid [int];
  bit           expect_accept [int];
  logic [15:0]  expect_offset [int];
  logic [4:0]   expect_count [int];
  logic [247:0] expect_bytes [int];
  bit           expect_data [int];
  bit           expect_first [int];

  // pending inputs of the current cycle
  bit           pend_lookup;
  bit           pend_wb;

  task automatic fail(string message);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  // A write-back enters the top's buffer and queue in the edge that it
  // arrives, so the lookup of the cycle before it already sees it. The model
  // therefore takes each lookup one cycle late, after the next write-back.
  bit          held_lookup;
  int          held_cycle;
  logic [7:0]  held_flow;
  logic [15:0] held_seq;
  logic [1:0]  held_format;
  bit          held_first;
  bit          held_last;
  logic [13:0] held_length;

  function automatic void model_cycle();
    if (pend_wb) begin
      if (wb_error) begin
        model_seq[wb_flow] = 16'd0;
        model_offset[wb_flow] = 16'd0;
        model_format[wb_flow] = 2'd3;
      end else begin
        store_count[wb_flow] = wb_count;
        store_bytes[wb_flow] = wb_bytes;
        store_known[wb_flow] = 1'b1;
      end
    end
    if (held_lookup) begin
      bit accept;
      int at;
      at = held_cycle + 3;
      accept = held_first || (model_format[held_flow] == held_format && model_seq[held_flow] == held_seq);
      expect_valid[at] = 1'b1;
      expect_accept[at] = accept;
      expect_offset[at] = held_first ? 16'd0 : model_offset[held_flow];
      expect_count[at] = held_first ? 5'd0 : store_count[held_flow];
      expect_bytes[at] = store_bytes[held_flow];
      expect_data[at] = accept && !held_first && store_known[held_flow];
      expect_first[at] = held_first;
      if (accept) begin
        accepted++;
        model_offset[held_flow] = (held_first ? 16'd0 : model_offset[held_flow]) + {2'b00, held_length};
        model_seq[held_flow] = held_seq + 16'd1;
        model_format[held_flow] = held_last ? 2'd3 : held_format;
      end else begin
        rejected++;
      end
    end
    held_lookup = pend_lookup;
    held_cycle = cycle;
    held_flow = lkp_flow;
    held_seq = lkp_seq;
    held_format = lkp_format;
    held_first = lkp_first;
    held_last = lkp_last;
    held_length = lkp_length;
    for (int i = 0; i < 10; i++) begin
      event_until[i] = event_total[i];
      event_total[i] += evt[i];
    end
  endfunction

  task automatic check_outputs();
    bit want;
    want = expect_valid.exists(cycle);
    if (rsp_valid !== want) begin
      fail($sformatf("rsp_valid %b, expected %b", rsp_valid, want));
    end else if (want) begin
      checks++;
      if (rsp_accept !== expect_accept[cycle]) begin
        fail($sformatf("rsp_accept %b, expected %b", rsp_accept, expect_accept[cycle]));
      end
      if (expect_accept[cycle] && rsp_offset !== expect_offset[cycle]) begin
        fail($sformatf("rsp_offset %0d, expected %0d", rsp_offset, expect_offset[cycle]));
      end
      if (expect_first[cycle] && rsp_count !== 5'd0) begin
        fail($sformatf("rsp_count %0d on a restart", rsp_count));
      end
      if (expect_data[cycle] && (rsp_count !== expect_count[cycle] || rsp_bytes !== expect_bytes[cycle])) begin
        fail($sformatf("residual %0d/%h, expected %0d/%h", rsp_count, rsp_bytes[31:0], expect_count[cycle], expect_bytes[cycle][31:0]));
      end
    end
  endtask

  // coverage of the bypass paths, read from inside the table
  int queue_peak;
  int buffer_peak;

  always @(posedge clk) begin
    if ($countones(dut.u_flow_table.queue_valid) > queue_peak) begin
      queue_peak = $countones(dut.u_flow_table.queue_valid);
    end
    if ($countones(dut.u_residual_store.buffer_valid) > buffer_peak) begin
      buffer_peak = $countones(dut.u_residual_store.buffer_valid);
    end
    if (rst_n && dut.check_valid) begin
      if (|dut.u_flow_table.queue_hit) begin
        queue_bypass++;
      end
      if (|dut.u_flow_table.queue_cancel) begin
        queue_cancel++;
      end
      if (dut.u_flow_table.write_valid && dut.u_flow_table.write_flow == dut.check_flow) begin
        write_bypass++;
      end
      if (dut.u_residual_store.forward) begin
        forwarded++;
      end
    end
  end

  task automatic step();
    model_cycle();
    @(posedge clk);
    #0.1;
    cycle++;
    if (pend_lookup) begin
      last_gap = cycle - 1 - last_lookup;
      last_lookup = cycle - 1;
    end
    if (pend_wb) begin
      last_write_back = cycle - 1;
      if (wb_error) begin
        last_broken = cycle - 1;
      end
    end
    pend_lookup = 1'b0;
    pend_wb = 1'b0;
    lkp_valid = 1'b0;
    wb_valid = 1'b0;
    access_strobe = 1'b0;
    clear_length_error = 1'b0;
    clear_sequence_drop = 1'b0;
    evt = '0;
    check_outputs();
  endtask

  task automatic lookup(input logic [7:0] flow, input logic [15:0] seq, input logic [1:0] format,
                        input bit first, input bit last, input logic [13:0] length);
    pend_lookup = 1'b1;
    lkp_valid = 1'b1;
    lkp_flow = flow;
    lkp_seq = seq;
    lkp_format = format;
    lkp_first = first;
    lkp_last = last;
    lkp_length = length;
  endtask

  // a lookup that the model accepts, continuing the flow
  task automatic lookup_next(input logic [7:0] flow, input logic [13:0] length);
    lookup(flow, model_seq[flow], model_format[flow], 1'b0, 1'b0, length);
  endtask

  task automatic write_back(input logic [7:0] flow, input bit error, input logic [4:0] count, input logic [247:0] bytes);
    pend_wb = 1'b1;
    wb_valid = 1'b1;
    wb_flow = flow;
    wb_error = error;
    wb_count = count;
    wb_bytes = bytes;
  endtask

  function automatic logic [247:0] random_bytes();
    logic [247:0] value;
    for (int i = 0; i < 8; i++) begin
      value[i * 31 +: 31] = 31'($urandom);
    end
    return value;
  endfunction

  task automatic idle(input int cycles);
    repeat (cycles) step();
  endtask

  // REGISTER ACCESS
  task automatic access(input bit counter, input bit write, input logic [7:0] index, input logic [33:0] data,
                        output logic [33:0] result);
    int waited;
    access_strobe = 1'b1;
    access_counter = counter;
    access_write = write;
    access_index = index;
    access_data = data;
    waited = 0;
    step();
    while (!access_done && waited < 50) begin
      step();
      waited++;
    end
    if (!access_done) begin
      fail("access never completed");
    end
    result = access_result;
  endtask

  task automatic table_write(input logic [7:0] flow, input logic [15:0] seq, input logic [15:0] offset, input logic [1:0] format);
    logic [33:0] result;
    access(1'b0, 1'b1, flow, {format, offset, seq}, result);
    model_seq[flow] = seq;
    model_offset[flow] = offset;
    model_format[flow] = format;
    store_count[flow] = offset[4:0];
    store_bytes[flow] = '0;
    store_known[flow] = 1'b1;
  endtask

  task automatic table_read_check(input logic [7:0] flow);
    logic [33:0] result;
    access(1'b0, 1'b0, flow, '0, result);
    if (result !== {model_format[flow], model_offset[flow], model_seq[flow]}) begin
      fail($sformatf("table read of flow %0d gave %h, expected %h", flow, result,
                     {model_format[flow], model_offset[flow], model_seq[flow]}));
    end
  endtask

  // RANDOM TRAFFIC WITHIN THE PARTITION'S SPACING RULES
  task automatic random_traffic(input int cycles, input int flows, input bit with_events);
    for (int n = 0; n < cycles; n++) begin
      bit can_lookup;
      bit can_broken;
      bit do_lookup;
      can_lookup = (cycle - last_lookup >= 2) && !(last_gap == 2 && cycle - last_lookup == 2)
                   && (cycle - last_broken >= 3);
      do_lookup = can_lookup && ($urandom_range(0, 2) != 0);
      if (do_lookup) begin
        logic [7:0] flow;
        int choice;
        flow = 8'($urandom_range(0, flows - 1));
        choice = $urandom_range(0, 9);
        if (choice < 2) begin
          lookup(flow, 16'($urandom), 2'($urandom_range(0, 2)), 1'b1, $urandom_range(0, 9) == 0, 14'($urandom_range(1, 4096)));
        end else if (choice < 8 && model_format[flow] != 2'd3) begin
          lookup(flow, model_seq[flow], model_format[flow], 1'b0, $urandom_range(0, 9) == 0, 14'($urandom_range(1, 4096)));
        end else begin
          lookup(flow, 16'($urandom_range(0, 3)), 2'($urandom_range(0, 2)), 1'b0, 1'b0, 14'($urandom_range(1, 4096)));
        end
      end
      can_broken = !do_lookup;
      if (cycle - last_write_back >= 2 && $urandom_range(0, 2) == 0) begin
        bit error;
        error = can_broken && $urandom_range(0, 4) == 0;
        write_back(8'($urandom_range(0, flows - 1)), error, 5'($urandom), random_bytes());
      end
      if (with_events) begin
        evt = 10'($urandom) & 10'($urandom);
      end
      step();
    end
  endtask

  initial begin
    logic [33:0] result;
    int t_reset_end;
    if (!$value$plusargs("bad=%s", bad_mode)) begin
      bad_mode = "";
    end
    errors = 0;
    checks = 0;
    cycle = 0;
    last_lookup = -100;
    last_gap = 100;
    last_broken = -100;
    last_write_back = -100;
    pend_lookup = 0;
    pend_wb = 0;
    held_lookup = 0;
    rst_n = 1'b0;
    enable_request = 1'b0;
    lkp_valid = 1'b0;
    wb_valid = 1'b0;
    word_valid = 1'b0;
    word_data = '0;
    word_flow = '0;
    word_offset = '0;
    word_format = '0;
    word_last = 1'b0;
    word_error = 1'b0;
    word_byte_count = '0;
    stage_credit = 1'b0;
    sts_idle = 1'b1;
    evt = '0;
    access_strobe = 1'b0;
    access_counter = 1'b0;
    access_write = 1'b0;
    access_index = '0;
    access_data = '0;
    clear_length_error = 1'b0;
    clear_sequence_drop = 1'b0;
    for (int f = 0; f < 256; f++) begin
      model_seq[f] = 0;
      model_offset[f] = 0;
      model_format[f] = 2'd3;
      store_known[f] = 1'b0;
      store_count[f] = 0;
      store_bytes[f] = 0;
    end
    for (int i = 0; i < 10; i++) begin
      event_total[i] = 0;
      event_until[i] = 0;
    end
    repeat (8) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    t_reset_end = cycle;

    // INPUTS THAT BREAK THE PARTITION'S RULES
    // +bad=NAME sends one of them, so that the assertions are seen to fire.
    if (bad_mode == "early_lookup") begin
      idle(20);
      lookup(8'd1, 16'd0, 2'd0, 1'b1, 1'b0, 14'd64);
      step();
    end

    // INITIALISATION
    while (!tbl_ready) begin
      step();
    end
    $display("tbl_ready after %0d cycles", cycle - t_reset_end);
    if (cycle - t_reset_end < 257) begin
      fail("tbl_ready before every entry was written");
    end
    table_read_check(8'd0);
    table_read_check(8'd255);

    if (bad_mode == "back_to_back") begin
      for (int i = 0; i < 6; i++) begin
        lookup(8'(i), 16'd0, 2'd0, 1'b1, 1'b0, 14'd64);
        step();
      end
    end
    if (bad_mode == "store_overflow") begin
      for (int i = 0; i < 12; i++) begin
        if (i % 2 == 0) begin
          lookup(8'(i), 16'd0, 2'd0, 1'b1, 1'b0, 14'd64);
        end
        write_back(8'(i), 1'b0, 5'd1, '0);
        step();
      end
    end
    if (bad_mode == "broken_overflow") begin
      for (int i = 0; i < 16; i++) begin
        if (i % 2 == 0) begin
          lookup(8'(i), 16'd0, 2'd0, 1'b1, 1'b0, 14'd64);
        end
        write_back(8'(i + 100), 1'b1, 5'd0, '0);
        step();
      end
    end

    // LOOKUP FOLLOWING ITS OWN UPDATE, GAPS 2 AND 3
    lookup(8'd5, 16'd10, 2'd1, 1'b1, 1'b0, 14'd100);
    idle(2);
    lookup_next(8'd5, 14'd36);
    idle(3);
    lookup_next(8'd5, 14'd7);
    idle(2);
    lookup_next(8'd5, 14'd1);
    idle(3);
    lookup_next(8'd5, 14'd2);
    idle(6);
    if (model_offset[5] != 16'd146) begin
      fail("model offset of flow 5 unexpected");
    end
    table_read_check(8'd5);

    // BROKEN WRITE AND LOOKUP UPDATE OF ONE FLOW IN THE SAME EDGE
    // A broken write two cycles after the lookup is queued in the edge that
    // stages the lookup's update, and one three cycles after it in the edge
    // that loads the update into the write register. Either is younger.
    for (int late = 2; late <= 3; late++) begin
      lookup(8'd6, 16'd0, 2'd2, 1'b1, 1'b0, 14'd40);
      idle(4);
      lookup_next(8'd6, 14'd8);
      idle(late);
      write_back(8'd6, 1'b1, 5'd0, '0);
      if (dut.u_flow_table.queue_valid != 0) begin
        fail("broken write queued too early");
      end
      step();
      if (late == 2 && !(dut.u_flow_table.stage_valid && dut.u_flow_table.stage_flow == 8'd6)) begin
        fail("update not staged in the edge of the broken write");
      end
      if (late == 3 && !(dut.u_flow_table.write_valid && dut.u_flow_table.write_flow == 8'd6)) begin
        fail("update not in the write register in the edge of the broken write");
      end
      if (dut.u_flow_table.queue_valid == 0) begin
        fail("broken write cancelled by an older update");
      end
      idle(2);
      lookup(8'd6, 16'd2, 2'd2, 1'b0, 1'b0, 14'd8);
      idle(5);
      table_read_check(8'd6);
    end

    // FIRST-FLAG RESTART AFTER A BROKEN WRITE
    // Here the broken write has reached the SRAM. Restarts that find it still
    // queued come in the random traffic, and are counted as queue cancels.
    lookup(8'd7, 16'd50, 2'd0, 1'b1, 1'b0, 14'd64);
    idle(3);
    write_back(8'd7, 1'b1, 5'd0, '0);
    idle(3);
    lookup(8'd7, 16'd90, 2'd0, 1'b1, 1'b0, 14'd20);
    idle(3);
    lookup_next(8'd7, 14'd4);
    idle(6);
    table_read_check(8'd7);

    // STORE WRITE AND LOOKUP OF ONE FLOW AT EVERY DISTANCE
    for (int distance = -3; distance <= 3; distance++) begin
      lookup(8'd8, 16'd0, 2'd0, 1'b1, 1'b0, 14'd9);
      idle(4);
      if (distance < 0) begin
        write_back(8'd8, 1'b0, 5'(9 - distance), random_bytes());
        idle(-distance);
        lookup_next(8'd8, 14'd3);
      end else begin
        lookup_next(8'd8, 14'd3);
        idle(distance);
        write_back(8'd8, 1'b0, 5'(9 + distance), random_bytes());
      end
      idle(6);
    end

    // TABLE WRITE OVER THE ACCESS PATH WRITES THE STORE TOO
    table_write(8'd9, 16'd300, 16'd71, 2'd1);
    table_read_check(8'd9);
    idle(2);
    lookup_next(8'd9, 14'd10);
    idle(6);

    // RANDOM TRAFFIC
    random_traffic(20000, 3, 1'b0);
    idle(6);
    random_traffic(20000, 6, 1'b0);
    idle(6);
    for (int f = 0; f < 6; f++) begin
      table_read_check(8'(f));
    end

    // COUNTER READS UNDER LOAD
    for (int n = 0; n < 200; n++) begin
      int index;
      int unsigned expected;
      int waited;
      index = $urandom_range(0, 9);
      access_strobe = 1'b1;
      access_counter = 1'b1;
      access_write = 1'b0;
      access_index = 8'(index);
      evt = 10'($urandom);
      step();
      expected = event_until[index];
      waited = 0;
      while (!access_done && waited < 20) begin
        evt = 10'($urandom);
        step();
        waited++;
      end
      if (access_result[31:0] !== expected) begin
        fail($sformatf("counter %0d read %0d, expected %0d", index, access_result[31:0], expected));
      end
      repeat ($urandom_range(0, 5)) begin
        evt = 10'($urandom);
        step();
      end
    end

    // INTERRUPT FLAGS
    idle(3);
    if (flag_length_error !== (event_total[9] != 0) || flag_sequence_drop !== (event_total[8] != 0)) begin
      fail("interrupt flags do not follow the events");
    end
    clear_length_error = 1'b1;
    evt[8] = 1'b1;
    step();
    clear_sequence_drop = 1'b1;
    step();
    idle(2);
    if (flag_length_error !== 1'b0 || flag_sequence_drop !== 1'b1) begin
      fail("clear did not clear, or an event in the clear cycle was lost");
    end

    $display("lookups accepted %0d rejected %0d, responses checked %0d", accepted, rejected, checks);
    $display("bypass hits: write register %0d, broken queue %0d, queue cancels %0d, store forwards %0d",
             write_bypass, queue_bypass, queue_cancel, forwarded);
    $display("most entries held: broken queue %0d, store buffer %0d", queue_peak, buffer_peak);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
      $finish;
    end else begin
      $display("0 passed, 1 failed (%0d errors)", errors);
      $fatal(1, "cluster test failed");
    end
  end

endmodule
