module back_harness #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_enable,
  input  logic         parse_busy,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [7:0]   req_flow,
  input  logic [15:0]  req_seq,
  input  logic [1:0]   req_format,
  input  logic         req_first,
  input  logic         req_last,
  input  logic [13:0]  req_length,

  input  logic         raw_valid,
  output logic         raw_ready,
  input  logic [255:0] raw_data,
  input  logic [4:0]   raw_offset,
  input  logic [5:0]   raw_bytes,
  input  logic         raw_sop,
  input  logic         raw_eop,
  input  logic         raw_error,

  output logic         lkp_valid,
  output logic [7:0]   lkp_flow,
  output logic [15:0]  lkp_seq,
  output logic [1:0]   lkp_format,
  output logic         lkp_first,
  output logic         lkp_last,
  output logic [13:0]  lkp_length,
  input  logic         rsp_valid,
  input  logic         rsp_accept,
  input  logic [15:0]  rsp_offset,
  input  logic [4:0]   rsp_count,
  input  logic [247:0] rsp_bytes,
  output logic         wb_valid,
  output logic         wb_error,
  output logic [7:0]   wb_flow,
  output logic [4:0]   wb_count,
  output logic [247:0] wb_bytes,
  output logic         word_valid,
  output logic [255:0] word_data,
  output logic [7:0]   word_flow,
  output logic [10:0]  word_offset,
  output logic [1:0]   word_format,
  output logic         word_last,
  output logic         word_error,
  output logic [5:0]   word_byte_count,
  input  logic         word_credit,
  output logic         sts_idle,
  output logic         evt_pkt_done,
  output logic         evt_drop_sequence,
  output logic         evt_length_error
);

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
  logic         chunk_valid;
  logic         chunk_ready;
  logic [255:0] chunk_data;
  logic [5:0]   chunk_bytes;
  logic         chunk_sop;
  logic         chunk_eop;
  logic         chunk_error;
  logic         align_empty;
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
  logic [7:0]   end_flow;
  logic [4:0]   end_count;
  logic [247:0] end_bytes;
  logic         end_error;
  logic         merge_busy;

  lookup #(.DEPTH(DEPTH)) u_lookup (
    .clk, .rst_n,
    .req_valid, .req_ready, .req_flow, .req_seq, .req_format, .req_first, .req_last, .req_length,
    .lkp_valid, .lkp_flow, .lkp_seq, .lkp_format, .lkp_first, .lkp_last, .lkp_length,
    .rsp_valid, .rsp_accept, .rsp_offset, .rsp_count, .rsp_bytes,
    .head_valid, .head_flow, .head_format, .head_first, .head_last, .head_accept,
    .head_offset, .head_count, .head_bytes, .head_pop,
    .broken_load, .restart_flow(end_flow), .restart_seen,
    .empty(lookup_empty), .scan_en(1'b0)
  );

  payload_align u_payload_align (
    .clk, .rst_n,
    .raw_valid, .raw_ready, .raw_data, .raw_offset, .raw_bytes, .raw_sop, .raw_eop, .raw_error,
    .chunk_valid, .chunk_ready, .chunk_data, .chunk_bytes, .chunk_sop, .chunk_eop, .chunk_error,
    .empty(align_empty), .scan_en(1'b0)
  );

  residual_cache #(.DEPTH(DEPTH)) u_residual_cache (
    .clk, .rst_n,
    .clear(cache_clear),
    .read_flow(head_flow), .read_hit(cache_hit), .read_count(cache_count),
    .read_bytes(cache_bytes), .read_broken(cache_broken),
    .write_valid(cache_write), .write_flow(cache_write_flow), .write_count(cache_write_count),
    .write_bytes(cache_write_bytes), .write_broken(cache_write_broken), .scan_en(1'b0)
  );

  merge u_merge (
    .clk, .rst_n,
    .head_valid, .head_flow, .head_format, .head_first, .head_last, .head_accept,
    .head_offset, .head_count, .head_bytes, .head_pop,
    .cache_hit, .cache_count, .cache_bytes, .cache_broken,
    .chunk_valid, .chunk_ready, .chunk_data, .chunk_bytes, .chunk_sop, .chunk_eop, .chunk_error,
    .word_ready, .word_emit(merge_emit), .word_data(merge_data), .word_flow(merge_flow),
    .word_offset(merge_offset), .word_format(merge_format), .word_last(merge_last),
    .word_error(merge_error), .word_byte_count(merge_byte_count),
    .end_valid, .end_flow, .end_count, .end_bytes, .end_error,
    .evt_pkt_done, .evt_drop_sequence, .evt_length_error,
    .busy(merge_busy), .scan_en(1'b0)
  );

  writeback u_writeback (
    .clk, .rst_n,
    .end_valid, .end_flow, .end_count, .end_bytes, .end_error, .restart_seen, .broken_load,
    .cache_write, .cache_flow(cache_write_flow), .cache_count(cache_write_count),
    .cache_bytes(cache_write_bytes), .cache_broken(cache_write_broken),
    .wb_valid, .wb_error, .wb_flow, .wb_count, .wb_bytes, .scan_en(1'b0)
  );

  word_out u_word_out (
    .clk, .rst_n,
    .word_credit, .ready(word_ready),
    .emit(merge_emit), .emit_data(merge_data), .emit_flow(merge_flow), .emit_offset(merge_offset),
    .emit_format(merge_format), .emit_last(merge_last), .emit_error(merge_error),
    .emit_byte_count(merge_byte_count),
    .word_valid, .word_data, .word_flow, .word_offset, .word_format, .word_last, .word_error,
    .word_byte_count, .scan_en(1'b0)
  );

  logic idle;

  assign idle = !cfg_enable && !parse_busy && lookup_empty && align_empty && !merge_busy;
  assign cache_clear = sts_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_idle <= 1'b0;
    end else begin
      sts_idle <= idle;
    end
  end

endmodule
