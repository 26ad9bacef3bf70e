// Sends flow lookups to the top and queues their responses for the merge.
module lookup #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // REQUESTS FROM THE PARSER
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [7:0]   req_flow,
  input  logic [15:0]  req_seq,
  input  logic [1:0]   req_format,
  input  logic         req_first,
  input  logic         req_last,
  input  logic [13:0]  req_length,

  // LOOKUP PORT
  output logic         lkp_valid,
  output logic [7:0]   lkp_flow,
  output logic [15:0]  lkp_seq,
  output logic [1:0]   lkp_format,
  output logic         lkp_first,
  output logic         lkp_last,
  output logic [13:0]  lkp_length,

  // RESPONSE PORT
  input  logic         rsp_valid,
  input  logic         rsp_accept,
  input  logic [15:0]  rsp_offset,
  input  logic [4:0]   rsp_count,
  input  logic [247:0] rsp_bytes,

  // PACKET AT THE HEAD OF THE QUEUE
  output logic         head_valid,
  output logic [7:0]   head_flow,
  output logic [1:0]   head_format,
  output logic         head_first,
  output logic         head_last,
  output logic         head_accept,
  output logic [15:0]  head_offset,
  output logic [4:0]   head_count,
  output logic [247:0] head_bytes,
  input  logic         head_pop,

  // BROKEN-FLOW WRITE-BACK
  input  logic         broken_load,
  input  logic [7:0]   restart_flow,
  output logic         restart_seen,

  output logic         empty,

  // TEST
  input  logic         scan_en
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // RESPONSE INPUT REGISTER
  logic         rsp_valid_q;
  logic         rsp_accept_q;
  logic [15:0]  rsp_offset_q;
  logic [4:0]   rsp_count_q;
  logic [247:0] rsp_bytes_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_accept_q <= rsp_accept;
    rsp_offset_q <= rsp_offset;
    rsp_count_q <= rsp_count;
    rsp_bytes_q <= rsp_bytes;
  end

  // SPACING
  // The top's flow table has one port and a one-entry write register, so lookups leave at
  // least 2 cycles apart and a gap of 2 is followed by one of 3 or more. A broken-flow
  // write-back takes the table's free cycles, so no lookup leaves with it or in the 2
  // cycles after it.
  logic [1:0] since_lookup;              // cycles since the last lookup left, saturating
  logic       last_gap_two;
  logic       broken_load_d1;
  logic       broken_load_d2;
  logic       spacing_ok;
  logic       broken_clear;

  assign spacing_ok = (since_lookup >= 2'd1) && (!last_gap_two || (since_lookup >= 2'd2));
  assign broken_clear = !broken_load && !broken_load_d1 && !broken_load_d2;

  // LOOKUP HOLD
  // A lookup waits while DEPTH packets lie between lookup and write-back. That bounds how
  // many other flows can merge between a flow's pending write-back and its next merge
  // start, so the flow is still cached when the store's copy may be stale.
  logic [COUNT_BITS-1:0] in_flight;
  logic                  launch;

  assign req_ready = (in_flight < COUNT_BITS'(DEPTH)) && spacing_ok && broken_clear;
  assign launch = req_valid && req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_lookup <= 2'd3;
      last_gap_two <= 1'b0;
      broken_load_d1 <= 1'b0;
      broken_load_d2 <= 1'b0;
      lkp_valid <= 1'b0;
    end else begin
      if (launch) begin
        since_lookup <= 2'd0;
        last_gap_two <= (since_lookup == 2'd1);
      end else if (since_lookup != 2'd3) begin
        since_lookup <= since_lookup + 2'd1;
      end
      broken_load_d1 <= broken_load;
      broken_load_d2 <= broken_load_d1;
      lkp_valid <= launch;
    end
  end

  logic lookup_clk;

  rpa_clock_gate u_lookup_gate (
    .clk       (clk),
    .enable    (launch),
    .scan_en   (scan_en),
    .clk_gated (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lkp_flow <= req_flow;
    lkp_seq <= req_seq;
    lkp_format <= req_format;
    lkp_first <= req_first;
    lkp_last <= req_last;
    lkp_length <= req_length;
  end

  // RESPONSE QUEUE
  // Entries are taken at lookup and filled by the response, which comes back in order
  // exactly 3 cycles after the lookup left. The queue shifts toward entry 0, so that the
  // merge reads its head from registers. The head takes the response register while its
  // entry still waits, so the residual reaches the merge register within 5 cycles of the
  // lookup.
  logic [7:0]            entry_flow [DEPTH];
  logic [1:0]            entry_format [DEPTH];
  logic [DEPTH-1:0]      entry_first;
  logic [DEPTH-1:0]      entry_last;
  logic [DEPTH-1:0]      entry_accept;
  logic [15:0]           entry_offset [DEPTH];
  logic [4:0]            entry_count [DEPTH];
  logic [247:0]          entry_bytes [DEPTH];
  logic [COUNT_BITS-1:0] answered;
  logic [COUNT_BITS-1:0] request_slot;
  logic [COUNT_BITS-1:0] answer_slot;

  assign request_slot = in_flight - COUNT_BITS'(head_pop);
  assign answer_slot = answered - COUNT_BITS'(head_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
      answered <= '0;
    end else begin
      in_flight <= in_flight + COUNT_BITS'(launch) - COUNT_BITS'(head_pop);
      answered <= answered + COUNT_BITS'(rsp_valid_q) - COUNT_BITS'(head_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (launch && (request_slot == COUNT_BITS'(i))) begin
        entry_flow[i] <= req_flow;
        entry_format[i] <= req_format;
        entry_first[i] <= req_first;
        entry_last[i] <= req_last;
      end else if (head_pop && (i < DEPTH - 1)) begin
        entry_flow[i] <= entry_flow[(i + 1) % DEPTH];
        entry_format[i] <= entry_format[(i + 1) % DEPTH];
        entry_first[i] <= entry_first[(i + 1) % DEPTH];
        entry_last[i] <= entry_last[(i + 1) % DEPTH];
      end
    end
  end

  // Response fields are read through copies of the whole arrays. Read by
  // element, an array with a clock gate per entry looks like a memory with
  // several write clocks to sign-off's RTL reader, which then builds no
  // registers for it.
  logic [15:0]  entry_offset_view [DEPTH];
  logic [4:0]   entry_count_view [DEPTH];
  logic [247:0] entry_bytes_view [DEPTH];

  assign entry_offset_view = entry_offset;
  assign entry_count_view = entry_count;
  assign entry_bytes_view = entry_bytes;

  // Response fields, one gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_answer
    logic answer_load;
    logic answer_clk;

    assign answer_load = rsp_valid_q && (answer_slot == COUNT_BITS'(i));

    rpa_clock_gate u_answer_gate (
      .clk       (clk),
      .enable    (answer_load || (head_pop && (i < DEPTH - 1))),
      .scan_en   (scan_en),
      .clk_gated (answer_clk)
    );

    always_ff @(posedge answer_clk) begin
      if (answer_load) begin
        entry_accept[i] <= rsp_accept_q;
        entry_offset[i] <= rsp_offset_q;
        entry_count[i] <= rsp_count_q;
        entry_bytes[i] <= rsp_bytes_q;
      end else begin
        entry_accept[i] <= entry_accept[(i + 1) % DEPTH];
        entry_offset[i] <= entry_offset_view[(i + 1) % DEPTH];
        entry_count[i] <= entry_count_view[(i + 1) % DEPTH];
        entry_bytes[i] <= entry_bytes_view[(i + 1) % DEPTH];
      end
    end
  end

  // HEAD
  logic head_answered;

  assign head_answered = (answered != '0);
  assign head_valid = (in_flight != '0) && (head_answered || rsp_valid_q);
  assign head_flow = entry_flow[0];
  assign head_format = entry_format[0];
  assign head_first = entry_first[0];
  assign head_last = entry_last[0];
  assign head_accept = head_answered ? entry_accept[0] : rsp_accept_q;
  assign head_offset = head_answered ? entry_offset_view[0] : rsp_offset_q;
  assign head_count = head_answered ? entry_count_view[0] : rsp_count_q;
  assign head_bytes = head_answered ? entry_bytes_view[0] : rsp_bytes_q;

  // RESTART SEARCH
  // Every entry still queued is younger than a packet that has just ended.
  always_comb begin
    restart_seen = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if ((in_flight > COUNT_BITS'(i)) && entry_first[i] && (entry_flow[i] == restart_flow)) begin
        restart_seen = 1'b1;
      end
    end
  end

  assign empty = (in_flight == '0);

  // ASSERTIONS
  logic [3:0] lookup_age;                // lkp_valid delayed, to check the response latency

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_age <= '0;
    end else begin
      lookup_age <= {lookup_age[2:0], lkp_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (rsp_valid_q == lookup_age[3])
        else $error("lookup: response not 3 cycles after its lookup");
      assert (!(launch && (in_flight == COUNT_BITS'(DEPTH)) && !head_pop))
        else $error("lookup: response queue overflow");
      assert (!(rsp_valid_q && (answered == in_flight)))
        else $error("lookup: response without a waiting entry");
      assert (!(head_pop && !head_answered))
        else $error("lookup: pop before the response was stored");
    end
  end

endmodule
