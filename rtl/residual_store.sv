// Residual store of one port: 31 bytes and a count per flow in two SRAMs.
module residual_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // LOOKUP READ (cycle 1)
  input  logic         read_valid,
  input  logic [7:0]   read_flow,

  // LOOKUP DATA PHASE (cycle 2)
  output logic [4:0]   residual_count,
  output logic [247:0] residual_bytes,

  // WRITE
  input  logic         write_valid,
  input  logic [7:0]   write_flow,
  input  logic [4:0]   write_count,
  input  logic [247:0] write_bytes
);

  // WRITE BUFFER
  logic [1:0]   buffer_valid;
  logic [7:0]   buffer_flow [2];
  logic [4:0]   buffer_count [2];
  logic [247:0] buffer_bytes [2];
  logic         push_slot;
  logic         drain_slot;
  logic         drain;
  logic [1:0]   push;
  logic [1:0]   pop;

  assign drain = |buffer_valid && !read_valid;
  assign push = write_valid ? (push_slot ? 2'b10 : 2'b01) : 2'b00;
  assign pop = drain ? (drain_slot ? 2'b10 : 2'b01) : 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 2'b00;
      push_slot <= 1'b0;
      drain_slot <= 1'b0;
    end else begin
      buffer_valid <= (buffer_valid & ~pop) | push;
      push_slot <= push_slot ^ write_valid;
      drain_slot <= drain_slot ^ drain;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic         slot_clk;
    logic [7:0]   flow;
    logic [4:0]   count;
    logic [247:0] bytes;

    rpa_clock_gate u_gate (
      .clk       (clk),
      .enable    (push[i]),
      .scan_en   (scan_en),
      .clk_gated (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      flow <= write_flow;
      count <= write_count;
      bytes <= write_bytes;
    end

    assign buffer_flow[i] = flow;
    assign buffer_count[i] = count;
    assign buffer_bytes[i] = bytes;
  end

  // SRAM PAIR
  // Lookup reads take the SRAMs first, the buffer drains in the other cycles.
  logic         store_enable;
  logic [7:0]   store_address;
  logic [255:0] store_write_data;
  logic [255:0] store_read_data;

  assign store_enable = read_valid || drain;
  assign store_address = read_valid ? read_flow : buffer_flow[drain_slot];
  assign store_write_data = {3'b000, buffer_count[drain_slot], buffer_bytes[drain_slot]};

  rpa_sram_256x128 u_sram_low (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (store_enable),
    .we_in   (drain),
    .addr_in (store_address),
    .wd_in   (store_write_data[127:0]),
    .rd_out  (store_read_data[127:0])
  );

  rpa_sram_256x128 u_sram_high (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (store_enable),
    .we_in   (drain),
    .addr_in (store_address),
    .wd_in   (store_write_data[255:128]),
    .rd_out  (store_read_data[255:128])
  );

  // READ FORWARDING
  // A lookup takes the newest buffered write of its flow. The choice is made
  // in the read cycle, which ends with no drain, and it counts a write
  // arriving in that edge as the newest. Otherwise the older slot is the
  // drain slot whenever both are valid.
  logic [1:0] read_hit;
  logic       push_hit;
  logic       read_hit_slot;
  logic       forward;
  logic       forward_slot;
  logic [2:0] spare_unused;

  assign read_hit[0] = buffer_valid[0] && buffer_flow[0] == read_flow;
  assign read_hit[1] = buffer_valid[1] && buffer_flow[1] == read_flow;
  assign push_hit = write_valid && write_flow == read_flow;

  always_comb begin
    if (push_hit) begin
      read_hit_slot = push_slot;
    end else if (&read_hit) begin
      read_hit_slot = !drain_slot;
    end else begin
      read_hit_slot = read_hit[1];
    end
  end

  always_ff @(posedge clk) begin
    forward <= push_hit || |read_hit;
    forward_slot <= read_hit_slot;
  end

  assign spare_unused = store_read_data[255:253];

  always_comb begin
    if (forward) begin
      residual_count = buffer_count[forward_slot];
      residual_bytes = buffer_bytes[forward_slot];
    end else begin
      residual_count = store_read_data[252:248];
      residual_bytes = store_read_data[247:0];
    end
  end

  // ASSERTIONS
  write_buffer_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    write_valid |-> !buffer_valid[push_slot] || (drain && drain_slot == push_slot))
    else $error("residual store write buffer overflow");

endmodule
