// East-edge output register of one ALU link and its first credit register.
module link_edge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // FROM THE CLUSTER
  input  logic         stage_valid,
  input  logic [255:0] stage_data,
  input  logic [7:0]   stage_flow,
  input  logic [10:0]  stage_offset,
  input  logic [1:0]   stage_format,
  input  logic         stage_last,
  input  logic         stage_error,
  input  logic [5:0]   stage_byte_count,
  output logic         stage_credit,

  // ALU LINK
  output logic         alu_valid,
  output logic [255:0] alu_data,
  output logic [7:0]   alu_flow,
  output logic [10:0]  alu_offset,
  output logic [1:0]   alu_format,
  output logic         alu_last,
  output logic         alu_error,
  output logic [5:0]   alu_byte_count,
  input  logic         alu_credit
);

  // A credit pulse is dropped while the core is in reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alu_valid <= 1'b0;
      stage_credit <= 1'b0;
    end else begin
      alu_valid <= stage_valid;
      stage_credit <= alu_credit;
    end
  end

  // OUTPUT REGISTER
  // The gate also opens during reset, because the side fields are reset to
  // keep every output qualifier known after reset.
  logic word_clk;

  rpa_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (stage_valid || !rst_n),
    .scan_en   (scan_en),
    .clk_gated (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (!rst_n) begin
      alu_flow <= 8'd0;
      alu_offset <= 11'd0;
      alu_format <= 2'd0;
      alu_last <= 1'b0;
      alu_error <= 1'b0;
      alu_byte_count <= 6'd0;
    end else begin
      alu_flow <= stage_flow;
      alu_offset <= stage_offset;
      alu_format <= stage_format;
      alu_last <= stage_last;
      alu_error <= stage_error;
      alu_byte_count <= stage_byte_count;
    end
  end

  always_ff @(posedge word_clk) begin
    alu_data <= stage_data;
  end

endmodule
