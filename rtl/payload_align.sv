// Moves each payload beat to start at lane 0 and queues it for the merge.
module payload_align #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // RAW BEATS FROM THE PARSER
  input  logic         raw_valid,
  output logic         raw_ready,
  input  logic [255:0] raw_data,
  input  logic [4:0]   raw_offset,
  input  logic [5:0]   raw_bytes,
  input  logic         raw_sop,
  input  logic         raw_eop,
  input  logic         raw_error,

  // ALIGNED CHUNKS TO THE MERGE
  output logic         chunk_valid,
  input  logic         chunk_ready,
  output logic [255:0] chunk_data,
  output logic [5:0]   chunk_bytes,
  output logic         chunk_sop,
  output logic         chunk_eop,
  output logic         chunk_error,

  output logic         empty,

  // TEST
  input  logic         scan_en
);

  // INPUT REGISTER
  logic         in_valid;
  logic [255:0] in_data;
  logic [4:0]   in_offset;
  logic [5:0]   in_bytes;
  logic         in_sop;
  logic         in_eop;
  logic         in_error;

  // ALIGNED REGISTER
  logic         aligned_valid;
  logic [255:0] aligned_data;
  logic [5:0]   aligned_bytes;
  logic         aligned_sop;
  logic         aligned_eop;
  logic         aligned_error;

  // QUEUE
  // The merge reads the queue head straight from a register, because the rotate in its
  // loop leaves no room for a read multiplexer in front of it.
  localparam int ARRAY_DEPTH = QUEUE_DEPTH - 1;
  localparam int POINTER_BITS = $clog2(ARRAY_DEPTH);
  localparam int COUNT_BITS = $clog2(ARRAY_DEPTH + 1);

  logic [255:0]            array_data [ARRAY_DEPTH];
  logic [5:0]              array_bytes [ARRAY_DEPTH];
  logic [ARRAY_DEPTH-1:0]  array_sop;
  logic [ARRAY_DEPTH-1:0]  array_eop;
  logic [ARRAY_DEPTH-1:0]  array_error;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   array_count;
  logic                    queue_full;

  assign queue_full = (array_count == COUNT_BITS'(ARRAY_DEPTH));

  // STAGE HANDSHAKE
  // A beat waits in the aligned register until the next beat of its packet is seen. An
  // empty end beat (ICRC only) is then folded into it, so that the merge knows which
  // chunk completes the packet's last full word.
  logic fold_candidate;
  logic fold;
  logic aligned_leave;
  logic aligned_free;
  logic in_move;
  logic in_leave;

  assign fold_candidate = in_valid && in_eop && !in_sop && (in_bytes == 6'd0);
  assign fold = fold_candidate && aligned_valid && !aligned_eop;
  assign aligned_leave = aligned_valid && !queue_full && (aligned_eop || (in_valid && !fold_candidate));
  assign aligned_free = !aligned_valid || aligned_leave;
  assign in_move = in_valid && !fold_candidate && aligned_free;
  assign in_leave = in_move || fold;
  assign raw_ready = !in_valid || in_leave;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (raw_ready) begin
      in_valid <= raw_valid;
    end
  end

  logic in_clk;

  rpa_clock_gate u_in_gate (
    .clk       (clk),
    .enable    (raw_ready && raw_valid),
    .scan_en   (scan_en),
    .clk_gated (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= raw_data;
    in_offset <= raw_offset;
    in_bytes <= raw_bytes;
    in_sop <= raw_sop;
    in_eop <= raw_eop;
    in_error <= raw_error;
  end

  // ROTATE AND MASK
  logic [255:0] rotate_stage [0:5];
  logic [255:0] masked;

  assign rotate_stage[0] = in_data;

  for (genvar level = 0; level < 5; level++) begin : g_rotate
    localparam int SHIFT = 8 << level;
    assign rotate_stage[level + 1] = in_offset[level]
      ? {rotate_stage[level][SHIFT - 1:0], rotate_stage[level][255:SHIFT]}
      : rotate_stage[level];
  end

  for (genvar lane = 0; lane < 32; lane++) begin : g_mask
    assign masked[8 * lane +: 8] = (in_bytes > 6'(lane)) ? rotate_stage[5][8 * lane +: 8] : 8'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_valid <= 1'b0;
    end else if (in_move) begin
      aligned_valid <= 1'b1;
    end else if (aligned_leave) begin
      aligned_valid <= 1'b0;
    end
  end

  // A fold rewrites only the end flags, so they stay on the free clock.
  logic aligned_clk;

  rpa_clock_gate u_aligned_gate (
    .clk       (clk),
    .enable    (in_move),
    .scan_en   (scan_en),
    .clk_gated (aligned_clk)
  );

  always_ff @(posedge aligned_clk) begin
    aligned_data <= masked;
    aligned_bytes <= in_bytes;
    aligned_sop <= in_sop;
  end

  always_ff @(posedge clk) begin
    if (in_move) begin
      aligned_eop <= in_eop;
      aligned_error <= in_error;
    end else if (fold) begin
      aligned_eop <= 1'b1;
      aligned_error <= in_error;
    end
  end

  // PAYLOAD QUEUE
  logic push;
  logic pop;
  logic head_load;
  logic array_empty;
  logic bypass;
  logic array_write;
  logic array_read;

  assign push = aligned_leave;
  assign pop = chunk_valid && chunk_ready;
  assign head_load = pop || !chunk_valid;
  assign array_empty = (array_count == '0);
  assign bypass = push && head_load && array_empty;
  assign array_write = push && !bypass;
  assign array_read = head_load && !array_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      array_count <= '0;
      chunk_valid <= 1'b0;
    end else begin
      if (array_write) begin
        write_pointer <= (write_pointer == POINTER_BITS'(ARRAY_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (array_read) begin
        read_pointer <= (read_pointer == POINTER_BITS'(ARRAY_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      array_count <= array_count + COUNT_BITS'(array_write) - COUNT_BITS'(array_read);
      if (head_load) begin
        chunk_valid <= array_read || bypass;
      end
    end
  end

  for (genvar i = 0; i < ARRAY_DEPTH; i++) begin : g_array
    logic entry_clk;

    rpa_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (array_write && (write_pointer == POINTER_BITS'(i))),
      .scan_en   (scan_en),
      .clk_gated (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      array_data[i] <= aligned_data;
      array_bytes[i] <= aligned_bytes;
      array_sop[i] <= aligned_sop;
      array_eop[i] <= aligned_eop;
      array_error[i] <= aligned_error;
    end
  end

  // Entries are read through copies of the whole arrays. Read by element, an
  // array with a clock gate per entry looks like a memory with several write
  // clocks to sign-off's RTL reader, which then builds no registers for it.
  logic [255:0] array_data_view [ARRAY_DEPTH];
  logic [5:0]   array_bytes_view [ARRAY_DEPTH];

  assign array_data_view = array_data;
  assign array_bytes_view = array_bytes;

  // HEAD SELECT
  // The array does not fill the pointer's range. A pointer past the last
  // entry, which never occurs, reads entry 0, so that no index leaves the array.
  logic [255:0] head_data;
  logic [5:0]   head_bytes;
  logic         head_sop;
  logic         head_eop;
  logic         head_error;

  always_comb begin
    head_data = array_data_view[0];
    head_bytes = array_bytes_view[0];
    head_sop = array_sop[0];
    head_eop = array_eop[0];
    head_error = array_error[0];
    for (int i = 1; i < ARRAY_DEPTH; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        head_data = array_data_view[i];
        head_bytes = array_bytes_view[i];
        head_sop = array_sop[i];
        head_eop = array_eop[i];
        head_error = array_error[i];
      end
    end
  end

  logic chunk_clk;

  rpa_clock_gate u_chunk_gate (
    .clk       (clk),
    .enable    (array_read || bypass),
    .scan_en   (scan_en),
    .clk_gated (chunk_clk)
  );

  // While the gate is open, an empty array means a bypass.
  always_ff @(posedge chunk_clk) begin
    if (!array_empty) begin
      chunk_data <= head_data;
      chunk_bytes <= head_bytes;
      chunk_sop <= head_sop;
      chunk_eop <= head_eop;
      chunk_error <= head_error;
    end else begin
      chunk_data <= aligned_data;
      chunk_bytes <= aligned_bytes;
      chunk_sop <= aligned_sop;
      chunk_eop <= aligned_eop;
      chunk_error <= aligned_error;
    end
  end

  assign empty = !in_valid && !aligned_valid && array_empty && !chunk_valid;

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(array_write && queue_full))
        else $error("payload queue overflow");
      assert (!(fold_candidate && !(aligned_valid && !aligned_eop)))
        else $error("payload align: empty end beat without its packet");
      if (raw_valid && raw_ready) begin
        assert (raw_eop || (raw_bytes != 6'd0))
          else $error("payload align: empty beat before the end of a packet");
      end
    end
  end

endmodule
