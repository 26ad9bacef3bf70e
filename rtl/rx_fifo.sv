// Receive FIFO from the MAC clock into the core clock.
module rx_fifo (
  // MAC SIDE (rx_clk)
  input  logic         rx_clk,
  input  logic         rx_rst_n,         // asynchronous
  input  logic [255:0] rx_tdata,
  input  logic [31:0]  rx_tkeep,
  input  logic         rx_tlast,
  input  logic         rx_tvalid,
  output logic         rx_tready,

  // CORE SIDE (clk_core)
  input  logic         clk_core,
  input  logic         rst_core_n,       // asynchronous
  input  logic         core_rst_n,       // core logic reset, synchronous to clk_core
  input  logic         tbl_ready,
  output logic         fifo_valid,
  input  logic         fifo_ready,
  output logic [255:0] fifo_data,
  output logic [31:0]  fifo_keep,
  output logic         fifo_last,
  output logic         fifo_abort,

  // TEST
  input  logic         scan_mode,
  input  logic         scan_en
);

  localparam int ENTRIES = 8;
  localparam int ENTRY_BITS = 289;

  // POINTER RESETS
  // Either reset input clears both pointers, each through a synchronizer in its own clock.
  logic either_rst_n;
  logic write_rst_n;
  logic read_rst_n;

  assign either_rst_n = rx_rst_n & rst_core_n;

  rpa_reset_sync u_write_reset (
    .clk       (rx_clk),
    .rst_in_n  (either_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (write_rst_n)
  );

  rpa_reset_sync u_read_reset (
    .clk       (clk_core),
    .rst_in_n  (either_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (read_rst_n)
  );

  // POINTER CROSSINGS
  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] read_binary;
  logic [3:0] read_gray;
  logic [3:0] write_gray_synced;
  logic [3:0] read_gray_synced;
  logic       table_ready_synced;

  rpa_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clk     (clk_core),
    .clear_n (read_rst_n),
    .d       (write_gray),
    .q       (write_gray_synced)
  );

  rpa_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clk     (rx_clk),
    .clear_n (write_rst_n),
    .d       (read_gray),
    .q       (read_gray_synced)
  );

  rpa_sync #(.WIDTH(1)) u_table_ready_sync (
    .clk     (rx_clk),
    .clear_n (write_rst_n),
    .d       (tbl_ready),
    .q       (table_ready_synced)
  );

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int bit_index = 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // WRITE SIDE
  logic [3:0] read_binary_synced;
  logic [3:0] rows_used;
  logic [3:0] used;
  logic [3:0] used_next;
  logic       accept;
  logic       write;
  logic       dropping;
  logic [3:0] write_binary_next;

  assign read_binary_synced = gray_to_binary(read_gray_synced);
  assign accept = rx_tvalid & rx_tready;
  assign write = accept & ~dropping;

  // The MAC may be in the middle of a packet when a reset ends, so every
  // beat up to and including the next tlast is accepted and discarded.
  always_ff @(posedge rx_clk) begin
    if (!write_rst_n) begin
      dropping <= 1'b1;
    end else if (accept && rx_tlast) begin
      dropping <= 1'b0;
    end
  end

  // CAPTURE REGISTER
  // The capture register takes the MAC inputs on every receive cycle, on a
  // clock branch of its own close behind the pin. It has no clock gate,
  // because a gate in that branch would lengthen the inputs' hold padding.
  logic                  capture_valid;
  logic [ENTRY_BITS-1:0] capture_value;

  always_ff @(posedge rx_clk) begin
    if (!write_rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= write;
    end
  end

  always_ff @(posedge rx_clk) begin
    capture_value <= {rx_tlast, rx_tkeep, rx_tdata};
  end

  // WRITE POINTER
  assign write_binary_next = write_binary + 4'(capture_valid);

  always_ff @(posedge rx_clk) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // READY
  // A beat counts from its acceptance, first in the capture register and then
  // in its row. The read pointer seen here only lags, so the count is never
  // under-estimated.
  assign rows_used = write_binary - read_binary_synced;
  assign used = rows_used + 4'(capture_valid);
  assign used_next = used + 4'(write);

  always_ff @(posedge rx_clk) begin
    if (!write_rst_n) begin
      rx_tready <= 1'b0;
    end else begin
      rx_tready <= table_ready_synced & (used_next < 4'(ENTRIES));
    end
  end

  // ENTRIES
  logic [ENTRY_BITS-1:0] entry [ENTRIES];

  for (genvar row = 0; row < ENTRIES; row++) begin : g_entry
    logic                  row_clk;
    logic [ENTRY_BITS-1:0] row_value;

    rpa_clock_gate u_row_gate (
      .clk       (rx_clk),
      .enable    (capture_valid && (write_binary[2:0] == 3'(row))),
      .scan_en   (scan_en),
      .clk_gated (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_value <= capture_value;
    end

    assign entry[row] = row_value;
  end

  // READ SIDE
  logic not_empty;
  logic take;
  logic pop;
  logic inside_packet;
  logic abort_pending;
  logic [3:0] read_binary_next;
  logic [ENTRY_BITS-1:0] head;

  assign not_empty = read_rst_n & (read_gray != write_gray_synced);
  assign head = entry[read_binary[2:0]];
  assign fifo_valid = abort_pending | not_empty;
  assign fifo_data = head[255:0];
  assign fifo_keep = abort_pending ? 32'd0 : head[287:256];
  assign fifo_last = abort_pending | head[288];
  assign fifo_abort = abort_pending;
  assign take = fifo_valid & fifo_ready;
  assign pop = take & ~abort_pending;
  assign read_binary_next = read_binary + 4'(pop);

  always_ff @(posedge clk_core) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // ABORT BEAT
  // The packet state follows the core logic reset, not the pointer reset, so a
  // pointer reset in the middle of a packet ends that packet with one abort beat.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      inside_packet <= 1'b0;
    end else if (take) begin
      inside_packet <= ~fifo_last;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      abort_pending <= 1'b0;
    end else if (take && abort_pending) begin
      abort_pending <= 1'b0;
    end else if (!read_rst_n && inside_packet) begin
      abort_pending <= 1'b1;
    end
  end

  // ASSERTIONS
  logic [3:0] visible;

  assign visible = gray_to_binary(write_gray_synced) - read_binary;

  write_entries_bounded : assert property (@(posedge rx_clk) disable iff (write_rst_n !== 1'b1)
    used <= 4'(ENTRIES));

  no_row_overwrite : assert property (@(posedge rx_clk) disable iff (write_rst_n !== 1'b1)
    capture_valid |-> rows_used < 4'(ENTRIES));

  read_entries_bounded : assert property (@(posedge clk_core) disable iff (read_rst_n !== 1'b1)
    visible <= 4'(ENTRIES));

  no_pop_when_empty : assert property (@(posedge clk_core) disable iff (read_rst_n !== 1'b1)
    pop |-> visible != 4'd0);

endmodule
