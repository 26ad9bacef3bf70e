--- a/tb/rpa_ref_model.sv
+++ b/tb/rpa_ref_model.sv
@@ -358,6 +358,11 @@
 
       if (plan.action == ACTION_DROP) begin
         counter[plan.reason]++;
+
+        // A frame dropped as short also counts as a length error for the flag.
+        if (plan.reason == DROP_SHORT) begin
+          irq_length = 1;
+        end
         return;
       end
       if (plan.action == ACTION_REJECT) begin
--- a/tb/rpa_ref_model_test.sv
+++ b/tb/rpa_ref_model_test.sv
@@ -191,8 +191,21 @@
           "a 4096-byte payload must be accepted");
     source = packet(6, 0, FORMAT_FP8, 1, 0, 64, 13);
     source.truncate = 89;
+    model.irq_length = 0;
+    model.irq_sequence = 0;
     expect_drop("frame ending in the reduction header", source, DROP_SHORT);
+    check(model.irq_length && !model.irq_sequence, "a short frame must set the length-error flag alone");
+    model.irq_length = 0;
+    source = packet(6, 0, FORMAT_FP8, 1, 0, 64);
+    source.truncate = 10;
+    expect_drop("frame ending before its type", source, DROP_SHORT);
+    check(model.irq_length, "a frame too short for its type must set the length-error flag");
+    model.irq_length = 0;
     expect_drop("port disabled", packet(6, 0, FORMAT_FP8, 1, 0, 64), DROP_DISABLED, 0);
