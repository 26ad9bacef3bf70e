// Core-clock side of the register accesses to the port clusters.
module apb_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // REQUEST FROM PCLK
  input  logic         request,            // pclk domain
  input  logic [1:0]   command_kind,       // held while request is high
  input  logic [1:0]   command_port,
  input  logic [7:0]   command_index,
  input  logic         command_write,
  input  logic [33:0]  command_data,
  output logic         acknowledge,
  output logic         result_error,
  output logic [33:0]  result_data,

  // PORT STATUS
  input  logic [3:0]   port_ready,
  input  logic [3:0]   port_idle,
  input  logic [3:0]   port_enable,

  // CLUSTER ACCESS
  output logic [3:0]   access_strobe,
  output logic         access_counter,
  output logic         access_write,
  output logic [7:0]   access_index,
  output logic [33:0]  access_data,
  input  logic [3:0]   access_done,
  input  logic [33:0]  access_result [4],
  output logic [3:0]   clear_length_error,
  output logic [3:0]   clear_sequence_drop
);

  localparam logic [1:0] KIND_TABLE = 2'd0;
  localparam logic [1:0] KIND_COUNTER = 2'd1;
  localparam logic [1:0] KIND_CLEAR = 2'd2;

  typedef enum logic [1:0] {
    IDLE,
    CHECK,
    WAIT,
    ANSWER
  } state_t;

  // REQUEST SYNCHRONIZER
  // The synchronizer is not cleared by the core reset, so that after the
  // reset it shows the real request level at once.
  logic request_seen;

  rpa_sync #(.WIDTH(1)) u_request_sync (
    .clk     (clk),
    .clear_n (1'b1),
    .d       (request),
    .q       (request_seen)
  );

  // ARMING
  // Only a request seen low since the reset or since the last one taken is
  // taken. A request still high from before a core reset is never executed,
  // and a request withdrawn by presetn while it is served is told apart from
  // the next one.
  state_t state;
  logic   armed;
  logic   take;

  assign take = state == IDLE && armed && request_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (take) begin
      armed <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
    end
  end

  // COMMAND CAPTURE
  logic [1:0] kind;
  logic [1:0] port;

  logic command_clk;

  rpa_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .clk_gated (command_clk)
  );

  always_ff @(posedge command_clk) begin
    kind <= command_kind;
    port <= command_port;
    access_index <= command_index;
    access_write <= command_write;
    access_data <= command_data;
  end

  assign access_counter = kind == KIND_COUNTER;

  // SEQUENCE
  logic refused;
  logic finish;
  logic withdrawn;

  always_comb begin
    case (kind)
      KIND_TABLE: refused = !port_ready[port] || port_enable[port] || !port_idle[port];
      KIND_COUNTER: refused = !port_ready[port];
      KIND_CLEAR: refused = !(&port_ready);
      default: refused = 1'b1;
    endcase
  end

  // A clear is answered one cycle after its pulse, once the flags have fallen.
  assign finish = (state == CHECK && refused) || (state == WAIT && (kind == KIND_CLEAR || access_done[port]));

  // A withdrawn request ends without an acknowledge, which would otherwise
  // answer the next request.
  assign withdrawn = armed || !request_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      result_error <= 1'b0;
      access_strobe <= 4'd0;
      clear_length_error <= 4'd0;
      clear_sequence_drop <= 4'd0;
    end else begin
      access_strobe <= 4'd0;
      clear_length_error <= 4'd0;
      clear_sequence_drop <= 4'd0;
      if (take) begin
        state <= CHECK;
      end
      if (state == CHECK) begin
        result_error <= refused;
      end
      if (state == CHECK && !refused) begin
        state <= WAIT;
      end
      if (state == CHECK && !refused && kind == KIND_CLEAR) begin
        clear_length_error <= access_data[3:0];
        clear_sequence_drop <= access_data[7:4];
      end
      if (state == CHECK && !refused && kind != KIND_CLEAR) begin
        access_strobe[port] <= 1'b1;
      end
      if (finish && withdrawn) begin
        state <= IDLE;
      end
      if (finish && !withdrawn) begin
        state <= ANSWER;
        acknowledge <= 1'b1;
      end
      if (state == ANSWER && !request_seen) begin
        state <= IDLE;
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == WAIT && access_done[port]) begin
      result_data <= access_result[port];
    end
  end

endmodule
