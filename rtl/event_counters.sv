// Event counters and sticky interrupt flags of one port.
module event_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // PARTITION EVENTS
  input  logic        evt_pkt_done,
  input  logic        evt_drop_eth,
  input  logic        evt_drop_ip,
  input  logic        evt_drop_udp,
  input  logic        evt_drop_bth,
  input  logic        evt_drop_rh,
  input  logic        evt_drop_short,
  input  logic        evt_drop_disabled,
  input  logic        evt_drop_sequence,
  input  logic        evt_length_error,

  // READ AND CLEAR
  input  logic [3:0]  read_index,
  output logic [31:0] read_value,
  input  logic        clear_length_error,
  input  logic        clear_sequence_drop,
  output logic        flag_length_error,
  output logic        flag_sequence_drop
);

  localparam int COUNTERS = 10;

  logic [COUNTERS-1:0] event_seen;
  logic [31:0]         count [COUNTERS];

  // EVENT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_seen <= '0;
    end else begin
      event_seen <= {evt_length_error, evt_drop_sequence, evt_drop_disabled, evt_drop_short, evt_drop_rh,
                     evt_drop_bth, evt_drop_udp, evt_drop_ip, evt_drop_eth, evt_pkt_done};
    end
  end

  // COUNTERS
  // Each counter is clocked only by its event, and by reset to clear it.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        counter_clk;
    logic [31:0] value;

    rpa_clock_gate u_gate (
      .clk       (clk),
      .enable    (event_seen[i] || !rst_n),
      .scan_en   (scan_en),
      .clk_gated (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        value <= 32'd0;
      end else begin
        value <= value + 32'd1;
      end
    end

    assign count[i] = value;
  end

  // COUNTER READ
  // An index above 9 is refused before it gets here.
  always_comb begin
    read_value = count[0];
    for (int i = 1; i < COUNTERS; i++) begin
      if (read_index == 4'(i)) begin
        read_value = count[i];
      end
    end
  end

  // INTERRUPT FLAGS
  // An event in the cycle of a clear wins, so that it is never lost. A frame
  // dropped as short counts as a length error.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_length_error <= 1'b0;
      flag_sequence_drop <= 1'b0;
    end else begin
      flag_length_error <= (flag_length_error && !clear_length_error) || event_seen[9] || event_seen[6];
      flag_sequence_drop <= (flag_sequence_drop && !clear_sequence_drop) || event_seen[8];
    end
  end

endmodule
