// Port partition that aligns one MAC receive stream's reduction payloads into lane-aligned words.
module rpa_port #(
  parameter int RESIDUAL_CACHE_DEPTH = 4
) (
  // CLOCKS AND RESETS
  input  logic         clk_core,
  input  logic         rx_clk,
  input  logic         rst_core_n,
  input  logic         rx_rst_n,

  // MAC RECEIVE
  input  logic [255:0] rx_tdata,
  input  logic [31:0]  rx_tkeep,
  input  logic         rx_tlast,
  input  logic         rx_tvalid,
  output logic         rx_tready,

  // LOOKUP
  output logic         lkp_valid,
  output logic [7:0]   lkp_flow,
  output logic [15:0]  lkp_seq,
  output logic [1:0]   lkp_format,
  output logic         lkp_first,
  output logic         lkp_last,
  output logic [13:0]  lkp_length,

  // RESPONSE
  input  logic         rsp_valid,
  input  logic         rsp_accept,
  input  logic [15:0]  rsp_offset,
  input  logic [4:0]   rsp_count,
  input  logic [247:0] rsp_bytes,

  // WRITE-BACK
  output logic         wb_valid,
  output logic         wb_error,
  output logic [7:0]   wb_flow,
  output logic [4:0]   wb_count,
  output logic [247:0] wb_bytes,

  // WORDS
  output logic         word_valid,
  output logic [255:0] word_data,
  output logic [7:0]   word_flow,
  output logic [10:0]  word_offset,
  output logic [1:0]   word_format,
  output logic         word_last,
  output logic         word_error,
  output logic [5:0]   word_byte_count,
  input  logic         word_credit,

  // CONTROL AND STATUS
  input  logic         cfg_enable,
  input  logic [7:0]   cfg_opcode,
  input  logic         cfg_opcode_load,
  input  logic         tbl_ready,
  output logic         sts_idle,
  output logic         evt_pkt_done,
  output logic         evt_drop_eth,
  output logic         evt_drop_ip,
  output logic         evt_drop_udp,
  output logic         evt_drop_bth,
  output logic         evt_drop_rh,
  output logic         evt_drop_short,
  output logic         evt_drop_disabled,
  output logic         evt_drop_sequence,
  output logic         evt_length_error,

  // TEST
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  if ((RESIDUAL_CACHE_DEPTH < 2) || (RESIDUAL_CACHE_DEPTH > 6)) begin : g_depth_check
    $error("RESIDUAL_CACHE_DEPTH must lie between 2 and 6");
  end

  // Chains are stitched after placement.
  assign scan_out = '0;

  // CLOCKS AND RESETS
  logic rx_tree_clk;
  logic core_rst_n;

  rpa_clock_mux u_rx_clock_mux (
    .clk0    (rx_clk),
    .clk1    (clk_core),
    .select  (scan_mode),
    .clk_out (rx_tree_clk)
  );

  rpa_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  // ENABLE SYNCHRONIZER
  // The port enable is written on the APB clock. It is synchronized again here, so that
  // the partition does not depend on where the top takes it into clk_core.
  logic enable;

  rpa_sync #(.WIDTH(1)) u_enable_sync (
    .clk     (clk_core),
    .clear_n (1'b1),
    .d       (cfg_enable),
    .q       (enable)
  );

  // OPCODE LOAD SYNCHRONIZER
  // The APB register file holds cfg_opcode_load high while OPCODE holds its
  // value. It falls a pclk cycle before OPCODE changes and rises a pclk cycle
  // after, so that OPCODE is settled at the port at every edge where the level
  // is high there. It is not cleared, so that it runs in a core reset.
  logic opcode_load;

  rpa_sync #(.WIDTH(1)) u_opcode_load_sync (
    .clk     (clk_core),
    .clear_n (1'b1),
    .d       (cfg_opcode_load),
    .q       (opcode_load)
  );

  // RECEIVE FIFO
  logic         fifo_valid;
  logic         fifo_ready;
  logic [255:0] fifo_data;
  logic [31:0]  fifo_keep;
  logic         fifo_last;
  logic         fifo_abort;

  rx_fifo u_rx_fifo (
    .rx_clk     (rx_tree_clk),
    .rx_rst_n   (rx_rst_n),
    .rx_tdata   (rx_tdata),
    .rx_tkeep   (rx_tkeep),
    .rx_tlast   (rx_tlast),
    .rx_tvalid  (rx_tvalid),
    .rx_tready  (rx_tready),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .core_rst_n (core_rst_n),
    .tbl_ready  (tbl_ready),
    .fifo_valid (fifo_valid),
    .fifo_ready (fifo_ready),
    .fifo_data  (fifo_data),
    .fifo_keep  (fifo_keep),
    .fifo_last  (fifo_last),
    .fifo_abort (fifo_abort),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en)
  );

  // HEADER PARSER
  logic         req_valid;
  logic         req_ready;
  logic [7:0]   req_flow;
  logic [15:0]  req_seq;
  logic [1:0]   req_format;
  logic         req_first;
  logic         req_last;
  logic [13:0]  req_length;
  logic         raw_valid;
  logic         raw_ready;
  logic [255:0] raw_data;
  logic [4:0]   raw_offset;
  logic [5:0]   raw_bytes;
  logic         raw_sop;
  logic         raw_eop;
  logic         raw_error;
  logic         parse_busy;
  logic [7:0]   opcode;

  hdr_parse u_hdr_parse (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .cfg_enable        (enable),
    .cfg_opcode        (opcode),
    .fifo_valid        (fifo_valid),
    .fifo_ready        (fifo_ready),
    .fifo_data         (fifo_data),
    .fifo_keep         (fifo_keep),
    .fifo_last         (fifo_last),
    .fifo_abort        (fifo_abort),
    .lkp_req_valid     (req_valid),
    .lkp_req_ready     (req_ready),
    .lkp_req_flow      (req_flow),
    .lkp_req_seq       (req_seq),
    .lkp_req_format    (req_format),
    .lkp_req_first     (req_first),
    .lkp_req_last      (req_last),
    .lkp_req_length    (req_length),
    .raw_valid         (raw_valid),
    .raw_ready         (raw_ready),
    .raw_data          (raw_data),
    .raw_offset        (raw_offset),
    .raw_bytes         (raw_bytes),
    .raw_sop           (raw_sop),
    .raw_eop           (raw_eop),
    .raw_error         (raw_error),
    .parse_busy        (parse_busy),
    .evt_drop_eth      (evt_drop_eth),
    .evt_drop_ip       (evt_drop_ip),
    .evt_drop_udp      (evt_drop_udp),
    .evt_drop_bth      (evt_drop_bth),
    .evt_drop_rh       (evt_drop_rh),
    .evt_drop_short    (evt_drop_short),
    .evt_drop_disabled (evt_drop_disabled),
    .scan_en           (scan_en)
  );

  // LOOKUP AND RESPONSE QUEUE
  logic         head_valid;
  logic [7:0]   head_flow;
  logic [1:0]   head_format;
  logic         head_first;
  logic         head_last;
  logic         head_accept;
  logic [15:0]  head_offset;
  logic [4:0]   head_count;
  logic [247:0] head_bytes;
  logic         head_pop;
  logic         broken_load;
  logic         restart_seen;
  logic         lookup_empty;
  logic [7:0]   end_flow;

  lookup #(
    .DEPTH (RESIDUAL_CACHE_DEPTH)
  ) u_lookup (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_flow     (req_flow),
    .req_seq      (req_seq),
    .req_format   (req_format),
    .req_first    (req_first),
    .req_last     (req_last),
    .req_length   (req_length),
    .lkp_valid    (lkp_valid),
    .lkp_flow     (lkp_flow),
    .lkp_seq      (lkp_seq),
    .lkp_format   (lkp_format),
    .lkp_first    (lkp_first),
    .lkp_last     (lkp_last),
    .lkp_length   (lkp_length),
    .rsp_valid    (rsp_valid),
    .rsp_accept   (rsp_accept),
    .rsp_offset   (rsp_offset),
    .rsp_count    (rsp_count),
    .rsp_bytes    (rsp_bytes),
    .head_valid   (head_valid),
    .head_flow    (head_flow),
    .head_format  (head_format),
    .head_first   (head_first),
    .head_last    (head_last),
    .head_accept  (head_accept),
    .head_offset  (head_offset),
    .head_count   (head_count),
    .head_bytes   (head_bytes),
    .head_pop     (head_pop),
    .broken_load  (broken_load),
    .restart_flow (end_flow),
    .restart_seen (restart_seen),
    .empty        (lookup_empty),
    .scan_en      (scan_en)
  );

  // PAYLOAD ALIGN
  logic         chunk_valid;
  logic         chunk_ready;
  logic [255:0] chunk_data;
  logic [5:0]   chunk_bytes;
  logic         chunk_sop;
  logic         chunk_eop;
  logic         chunk_error;
  logic         align_empty;

  payload_align u_payload_align (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .raw_valid   (raw_valid),
    .raw_ready   (raw_ready),
    .raw_data    (raw_data),
    .raw_offset  (raw_offset),
    .raw_bytes   (raw_bytes),
    .raw_sop     (raw_sop),
    .raw_eop     (raw_eop),
    .raw_error   (raw_error),
    .chunk_valid (chunk_valid),
    .chunk_ready (chunk_ready),
    .chunk_data  (chunk_data),
    .chunk_bytes (chunk_bytes),
    .chunk_sop   (chunk_sop),
    .chunk_eop   (chunk_eop),
    .chunk_error (chunk_error),
    .empty       (align_empty),
    .scan_en     (scan_en)
  );

  // RESIDUAL CACHE
  logic         cache_clear;
  logic         cache_hit;
  logic [4:0]   cache_count;
  logic [247:0] cache_bytes;
  logic         cache_broken;
  logic         cache_write;
  logic [7:0]   cache_write_flow;
  logic [4:0]   cache_write_count;
  logic [247:0] cache_write_bytes;
  logic         cache_write_broken;

  residual_cache #(
    .DEPTH (RESIDUAL_CACHE_DEPTH)
  ) u_residual_cache (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .clear        (cache_clear),
    .read_flow    (head_flow),
    .read_hit     (cache_hit),
    .read_count   (cache_count),
    .read_bytes   (cache_bytes),
    .read_broken  (cache_broken),
    .write_valid  (cache_write),
    .write_flow   (cache_write_flow),
    .write_count  (cache_write_count),
    .write_bytes  (cache_write_bytes),
    .write_broken (cache_write_broken),
    .scan_en      (scan_en)
  );

  // MERGE
  logic         word_ready;
  logic         merge_emit;
  logic [255:0] merge_data;
  logic [7:0]   merge_flow;
  logic [10:0]  merge_offset;
  logic [1:0]   merge_format;
  logic         merge_last;
  logic         merge_error;
  logic [5:0]   merge_byte_count;
  logic         end_valid;
  logic [4:0]   end_count;
  logic [247:0] end_bytes;
  logic         end_error;
  logic         merge_busy;

  merge u_merge (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .head_valid        (head_valid),
    .head_flow         (head_flow),
    .head_format       (head_format),
    .head_first        (head_first),
    .head_last         (head_last),
    .head_accept       (head_accept),
    .head_offset       (head_offset),
    .head_count        (head_count),
    .head_bytes        (head_bytes),
    .head_pop          (head_pop),
    .cache_hit         (cache_hit),
    .cache_count       (cache_count),
    .cache_bytes       (cache_bytes),
    .cache_broken      (cache_broken),
    .chunk_valid       (chunk_valid),
    .chunk_ready       (chunk_ready),
    .chunk_data        (chunk_data),
    .chunk_bytes       (chunk_bytes),
    .chunk_sop         (chunk_sop),
    .chunk_eop         (chunk_eop),
    .chunk_error       (chunk_error),
    .word_ready        (word_ready),
    .word_emit         (merge_emit),
    .word_data         (merge_data),
    .word_flow         (merge_flow),
    .word_offset       (merge_offset),
    .word_format       (merge_format),
    .word_last         (merge_last),
    .word_error        (merge_error),
    .word_byte_count   (merge_byte_count),
    .end_valid         (end_valid),
    .end_flow          (end_flow),
    .end_count         (end_count),
    .end_bytes         (end_bytes),
    .end_error         (end_error),
    .evt_pkt_done      (evt_pkt_done),
    .evt_drop_sequence (evt_drop_sequence),
    .evt_length_error  (evt_length_error),
    .busy              (merge_busy),
    .scan_en           (scan_en)
  );

  // WRITE-BACK
  writeback u_writeback (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .end_valid    (end_valid),
    .end_flow     (end_flow),
    .end_count    (end_count),
    .end_bytes    (end_bytes),
    .end_error    (end_error),
    .restart_seen (restart_seen),
    .broken_load  (broken_load),
    .cache_write  (cache_write),
    .cache_flow   (cache_write_flow),
    .cache_count  (cache_write_count),
    .cache_bytes  (cache_write_bytes),
    .cache_broken (cache_write_broken),
    .wb_valid     (wb_valid),
    .wb_error     (wb_error),
    .wb_flow      (wb_flow),
    .wb_count     (wb_count),
    .wb_bytes     (wb_bytes),
    .scan_en      (scan_en)
  );

  // WORD OUTPUT
  word_out u_word_out (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .word_credit     (word_credit),
    .ready           (word_ready),
    .emit            (merge_emit),
    .emit_data       (merge_data),
    .emit_flow       (merge_flow),
    .emit_offset     (merge_offset),
    .emit_format     (merge_format),
    .emit_last       (merge_last),
    .emit_error      (merge_error),
    .emit_byte_count (merge_byte_count),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_flow       (word_flow),
    .word_offset     (word_offset),
    .word_format     (word_format),
    .word_last       (word_last),
    .word_error      (word_error),
    .word_byte_count (word_byte_count),
    .scan_en         (scan_en)
  );

  // IDLE
  // The cache is cleared only while the port is idle, so that a table rewrite over APB
  // or a restart after a disable never meets leftovers that were cached before it.
  logic idle;

  assign idle = !enable && !parse_busy && lookup_empty && align_empty && !merge_busy;
  assign cache_clear = sts_idle;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      sts_idle <= 1'b0;
    end else begin
      sts_idle <= idle;
    end
  end

  // OPCODE SAMPLE
  // OPCODE is sampled at every edge, alongside the level in the
  // synchronizer's first stage, and the sample is delayed by one edge. The
  // copy takes it two edges after it was taken, when the synchronized level
  // shows that the level was high at that edge. A pause of clk_core between
  // the edges then cannot pair a stale level with bits that are still
  // changing, and the copy's first load comes at the second edge after the
  // level is first sampled high.
  logic [7:0] opcode_sample;
  logic [7:0] opcode_sample_delayed;
  logic       opcode_take;

  always_ff @(posedge clk_core) begin
    opcode_sample <= cfg_opcode;
    opcode_sample_delayed <= opcode_sample;
  end

  // OPCODE COPY
  // The parser compares a copy that loads only in a core reset or while the
  // port is disabled and idle, so that no packet in flight sees a change.
  assign opcode_take = opcode_load && (!core_rst_n || idle);

  always_ff @(posedge clk_core) begin
    if (opcode_take) begin
      opcode <= opcode_sample_delayed;
    end
  end

  // ASSERTIONS
  // Checked at the ports, apart from the logic that keeps the rules.
  localparam int FLIGHT_BITS = $clog2(RESIDUAL_CACHE_DEPTH + 2);

  logic [3:0]             lookup_history;
  logic [1:0]             broken_history;
  logic                   writeback_history;
  logic [FLIGHT_BITS-1:0] packets_in_flight;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      lookup_history <= '0;
      broken_history <= '0;
      writeback_history <= 1'b0;
      packets_in_flight <= '0;
    end else begin
      lookup_history <= {lookup_history[2:0], lkp_valid};
      broken_history <= {broken_history[0], wb_valid && wb_error};
      writeback_history <= wb_valid;
      packets_in_flight <= packets_in_flight + FLIGHT_BITS'(lkp_valid) - FLIGHT_BITS'(evt_pkt_done) - FLIGHT_BITS'(evt_drop_sequence);
    end
  end

  // Each load takes cfg_opcode as it stood at an edge where the level was high
  // at the pin, and the register file changes OPCODE only while it is low.
  opcode_settled_at_load : assert property (@(posedge clk_core)
    opcode_take |-> $past(cfg_opcode_load, 2) && (opcode_sample_delayed == $past(cfg_opcode, 2)));

  always_ff @(posedge clk_core) begin
    if (core_rst_n) begin
      assert (!(lkp_valid && lookup_history[0]))
        else $error("rpa_port: lookups 1 cycle apart");
      assert (!(lkp_valid && lookup_history[1] && lookup_history[3]))
        else $error("rpa_port: a gap of 2 between lookups followed by another");
      assert (!(lkp_valid && ((wb_valid && wb_error) || (|broken_history))))
        else $error("rpa_port: lookup within 2 cycles of a broken-flow write-back");
      assert (!(wb_valid && writeback_history))
        else $error("rpa_port: write-backs 1 cycle apart");
      assert (packets_in_flight <= FLIGHT_BITS'(RESIDUAL_CACHE_DEPTH))
        else $error("rpa_port: lookup hold exceeded, %0d packets in flight", packets_in_flight);
    end
  end

endmodule
