// Writes each merged packet's residual to the cache and to the top's residual store.
module writeback (
  input  logic         clk,
  input  logic         rst_n,

  // ENDED PACKET
  input  logic         end_valid,
  input  logic [7:0]   end_flow,
  input  logic [4:0]   end_count,
  input  logic [247:0] end_bytes,
  input  logic         end_error,
  input  logic         restart_seen,
  output logic         broken_load,

  // RESIDUAL CACHE WRITE
  output logic         cache_write,
  output logic [7:0]   cache_flow,
  output logic [4:0]   cache_count,
  output logic [247:0] cache_bytes,
  output logic         cache_broken,

  // WRITE-BACK PORT
  output logic         wb_valid,
  output logic         wb_error,
  output logic [7:0]   wb_flow,
  output logic [4:0]   wb_count,
  output logic [247:0] wb_bytes,

  // TEST
  input  logic         scan_en
);

  // CACHE
  // The cache takes every ended packet at once, a broken one too, so that the next merge
  // start of the flow sees it.
  assign cache_write = end_valid;
  assign cache_flow = end_flow;
  assign cache_count = end_count;
  assign cache_bytes = end_bytes;
  assign cache_broken = end_error;

  // STORE
  // A broken-flow write is left out when a younger lookup of the flow with the first flag
  // has already left, because the table then holds that restart, which the write would undo.
  logic send;

  assign send = end_valid && !(end_error && restart_seen);
  assign broken_load = end_valid && end_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= send;
    end
  end

  logic store_clk;

  rpa_clock_gate u_store_gate (
    .clk       (clk),
    .enable    (end_valid),
    .scan_en   (scan_en),
    .clk_gated (store_clk)
  );

  always_ff @(posedge store_clk) begin
    wb_error <= end_error;
    wb_flow <= end_flow;
    wb_count <= end_count;
    wb_bytes <= end_bytes;
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(send && wb_valid))
        else $error("writeback: write-backs less than 2 cycles apart");
    end
  end

endmodule
