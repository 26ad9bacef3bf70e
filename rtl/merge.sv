// Joins each payload chunk to its flow's leftover bytes and emits lane-aligned words.
module merge (
  input  logic         clk,
  input  logic         rst_n,

  // PACKET AT THE HEAD OF THE RESPONSE QUEUE
  input  logic         head_valid,
  input  logic [7:0]   head_flow,
  input  logic [1:0]   head_format,
  input  logic         head_first,
  input  logic         head_last,
  input  logic         head_accept,
  input  logic [15:0]  head_offset,
  input  logic [4:0]   head_count,
  input  logic [247:0] head_bytes,
  output logic         head_pop,

  // RESIDUAL CACHE READ
  input  logic         cache_hit,
  input  logic [4:0]   cache_count,
  input  logic [247:0] cache_bytes,
  input  logic         cache_broken,

  // ALIGNED PAYLOAD CHUNKS
  input  logic         chunk_valid,
  output logic         chunk_ready,
  input  logic [255:0] chunk_data,
  input  logic [5:0]   chunk_bytes,
  input  logic         chunk_sop,
  input  logic         chunk_eop,
  input  logic         chunk_error,

  // WORDS
  input  logic         word_ready,
  output logic         word_emit,
  output logic [255:0] word_data,
  output logic [7:0]   word_flow,
  output logic [10:0]  word_offset,
  output logic [1:0]   word_format,
  output logic         word_last,
  output logic         word_error,
  output logic [5:0]   word_byte_count,

  // ENDED PACKET, VALID FOR ONE CYCLE
  output logic         end_valid,
  output logic [7:0]   end_flow,
  output logic [4:0]   end_count,
  output logic [247:0] end_bytes,
  output logic         end_error,

  // EVENTS AND STATUS
  output logic         evt_pkt_done,
  output logic         evt_drop_sequence,
  output logic         evt_length_error,
  output logic         busy,

  // TEST
  input  logic         scan_en
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_RUN,
    STATE_FLUSH,
    STATE_DROP
  } state_t;

  state_t       state;
  logic [4:0]   leftover_count;
  logic [247:0] leftover;                // lanes 0 to 30, valid below leftover_count
  logic [7:0]   packet_flow;
  logic [1:0]   packet_format;
  logic         packet_last;
  logic         packet_error;            // length mismatch seen, also the ended packet's broken flag
  logic [10:0]  word_index;
  logic         expect_sop;
  logic         ended;

  // RESIDUAL SELECT AT MERGE START
  // The packet that ended in the previous cycle is written to the cache at the end of this
  // cycle, so a following packet of the same flow takes the merge register instead.
  logic         load;
  logic         bypass_hit;
  logic         residual_hit;
  logic         residual_broken;
  logic [4:0]   residual_count;
  logic [247:0] residual_bytes;
  logic         drop_packet;
  logic [4:0]   start_count;
  logic [247:0] start_bytes;

  assign load = (state == STATE_IDLE) && head_valid;
  assign bypass_hit = ended && (head_flow == packet_flow);
  assign residual_hit = bypass_hit || cache_hit;
  assign residual_broken = bypass_hit ? packet_error : cache_broken;
  assign residual_count = bypass_hit ? leftover_count : cache_count;
  assign residual_bytes = bypass_hit ? leftover : cache_bytes;
  assign drop_packet = !head_accept || (!head_first && residual_hit && residual_broken);
  assign start_count = head_first ? 5'd0 : (residual_hit ? residual_count : head_count);
  assign start_bytes = residual_hit ? residual_bytes : head_bytes;

  // MERGE LOOP
  // The leftover count selects the rotate and the merge and is updated in the same cycle.
  // This is the partition's tightest loop, so the load and stall decisions stay outside it.
  logic [255:0] rotate_stage [0:5];
  logic [255:0] rotated;
  logic [30:0]  below_count;
  logic [255:0] merged;
  logic [247:0] next_leftover;
  logic [5:0]   sum;
  logic         wrap;

  assign rotate_stage[0] = chunk_data;

  for (genvar level = 0; level < 5; level++) begin : g_rotate
    localparam int SHIFT = 8 << level;
    assign rotate_stage[level + 1] = leftover_count[level]
      ? {rotate_stage[level][255 - SHIFT:0], rotate_stage[level][255:256 - SHIFT]}
      : rotate_stage[level];
  end

  assign rotated = rotate_stage[5];

  for (genvar lane = 0; lane < 31; lane++) begin : g_lane
    assign below_count[lane] = (leftover_count > 5'(lane));
  end

  for (genvar lane = 0; lane < 31; lane++) begin : g_merge
    assign merged[8 * lane +: 8] = below_count[lane] ? leftover[8 * lane +: 8] : rotated[8 * lane +: 8];
    assign next_leftover[8 * lane +: 8] = (below_count[lane] && !wrap) ? leftover[8 * lane +: 8] : rotated[8 * lane +: 8];
  end

  assign merged[255:248] = rotated[255:248];
  assign sum = {1'b0, leftover_count} + chunk_bytes;
  assign wrap = sum[5];

  // CHUNK CONTROL
  logic run_final;
  logic short_now;
  logic flush_next;
  logic emit_run;
  logic advance;
  logic run_end;
  logic flush_go;
  logic drop_advance;
  logic drop_end;

  assign run_final = chunk_eop;
  assign short_now = run_final && !wrap && (packet_last || chunk_error);
  assign flush_next = run_final && wrap && (chunk_error || (packet_last && (sum[4:0] != 5'd0)));
  assign emit_run = wrap || short_now;
  assign advance = (state == STATE_RUN) && chunk_valid && (!emit_run || word_ready);
  assign run_end = advance && run_final && !flush_next;
  assign flush_go = (state == STATE_FLUSH) && word_ready;
  assign drop_advance = (state == STATE_DROP) && chunk_valid;
  assign drop_end = drop_advance && chunk_eop;

  assign chunk_ready = advance || drop_advance;
  assign head_pop = run_end || flush_go || drop_end;

  // WORD SELECT
  logic [255:0] flush_word;

  for (genvar lane = 0; lane < 31; lane++) begin : g_flush
    assign flush_word[8 * lane +: 8] = below_count[lane] ? leftover[8 * lane +: 8] : 8'd0;
  end

  assign flush_word[255:248] = 8'd0;

  assign word_emit = (advance && emit_run) || flush_go;
  assign word_data = flush_go ? flush_word : merged;
  assign word_flow = packet_flow;
  assign word_format = packet_format;
  assign word_offset = word_index;
  assign word_last = packet_last && (flush_go || (run_final && !flush_next));
  assign word_error = flush_go ? packet_error : (run_final && chunk_error && !wrap);
  assign word_byte_count = flush_go ? {1'b0, leftover_count} : (wrap ? 6'd32 : sum);

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (load) begin
            state <= drop_packet ? STATE_DROP : STATE_RUN;
          end
        end
        STATE_RUN: begin
          if (advance && run_final) begin
            state <= flush_next ? STATE_FLUSH : STATE_IDLE;
          end
        end
        STATE_FLUSH: begin
          if (flush_go) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          if (drop_end) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ended <= 1'b0;
      expect_sop <= 1'b0;
      evt_pkt_done <= 1'b0;
      evt_drop_sequence <= 1'b0;
      evt_length_error <= 1'b0;
    end else begin
      ended <= run_end || flush_go;
      expect_sop <= load || (expect_sop && !chunk_ready);
      evt_pkt_done <= run_end || flush_go;
      evt_drop_sequence <= load && drop_packet;
      evt_length_error <= (run_end && chunk_error) || (flush_go && packet_error);
    end
  end

  // LEFTOVER REGISTER
  // A packet with the last flag closes its vector, so its residual count becomes zero.
  always_ff @(posedge clk) begin
    if (load) begin
      leftover_count <= start_count;
    end else if (advance) begin
      leftover_count <= (run_end && packet_last) ? 5'd0 : sum[4:0];
    end else if (flush_go && packet_last) begin
      leftover_count <= 5'd0;
    end
  end

  // The enable comes from the count through the adder, so it settles in
  // mid-cycle, well ahead of the leftover's own data.
  logic leftover_clk;

  rpa_clock_gate u_leftover_gate (
    .clk       (clk),
    .enable    (load || advance),
    .scan_en   (scan_en),
    .clk_gated (leftover_clk)
  );

  always_ff @(posedge leftover_clk) begin
    if (load) begin
      leftover <= start_bytes;
    end else begin
      leftover <= next_leftover;
    end
  end

  // PACKET REGISTERS
  always_ff @(posedge clk) begin
    if (load) begin
      packet_flow <= head_flow;
      packet_format <= head_format;
      packet_last <= head_last;
      packet_error <= 1'b0;
      word_index <= head_offset[15:5];
    end else if (advance) begin
      packet_error <= run_final && chunk_error;
      word_index <= word_index + 11'(wrap);
    end
  end

  assign end_valid = ended;
  assign end_flow = packet_flow;
  assign end_count = leftover_count;
  assign end_bytes = leftover;
  assign end_error = packet_error;
  assign busy = (state != STATE_IDLE) || ended;

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (load && !drop_packet) begin
        assert (start_count == head_offset[4:0])
          else $error("merge start: residual count %0d, flow offset %0d", start_count, head_offset[4:0]);
      end
      if (chunk_valid && chunk_ready) begin
        assert (chunk_sop == expect_sop)
          else $error("merge: chunk start flag out of step");
      end
    end
  end

endmodule