+    source = packet(6, 0, FORMAT_FP8, 1, 0, 64);
+    source.fault = FAULT_UDP_PORT;
+    expect_drop("wrong UDP port", source, DROP_UDP);
+    check(!model.irq_length && !model.irq_sequence, "a drop other than DROP_SHORT must leave both flags clear");
     check(parse_header(frame_of(packet(6, 0, FORMAT_FP8, 1, 0, 8, 0)), 'h64).length == 62
           && parse_header(frame_of(packet(6, 0, FORMAT_FP8, 1, 0, 8, 13)), 'h64).length == 90,
           "payload must start at byte 62 to 90");
--- a/tb/rpa_tb.sv
+++ b/tb/rpa_tb.sv
@@ -8,7 +8,7 @@
   localparam int OPCODE = 'h64;
   localparam int INITIAL_CREDITS = 16;
   localparam int CACHE_DEPTH = 4;
-  localparam bit [31:0] BLOCK_ID = 32'h5250_4101;
+  localparam bit [31:0] BLOCK_ID = 32'h5250_4102;
   localparam real RX_PERIOD_NS = 1.28;
   localparam real PCLK_PERIOD_NS = 10.0;
   localparam real CORE_RESET_NS = 16.0;
@@ -517,9 +517,13 @@
       if (scoreboard[p].ambiguous == 0) begin
         check(status[4 + p] == expected[4 + p],
               $sformatf("port %0d: sequence drop flag %0d, model %0d", p, status[4 + p], expected[4 + p]));
+        check(status[p] == expected[p],
+              $sformatf("port %0d: length error flag %0d, model %0d", p, status[p], expected[p]));
+      end else begin
+        // A lost frame may have been dropped as short, which also sets the length flag.
+        check(status[p] || !expected[p],
+              $sformatf("port %0d: length error flag %0d, model %0d", p, status[p], expected[p]));
       end
-      check(status[p] == expected[p],
-            $sformatf("port %0d: length error flag %0d, model %0d", p, status[p], expected[p]));
     end
   endtask
 
@@ -1866,6 +1870,185 @@
     end
   endtask
 
+  // Frame cut inside its header, which the block drops as DROP_SHORT.
+  function automatic rpa_packet short_frame(int port, int size, int stack);
+    rpa_packet packet = make_packet(port, 36, 0, FORMAT_FP8, 1, 0, 64, stack);
+    packet.truncate = size;
+    return packet;
+  endfunction
+
+  // CLEAR AGAINST A SHORT FRAME
+  // With clk_core at 1 ns every clock repeats after 160 ns, so a trial that
+  // starts on the same pclk edge of that period sees the same core cycles.
+  function automatic longint common_period_ps();
+    longint periods[3] = '{longint'(period_ns * 1000.0), 1280, 10000};
+    longint result = 1;
+    longint a;
+    longint b;
+    longint rest;
+
+    foreach (periods[index]) begin
+      a = result;
+      b = periods[index];
+      while (b != 0) begin
+        rest = a % b;
+        a = b;
+        b = rest;
+      end
+      result = result / a * periods[index];
+    end
+    return result;
+  endfunction
+
+  task automatic align_clocks(int phase);
+    longint edges = common_period_ps() / 10000;
+    longint edge_index;
+
+    do begin
+      @(posedge pclk);
+      edge_index = longint'($realtime * 1000.0 + 0.5) / 10000;
+    end while (edge_index % edges != phase % edges);
+  endtask
+
+  task automatic short_after(int port, int delay);
+    repeat (delay) rx_edge(port);
+    #0.2;
+    send(port, short_frame(port, 20, 0));
+  endtask
+
+  // A one-beat short frame on every port, a number of receive edges after
+  // the aligned pclk edge, against a clear of every length flag (read_port
+  // below 0) or a DROP_SHORT read of one port. Both accesses start on the
+  // same pclk edge, so the core takes them in the same cycle.
+  task automatic meet_trial(int phase, int delay, int read_port, output logic [31:0] result);
+    bit error;
+
+    align_clocks(phase);
+    fork
+      short_after(0, delay);
+      short_after(1, delay);
+      short_after(2, delay);
+      short_after(3, delay);
+      if (read_port >= 0) begin
+        counter_read(read_port, DROP_SHORT, result, error);
+      end else begin
+        apb_write(REG_IRQ_STATUS, 32'h0F, error);
+      end
+    join
+    check(!error, $sformatf("%s refused in a trial of phase %0d", read_port >= 0 ? "DROP_SHORT read" : "clear", phase));
+    core_cycles(80);
+    if (read_port < 0) begin
+      apb_read_ok(REG_IRQ_STATUS, result);
+      check(result[7:4] == 0, $sformatf("short frames set sequence drop flags 0x%0h", result[7:4]));
+    end
+  endtask
+
+  // Bounds of the delay at which a port's length flag first survives the clear.
+  function automatic void note_flag(int port, int phase, int delay, bit flag, ref int clear_below[PORTS],
+                                    ref int set_from[PORTS]);
+    if (flag && clear_below[port] >= delay || !flag && set_from[port] >= 0 && set_from[port] <= delay) begin
+      fail($sformatf("port %0d phase %0d: length flag %0d at delay %0d, against %0d cleared and %0d kept",
+                     port, phase, flag, delay, clear_below[port], set_from[port]));
+    end else if (flag && (set_from[port] < 0 || delay < set_from[port])) begin
+      set_from[port] = delay;
+    end else if (!flag && delay > clear_below[port]) begin
+      clear_below[port] = delay;
+    end
+  endfunction
+
+  // The clear leaves a flag set only when the event comes in its cycle or
+  // later. At the first delay whose flag survives, a read that also holds the
+  // frame shows that the event fell in the clear's cycle. Phases run until
+  // every port has shown this once.
+  task automatic clear_meets_short(int phases);
+    int clear_below [PORTS];
+    int set_from [PORTS];
+    int hits [PORTS] = '{default: 0};
+    int start = 0;
+    int delay;
+    int used = 0;
+    bit open;
+    logic [31:0] result;
+    longint unsigned counted;
+
+    for (int phase = 0; phase < phases; phase++) begin
+      used++;
+      // Coarse steps down to a delay that every clear removes, then up to one that every flag survives
+      for (int p = 0; p < PORTS; p++) begin
+        clear_below[p] = -1;
+        set_from[p] = -1;
+      end
+      delay = start;
+      forever begin
+        meet_trial(phase, delay, -1, result);
+        for (int p = 0; p < PORTS; p++) begin
+          note_flag(p, phase, delay, result[p], clear_below, set_from);
+        end
+        if (result[3:0] == 0 || delay == 0) begin
+          break;
+        end
+        delay = delay > 8 ? delay - 8 : 0;
+      end
+      check(result[3:0] == 0, $sformatf("phase %0d: length flags 0x%0h survive a clear that follows their frames",
+                                        phase, result[3:0]));
+      while (result[3:0] != 4'hF && delay < start + 60) begin
+        delay += 4;
+        meet_trial(phase, delay, -1, result);
+        for (int p = 0; p < PORTS; p++) begin
+          note_flag(p, phase, delay, result[p], clear_below, set_from);
+        end
+      end
+
+      // Single steps inside the bounds
+      for (delay = 0; delay < start + 64; delay++) begin
+        open = 0;
+        for (int p = 0; p < PORTS; p++) begin
+          open |= set_from[p] > delay && clear_below[p] < delay;
+        end
+        if (open) begin
+          meet_trial(phase, delay, -1, result);
+          for (int p = 0; p < PORTS; p++) begin
+            note_flag(p, phase, delay, result[p], clear_below, set_from);
+          end
+        end
+      end
+
+      // Read at the first delay that each flag survives
+      for (int p = 0; p < PORTS; p++) begin
+        if (set_from[p] < 0) begin
+          fail($sformatf("port %0d phase %0d: no short frame left the length flag set after a clear", p, phase));
+          continue;
+        end
+        counted = scoreboard[p].model.counter[DROP_SHORT];
+        meet_trial(phase, set_from[p], p, result);
+        check(result == 32'(counted) || result == 32'(counted + 1),
+              $sformatf("port %0d phase %0d: DROP_SHORT reads %0d, expected %0d or %0d", p, phase, result, counted,
+                        counted + 1));
+        if (result == 32'(counted + 1)) begin
+          hits[p]++;
+        end
+      end
+      start = set_from[0];
+      for (int p = 1; p < PORTS; p++) begin
+        if (set_from[p] < start) begin
+          start = set_from[p];
+        end
+      end
+      start = start > 4 ? start - 4 : 0;
+      open = 0;
+      for (int p = 0; p < PORTS; p++) begin
+        open |= hits[p] == 0;
+      end
+      if (!open) begin
+        break;
+      end
+    end
+    for (int p = 0; p < PORTS; p++) begin
+      $display("port %0d: short frame in the cycle of the clear in %0d of %0d phases", p, hits[p], used);
+      check(hits[p] > 0, $sformatf("port %0d: the length flag never survived a clear in the cycle of its DROP_SHORT event", p));
+    end
+  endtask
+
   // Register map, strobes, refused accesses and the interrupt.
   task automatic expect_refused(input logic [31:0] command, input string what);
     bit error;
@@ -1881,6 +2064,8 @@
     int format;
     rpa_packet packet;
     logic [11:0] unmapped[7] = '{'h018, 'h01C, 'h02C, 'h030, 'h100, 'h800, 'hFFC};
+    int short_sizes[PORTS] = '{10, 30, 61, 89};
+    int short_stacks[PORTS] = '{0, 0, 0, 13};
 
     // Reset values
     #100.0;
@@ -1999,6 +2184,58 @@
       check_counters(p);
     end
     check_interrupts();
+
+    // Short frames on every port
+    for (int p = 0; p < PORTS; p++) begin
+      send(p, short_frame(p, short_sizes[p], short_stacks[p]));
+    end
+    drain();
+    apb_read_ok(REG_IRQ_STATUS, data);
+    check(data[7:0] == 8'h0F, $sformatf("IRQ_STATUS reads 0x%02h after a short frame on each port, expected 0x0F",
+                                        data[7:0]));
+    check_interrupts();
+    check(!apb_irq, "apb_irq high after short frames with every source masked");
+    for (int p = 0; p < PORTS; p++) begin
+      apb_write_ok(REG_IRQ_ENABLE, 32'h10 << p);
+      core_cycles(40);
+      check(!apb_irq, $sformatf("apb_irq high with port %0d's sequence drop enabled after a short frame", p));
+      apb_write_ok(REG_IRQ_ENABLE, 32'h01 << p);
+      core_cycles(40);
+      check(apb_irq, $sformatf("apb_irq low with port %0d's length error enabled after a short frame", p));
+    end
+    for (int p = 0; p < PORTS; p++) begin
+      counter_read(p, DROP_SHORT, data, error);
+      check(!error && data == 1, $sformatf("port %0d: DROP_SHORT reads %0d after one short frame", p, data));
+    end
+    apb_write_ok(REG_IRQ_ENABLE, 32'h0F);
+    clear_interrupts();
+    core_cycles(40);
+    check_interrupts();
+    check(!apb_irq, "apb_irq still high after the short frames' flags were cleared");
+
+    // Length error on port 3 and short frame on port 1
+    send(3, flow_packet(3, 34, 100, 0, 0, FORMAT_FP8));
+    packet = flow_packet(3, 34, 100, 0, 0);
+    packet.length_change = -WORD_BYTES;
+    send(3, packet);
+    send(1, short_frame(1, 40, 7));
+    drain();
+    apb_read_ok(REG_IRQ_STATUS, data);
+    check(data[7:0] == 8'h0A, $sformatf("IRQ_STATUS reads 0x%02h after a length error on port 3 and a short frame on port 1, expected 0x0A",
+                                        data[7:0]));
+    check(apb_irq, "apb_irq low with the length errors of ports 1 and 3 enabled");
+    check_interrupts();
+    clear_interrupts();
+
+    // Clear in the cycle of a DROP_SHORT event
+    apb_write_ok(REG_IRQ_ENABLE, 32'h00);
+    clear_meets_short(8);
+    check_interrupts();
+    clear_interrupts();
+    for (int p = 0; p < PORTS; p++) begin
+      check_counters(p);
+    end
+    check_interrupts();
 
     // Accesses to the core side during and right after a core reset
     set_enable(4'h0);
