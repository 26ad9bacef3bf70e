// Top-level logic of one port: flow table, sequence check, residual store, link stage and counters.
module rpa_cluster (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // PORT CONTROL
  input  logic         enable_request,     // pclk domain
  output logic         cfg_enable,
  output logic         tbl_ready,

  // LOOKUP FROM THE PARTITION
  input  logic         lkp_valid,
  input  logic [7:0]   lkp_flow,
  input  logic [15:0]  lkp_seq,
  input  logic [1:0]   lkp_format,
  input  logic         lkp_first,
  input  logic         lkp_last,
  input  logic [13:0]  lkp_length,

  // RESPONSE TO THE PARTITION
  output logic         rsp_valid,
  output logic         rsp_accept,
  output logic [15:0]  rsp_offset,
  output logic [4:0]   rsp_count,
  output logic [247:0] rsp_bytes,

  // WRITE-BACK FROM THE PARTITION
  input  logic         wb_valid,
  input  logic         wb_error,
  input  logic [7:0]   wb_flow,
  input  logic [4:0]   wb_count,
  input  logic [247:0] wb_bytes,

  // WORDS FROM THE PARTITION
  input  logic         word_valid,
  input  logic [255:0] word_data,
  input  logic [7:0]   word_flow,
  input  logic [10:0]  word_offset,
  input  logic [1:0]   word_format,
  input  logic         word_last,
  input  logic         word_error,
  input  logic [5:0]   word_byte_count,
  output logic         word_credit,

  // WORDS TOWARD THE EAST EDGE
  output logic         stage_valid,
  output logic [255:0] stage_data,
  output logic [7:0]   stage_flow,
  output logic [10:0]  stage_offset,
  output logic [1:0]   stage_format,
  output logic         stage_last,
  output logic         stage_error,
  output logic [5:0]   stage_byte_count,
  input  logic         stage_credit,

  // STATUS AND EVENTS FROM THE PARTITION
  input  logic         sts_idle,
  input  logic         evt_pkt_done,
  input  logic         evt_drop_eth,
  input  logic         evt_drop_ip,
  input  logic         evt_drop_udp,
  input  logic         evt_drop_bth,
  input  logic         evt_drop_rh,
  input  logic         evt_drop_short,
  input  logic         evt_drop_disabled,
  input  logic         evt_drop_sequence,
  input  logic         evt_length_error,

  // REGISTER ACCESS
  input  logic         access_strobe,
  input  logic         access_counter,     // counter read, else table entry
  input  logic         access_write,
  input  logic [7:0]   access_index,
  input  logic [33:0]  access_data,
  output logic         access_done,
  output logic [33:0]  access_result,
  input  logic         clear_length_error,
  input  logic         clear_sequence_drop,
  output logic         port_idle,
  output logic         flag_length_error,
  output logic         flag_sequence_drop
);

  // PORT ENABLE
  // Synchronized here so that the enable fans out inside the port.
  rpa_sync #(.WIDTH(1)) u_enable_sync (
    .clk     (clk),
    .clear_n (1'b1),
    .d       (enable_request),
    .q       (cfg_enable)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_idle <= 1'b0;
    end else begin
      port_idle <= sts_idle;
    end
  end

  // LOOKUP PIPELINE
  logic        read_valid;
  logic [7:0]  read_flow;
  logic [15:0] read_seq;
  logic [1:0]  read_format;
  logic        read_first;
  logic        read_last;
  logic [13:0] read_length;
  logic        check_valid;
  logic [7:0]  check_flow;
  logic [15:0] check_seq;
  logic [1:0]  check_format;
  logic        check_first;
  logic        check_last;
  logic [13:0] check_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      read_valid <= lkp_valid;
      check_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_flow <= lkp_flow;
    read_seq <= lkp_seq;
    read_format <= lkp_format;
    read_first <= lkp_first;
    read_last <= lkp_last;
    read_length <= lkp_length;
    check_flow <= read_flow;
    check_seq <= read_seq;
    check_format <= read_format;
    check_first <= read_first;
    check_last <= read_last;
    check_length <= read_length;
  end

  // ACCESS REGISTER
  logic        access_valid;
  logic        access_is_counter;
  logic        access_is_write;
  logic [7:0]  access_flow;
  logic [33:0] access_entry;

  // The write bit reaches the SRAM chip enables, so it is reset here rather
  // than loaded through the gated clock with the other fields.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_is_write <= 1'b0;
    end else begin
      access_valid <= access_strobe;
      if (access_strobe) begin
        access_is_write <= access_write;
      end
    end
  end

  logic access_clk;

  rpa_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (access_strobe),
    .scan_en   (scan_en),
    .clk_gated (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_is_counter <= access_counter;
    access_flow <= access_index;
    access_entry <= access_data;
  end

  // FLOW TABLE AND SEQUENCE CHECK
  logic [15:0] entry_seq;
  logic [15:0] entry_offset;
  logic [1:0]  entry_format;
  logic        accept;
  logic [15:0] response_offset;
  logic [15:0] next_seq;
  logic [1:0]  next_format;
  logic        table_read_now;
  logic [33:0] table_read_data;
  logic        table_write_now;

  flow_table u_flow_table (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .read_valid        (read_valid),
    .read_flow         (read_flow),
    .lookup_flow       (check_flow),
    .entry_seq         (entry_seq),
    .entry_offset      (entry_offset),
    .entry_format      (entry_format),
    .update_valid      (check_valid && accept),
    .update_seq        (next_seq),
    .update_offset     (response_offset),
    .update_length     (check_length),
    .update_format     (next_format),
    .broken_valid      (wb_valid && wb_error),
    .broken_flow       (wb_flow),
    .access_valid      (access_valid && !access_is_counter),
    .access_write      (access_is_write),
    .access_flow       (access_flow),
    .access_data       (access_entry),
    .access_hold       (wb_valid),
    .access_read_now   (table_read_now),
    .access_read_data  (table_read_data),
    .access_write_now  (table_write_now),
    .table_ready       (tbl_ready)
  );

  seq_check u_seq_check (
    .entry_seq       (entry_seq),
    .entry_offset    (entry_offset),
    .entry_format    (entry_format),
    .lookup_seq      (check_seq),
    .lookup_format   (check_format),
    .lookup_first    (check_first),
    .lookup_last     (check_last),
    .accept          (accept),
    .response_offset (response_offset),
    .next_seq        (next_seq),
    .next_format     (next_format)
  );

  // RESIDUAL STORE
  // Write-backs go straight into the store's write buffer and the table's
  // broken-flow queue, whose slots are the input registers of this boundary.
  // A table write over APB also writes the flow's store entry, with the
  // count taken from the offset and no bytes.
  logic [4:0]   residual_count;
  logic [247:0] residual_bytes;

  residual_store u_residual_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .read_valid     (read_valid),
    .read_flow      (read_flow),
    .residual_count (residual_count),
    .residual_bytes (residual_bytes),
    .write_valid    ((wb_valid && !wb_error) || table_write_now),
    .write_flow     (table_write_now ? access_flow : wb_flow),
    .write_count    (table_write_now ? access_entry[20:16] : wb_count),
    .write_bytes    (table_write_now ? 248'd0 : wb_bytes)
  );

  // RESPONSE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_accept <= 1'b0;
    end else begin
      rsp_valid <= check_valid;
      rsp_accept <= check_valid && accept;
    end
  end

  logic response_clk;

  rpa_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (check_valid),
    .scan_en   (scan_en),
    .clk_gated (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_offset <= response_offset;
    rsp_count <= check_first ? 5'd0 : residual_count;
    rsp_bytes <= residual_bytes;
  end

  // LINK STAGE
  link_out u_link_out (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_flow        (word_flow),
    .word_offset      (word_offset),
    .word_format      (word_format),
    .word_last        (word_last),
    .word_error       (word_error),
    .word_byte_count  (word_byte_count),
    .word_credit      (word_credit),
    .stage_valid      (stage_valid),
    .stage_data       (stage_data),
    .stage_flow       (stage_flow),
    .stage_offset     (stage_offset),
    .stage_format     (stage_format),
    .stage_last       (stage_last),
    .stage_error      (stage_error),
    .stage_byte_count (stage_byte_count),
    .stage_credit     (stage_credit)
  );

  // EVENT COUNTERS
  logic [31:0] counter_value;

  event_counters u_event_counters (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .evt_pkt_done        (evt_pkt_done),
    .evt_drop_eth        (evt_drop_eth),
    .evt_drop_ip         (evt_drop_ip),
    .evt_drop_udp        (evt_drop_udp),
    .evt_drop_bth        (evt_drop_bth),
    .evt_drop_rh         (evt_drop_rh),
    .evt_drop_short      (evt_drop_short),
    .evt_drop_disabled   (evt_drop_disabled),
    .evt_drop_sequence   (evt_drop_sequence),
    .evt_length_error    (evt_length_error),
    .read_index          (access_flow[3:0]),
    .read_value          (counter_value),
    .clear_length_error  (clear_length_error),
    .clear_sequence_drop (clear_sequence_drop),
    .flag_length_error   (flag_length_error),
    .flag_sequence_drop  (flag_sequence_drop)
  );

  // ACCESS RESULT
  // A counter read takes the count at the end of the cycle in which the
  // strobe arrived, which includes that cycle's event.
  logic counter_read;

  assign counter_read = access_valid && access_is_counter;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_done <= 1'b0;
    end else begin
      access_done <= table_read_now || table_write_now || counter_read;
    end
  end

  always_ff @(posedge clk) begin
    if (table_read_now) begin
      access_result <= table_read_data;
    end else if (counter_read) begin
      access_result <= {2'b00, counter_value};
    end
  end

  // PARTITION INTERFACE RULES
  lookup_after_ready: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    lkp_valid |-> tbl_ready)
    else $error("lookup before the table is initialised");

  lookup_spacing: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    lkp_valid |=> !lkp_valid)
    else $error("lookups in consecutive cycles");

  lookup_gap_after_two: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    lkp_valid |-> !($past(lkp_valid, 2) && $past(lkp_valid, 4)))
    else $error("lookup gap of two not followed by a gap of three or more");

  lookup_after_broken_write: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    lkp_valid |-> !(wb_valid && wb_error) && !$past(wb_valid && wb_error) && !$past(wb_valid && wb_error, 2))
    else $error("lookup within two cycles of a broken-flow write");

  write_back_spacing: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    wb_valid |=> !wb_valid)
    else $error("write-backs in consecutive cycles");

  response_latency: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    rsp_valid == $past(lkp_valid, 3))
    else $error("response not exactly three cycles after its lookup");

endmodule
