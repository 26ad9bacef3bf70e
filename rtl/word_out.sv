// Holds the ALU link's credits and registers each aligned word toward the top.
module word_out (
  input  logic         clk,
  input  logic         rst_n,

  // CREDIT PORT
  input  logic         word_credit,
  output logic         ready,

  // WORDS FROM THE MERGE
  input  logic         emit,
  input  logic [255:0] emit_data,
  input  logic [7:0]   emit_flow,
  input  logic [10:0]  emit_offset,
  input  logic [1:0]   emit_format,
  input  logic         emit_last,
  input  logic         emit_error,
  input  logic [5:0]   emit_byte_count,

  // WORD PORT
  output logic         word_valid,
  output logic [255:0] word_data,
  output logic [7:0]   word_flow,
  output logic [10:0]  word_offset,
  output logic [1:0]   word_format,
  output logic         word_last,
  output logic         word_error,
  output logic [5:0]   word_byte_count,

  // TEST
  input  logic         scan_en
);

  // CREDITS
  logic       credit_q;
  logic [7:0] credits;
  logic       send;

  assign ready = (credits != 8'd0);
  assign send = emit && ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      credits <= 8'd0;
    end else begin
      credit_q <= word_credit;
      credits <= credits + 8'(credit_q) - 8'(send);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= send;
    end
  end

  logic word_clk;

  rpa_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (send),
    .scan_en   (scan_en),
    .clk_gated (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= emit_data;
    word_flow <= emit_flow;
    word_offset <= emit_offset;
    word_format <= emit_format;
    word_last <= emit_last;
    word_error <= emit_error;
    word_byte_count <= emit_byte_count;
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(credit_q && !send && (credits == 8'hff)))
        else $error("word_out: more than 255 credits");
      assert (!(emit && !ready))
        else $error("word_out: word offered without a credit");
    end
  end

endmodule
