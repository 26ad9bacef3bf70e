// Scan shift of the partition netlist, with scan_clk on its clk_core pin.
`timescale 1ns/1ps

module scan_shift_port_tb;

  logic       scan_clock;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;

  scan_shift_driver #(.CHAINS(8)) u_driver (
    .scan_clock (scan_clock),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  rpa_port u_port (
    .clk_core    (scan_clock),
    .rx_clk      (1'b0),
    .rst_core_n  (1'b1),
    .rx_rst_n    (1'b1),
    .rx_tdata    ('0),
    .rx_tkeep    ('0),
    .rx_tlast    (1'b0),
    .rx_tvalid   (1'b0),
    .rsp_valid   (1'b0),
    .rsp_accept  (1'b0),
    .rsp_offset  ('0),
    .rsp_count   ('0),
    .rsp_bytes   ('0),
    .word_credit (1'b0),
    .cfg_enable  (1'b0),
    .cfg_opcode  ('0),
    .cfg_opcode_load (1'b0),
    .tbl_ready   (1'b0),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
