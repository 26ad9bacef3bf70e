// Cluster stage of the ALU link: word register east and the second credit register back.
module link_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // FROM THE PARTITION
  input  logic         word_valid,
  input  logic [255:0] word_data,
  input  logic [7:0]   word_flow,
  input  logic [10:0]  word_offset,
  input  logic [1:0]   word_format,
  input  logic         word_last,
  input  logic         word_error,
  input  logic [5:0]   word_byte_count,
  output logic         word_credit,

  // TOWARD THE EAST EDGE
  output logic         stage_valid,
  output logic [255:0] stage_data,
  output logic [7:0]   stage_flow,
  output logic [10:0]  stage_offset,
  output logic [1:0]   stage_format,
  output logic         stage_last,
  output logic         stage_error,
  output logic [5:0]   stage_byte_count,
  input  logic         stage_credit
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      word_credit <= 1'b0;
    end else begin
      stage_valid <= word_valid;
      word_credit <= stage_credit;
    end
  end

  // WORD REGISTER
  logic word_clk;

  rpa_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (word_valid),
    .scan_en   (scan_en),
    .clk_gated (word_clk)
  );

  always_ff @(posedge word_clk) begin
    stage_data <= word_data;
    stage_flow <= word_flow;
    stage_offset <= word_offset;
    stage_format <= word_format;
    stage_last <= word_last;
    stage_error <= word_error;
    stage_byte_count <= word_byte_count;
  end

endmodule
