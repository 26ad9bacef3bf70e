// Fully associative cache of the most recently merged flows' leftover bytes.
module residual_cache #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,

  // READ AT MERGE START
  input  logic [7:0]   read_flow,
  output logic         read_hit,
  output logic [4:0]   read_count,
  output logic [247:0] read_bytes,
  output logic         read_broken,

  // WRITE AT PACKET END
  input  logic         write_valid,
  input  logic [7:0]   write_flow,
  input  logic [4:0]   write_count,
  input  logic [247:0] write_bytes,
  input  logic         write_broken,

  // TEST
  input  logic         scan_en
);

  localparam int RANK_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0]     entry_valid;
  logic [7:0]           entry_flow [DEPTH];
  logic [4:0]           entry_count [DEPTH];
  logic [247:0]         entry_bytes [DEPTH];
  logic [DEPTH-1:0]     entry_broken;
  logic [RANK_BITS-1:0] entry_rank [DEPTH];   // 0 is the most recently written

  // Ways are read through copies of the whole arrays. Read by element, an
  // array with a clock gate per entry looks like a memory with several write
  // clocks to sign-off's RTL reader, which then builds no registers for it.
  logic [7:0]           entry_flow_view [DEPTH];
  logic [4:0]           entry_count_view [DEPTH];
  logic [247:0]         entry_bytes_view [DEPTH];

  assign entry_flow_view = entry_flow;
  assign entry_count_view = entry_count;
  assign entry_bytes_view = entry_bytes;

  // READ
  logic [DEPTH-1:0] read_match;

  always_comb begin
    read_count = '0;
    read_bytes = '0;
    read_broken = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      read_match[i] = entry_valid[i] && (entry_flow_view[i] == read_flow);
      if (read_match[i]) begin
        read_count = read_count | entry_count_view[i];
        read_bytes = read_bytes | entry_bytes_view[i];
        read_broken = read_broken | entry_broken[i];
      end
    end
  end

  assign read_hit = |read_match;

  // WAY SELECT
  // A hit keeps its way. A miss takes the first empty way, else the least recently written.
  // The way is chosen a cycle ahead from write_flow, which holds the ending packet's flow
  // in the cycle before its write, and no write falls in that cycle. This keeps the flow
  // compare and the rank search off the write itself.
  logic [DEPTH-1:0]     write_match;
  logic [DEPTH-1:0]     empty_way;
  logic [DEPTH-1:0]     oldest_way;
  logic [DEPTH-1:0]     chosen_way;
  logic [RANK_BITS-1:0] chosen_rank;
  logic [DEPTH-1:0]     write_way;
  logic [RANK_BITS-1:0] write_rank;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      write_match[i] = entry_valid[i] && (entry_flow_view[i] == write_flow);
      oldest_way[i] = (entry_rank[i] == RANK_BITS'(DEPTH - 1));
    end
  end

  always_comb begin
    empty_way = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        empty_way = '0;
        empty_way[i] = 1'b1;
      end
    end
  end

  always_comb begin
    if (|write_match) begin
      chosen_way = write_match;
    end else if (|empty_way) begin
      chosen_way = empty_way;
    end else begin
      chosen_way = oldest_way;
    end
  end

  always_comb begin
    chosen_rank = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (chosen_way[i]) begin
        chosen_rank = chosen_rank | entry_rank[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    write_way <= chosen_way;
    write_rank <= chosen_rank;
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        entry_rank[i] <= RANK_BITS'(i);
      end
    end else if (clear) begin
      entry_valid <= '0;
    end else if (write_valid) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (write_way[i]) begin
          entry_valid[i] <= 1'b1;
          entry_rank[i] <= '0;
        end else if (entry_rank[i] < write_rank) begin
          entry_rank[i] <= entry_rank[i] + 1'b1;
        end
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_way
    logic way_clk;

    rpa_clock_gate u_way_gate (
      .clk       (clk),
      .enable    (write_valid && write_way[i]),
      .scan_en   (scan_en),
      .clk_gated (way_clk)
    );

    always_ff @(posedge way_clk) begin
      entry_flow[i] <= write_flow;
      entry_count[i] <= write_count;
      entry_bytes[i] <= write_bytes;
      entry_broken[i] <= write_broken;
    end
  end

  // ASSERTIONS
  logic       previous_write;
  logic [7:0] previous_flow;

  always_ff @(posedge clk) begin
    previous_write <= write_valid || clear;
    previous_flow <= write_flow;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($countones(read_match) <= 1)
        else $error("residual cache: flow %0d held twice", read_flow);
      assert (!(clear && write_valid))
        else $error("residual cache: write while cleared");
      assert (!(write_valid && (previous_write || (previous_flow != write_flow))))
        else $error("residual cache: write flow not held for the cycle before the write");
    end
  end

endmodule
