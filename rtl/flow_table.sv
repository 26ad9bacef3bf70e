// Flow-state table of one port with its write register, broken-flow queue and bypass.
module flow_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // LOOKUP READ (cycle 1)
  input  logic        read_valid,
  input  logic [7:0]  read_flow,

  // LOOKUP DATA PHASE (cycle 2)
  input  logic [7:0]  lookup_flow,
  output logic [15:0] entry_seq,
  output logic [15:0] entry_offset,
  output logic [1:0]  entry_format,

  // ACCEPTED LOOKUP
  input  logic        update_valid,
  input  logic [15:0] update_seq,           // next sequence number
  input  logic [15:0] update_offset,        // offset before this packet
  input  logic [13:0] update_length,
  input  logic [1:0]  update_format,

  // BROKEN-FLOW WRITE
  input  logic        broken_valid,
  input  logic [7:0]  broken_flow,

  // REGISTER ACCESS
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_flow,
  input  logic [33:0] access_data,
  input  logic        access_hold,          // store input busy this cycle
  output logic        access_read_now,      // read data valid this cycle
  output logic [33:0] access_read_data,
  output logic        access_write_now,

  output logic        table_ready
);

  localparam logic [1:0] FORMAT_CLOSED = 2'd3;
  localparam int QUEUE_DEPTH = 4;

  // INITIALISATION
  logic       init_active;
  logic [7:0] init_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_index <= 8'd0;
      table_ready <= 1'b0;
    end else begin
      if (init_active) begin
        init_index <= init_index + 8'd1;
      end
      if (init_active && init_index == 8'd255) begin
        init_active <= 1'b0;
      end
      table_ready <= !init_active;
    end
  end

  // UPDATE STAGE
  // The offset sum is taken one cycle after the data phase, to keep the adder
  // off the SRAM read path. The next lookup's data phase is at least two
  // cycles later, so it still finds the sum in the write register.
  logic        stage_valid;
  logic [7:0]  stage_flow;
  logic [15:0] stage_seq;
  logic [15:0] stage_offset;
  logic [13:0] stage_length;
  logic [1:0]  stage_format;
  logic        stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= update_valid;
    end
  end

  rpa_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (update_valid),
    .scan_en   (scan_en),
    .clk_gated (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_flow <= lookup_flow;
    stage_seq <= update_seq;
    stage_offset <= update_offset;
    stage_length <= update_length;
    stage_format <= update_format;
  end

  // WRITE REGISTER
  logic        write_valid;
  logic [7:0]  write_flow;
  logic [33:0] write_entry;
  logic        write_go;
  logic        write_clk;

  assign write_go = write_valid && !read_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else if (stage_valid) begin
      write_valid <= 1'b1;
    end else if (write_go) begin
      write_valid <= 1'b0;
    end
  end

  rpa_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (stage_valid),
    .scan_en   (scan_en),
    .clk_gated (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_flow <= stage_flow;
    write_entry <= {stage_format, stage_offset + {2'b00, stage_length}, stage_seq};
  end

  // BROKEN-FLOW QUEUE
  // Entries are not ordered among themselves because every one writes the
  // same closed entry. An accepted lookup cancels the entries of its flow that
  // it saw through the bypass, but not one pushed in the same edge, which is
  // younger. The queue waits for a staged update, which is older than every
  // entry left after the cancel.
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [7:0]             queue_flow [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_hit;
  logic [QUEUE_DEPTH-1:0] queue_cancel;
  logic [QUEUE_DEPTH-1:0] queue_drain;
  logic [QUEUE_DEPTH-1:0] queue_push;
  logic                   queue_go;
  logic [7:0]             queue_drain_flow;

  assign queue_cancel = update_valid ? queue_hit : '0;
  assign queue_go = |queue_valid && !read_valid && !write_valid && !stage_valid;

  // Drain the lowest valid slot
  always_comb begin
    queue_drain = '0;
    queue_drain_flow = queue_flow[0];
    for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
      if (queue_valid[i]) begin
        queue_drain = '0;
        queue_drain[i] = queue_go;
        queue_drain_flow = queue_flow[i];
      end
    end
  end

  // Push into the lowest slot empty at the start of the cycle
  always_comb begin
    queue_push = '0;
    for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
      if (!queue_valid[i]) begin
        queue_push = '0;
        queue_push[i] = broken_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= (queue_valid & ~queue_drain & ~queue_cancel) | queue_push;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_push[i]) begin
        queue_flow[i] <= broken_flow;
      end
    end
  end

  // REGISTER ACCESS
  logic access_pending;
  logic access_go;
  logic access_read_go;
  logic access_write_go;
  logic access_read_last;

  assign access_go = access_pending && !init_active && !read_valid && !stage_valid && !write_valid && !(|queue_valid)
                     && !access_hold;
  assign access_read_go = access_go && !access_write;
  assign access_write_go = access_go && access_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      access_read_last <= 1'b0;
    end else begin
      if (access_valid) begin
        access_pending <= 1'b1;
      end else if (access_go) begin
        access_pending <= 1'b0;
      end
      access_read_last <= access_read_go;
    end
  end

  assign access_read_now = access_read_last;
  assign access_write_now = access_write_go;

  // SRAM PORT
  // Initialisation writes without looking at lookups, because none may come
  // before table_ready. Lookup reads take the port before every other write.
  logic        table_read;
  logic        table_write;
  logic [7:0]  table_address;
  logic [33:0] table_write_data;
  logic [33:0] table_read_data;

  assign table_read = read_valid || access_read_go;
  assign table_write = init_active || write_go || queue_go || access_write_go;

  always_comb begin
    if (init_active) begin
      table_address = init_index;
      table_write_data = {FORMAT_CLOSED, 32'd0};
    end else if (read_valid) begin
      table_address = read_flow;
      table_write_data = write_entry;
    end else if (write_valid) begin
      table_address = write_flow;
      table_write_data = write_entry;
    end else if (|queue_valid) begin
      table_address = queue_drain_flow;
      table_write_data = {FORMAT_CLOSED, 32'd0};
    end else begin
      table_address = access_flow;
      table_write_data = access_data;
    end
  end

  rpa_sram_256x34 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (table_read || table_write),
    .we_in   (table_write),
    .addr_in (table_address),
    .wd_in   (table_write_data),
    .rd_out  (table_read_data)
  );

  assign access_read_data = table_read_data;

  // LOOKUP BYPASS
  // The hits are taken in the read cycle to keep the compares off the SRAM
  // path. Because lookups are at least two cycles apart, the read cycle ends
  // with no drain and no cancel, and only a push or a staged update can
  // arrive, which the hits include.
  logic [QUEUE_DEPTH-1:0] read_queue_hit;
  logic                   write_hit;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      read_queue_hit[i] = (queue_valid[i] && queue_flow[i] == read_flow) || (queue_push[i] && broken_flow == read_flow);
    end
  end

  always_ff @(posedge clk) begin
    queue_hit <= read_queue_hit;
    if (stage_valid) begin
      write_hit <= stage_flow == read_flow;
    end else begin
      write_hit <= write_valid && write_flow == read_flow;
    end
  end

  // Newest first: a queued broken write, then the write register, then the SRAM.
  always_comb begin
    if (|queue_hit) begin
      {entry_format, entry_offset, entry_seq} = {FORMAT_CLOSED, 32'd0};
    end else if (write_hit) begin
      {entry_format, entry_offset, entry_seq} = write_entry;
    end else begin
      {entry_format, entry_offset, entry_seq} = table_read_data;
    end
  end

  // ASSERTIONS
  table_read_write_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(table_read && table_write))
    else $error("flow table read and write in one cycle");

  write_register_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    stage_valid |-> !write_valid || write_go)
    else $error("flow table write register overflow");

  broken_queue_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    broken_valid |-> !(&queue_valid))
    else $error("broken-flow queue overflow");

  bypass_hits_hold: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    read_valid |-> !update_valid)
    else $error("lookup data phase in a read cycle");

endmodule
