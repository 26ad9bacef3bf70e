// Simulation model of the fakeram7_256x34 macro: one port, registered read of the old contents.
module fakeram7_256x34 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [33:0]  wd_in,
  output logic [33:0]  rd_out
);

  logic [33:0] memory [256];

  // ACCESS
  // An edge without chip enable leaves rd_out random, because the macro
  // defines no read data then.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 34'({$urandom, $urandom});
    end
  end

endmodule
