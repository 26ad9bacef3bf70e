// Scan shift of the top's netlist with its partitions, every tree on scan_clk.
`timescale 1ns/1ps

module scan_shift_top_tb;

  // PORTS
  // Functional clocks and inputs are held low and resets inactive.
  logic         clk_core = 1'b0;
  logic         rx0_clk = 1'b0;
  logic         rx1_clk = 1'b0;
  logic         rx2_clk = 1'b0;
  logic         rx3_clk = 1'b0;
  logic         pclk = 1'b0;
  wire          scan_clk;
  logic         rst_core_n = 1'b1;
  logic         rx0_rst_n = 1'b1;
  logic         rx1_rst_n = 1'b1;
  logic         rx2_rst_n = 1'b1;
  logic         rx3_rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic [255:0] rx0_tdata = '0;
  logic [31:0]  rx0_tkeep = '0;
  logic         rx0_tlast = 1'b0;
  logic         rx0_tvalid = 1'b0;
  wire          rx0_tready;
  logic [255:0] rx1_tdata = '0;
  logic [31:0]  rx1_tkeep = '0;
  logic         rx1_tlast = 1'b0;
  logic         rx1_tvalid = 1'b0;
  wire          rx1_tready;
  logic [255:0] rx2_tdata = '0;
  logic [31:0]  rx2_tkeep = '0;
  logic         rx2_tlast = 1'b0;
  logic         rx2_tvalid = 1'b0;
  wire          rx2_tready;
  logic [255:0] rx3_tdata = '0;
  logic [31:0]  rx3_tkeep = '0;
  logic         rx3_tlast = 1'b0;
  logic         rx3_tvalid = 1'b0;
  wire          rx3_tready;
  wire          alu0_valid;
  wire  [255:0] alu0_data;
  wire  [7:0]   alu0_flow;
  wire  [10:0]  alu0_offset;
  wire  [1:0]   alu0_format;
  wire          alu0_last;
  wire          alu0_error;
  wire  [5:0]   alu0_byte_count;
  logic         alu0_credit = 1'b0;
  wire          alu1_valid;
  wire  [255:0] alu1_data;
  wire  [7:0]   alu1_flow;
  wire  [10:0]  alu1_offset;
  wire  [1:0]   alu1_format;
  wire          alu1_last;
  wire          alu1_error;
  wire  [5:0]   alu1_byte_count;
  logic         alu1_credit = 1'b0;
  wire          alu2_valid;
  wire  [255:0] alu2_data;
  wire  [7:0]   alu2_flow;
  wire  [10:0]  alu2_offset;
  wire  [1:0]   alu2_format;
  wire          alu2_last;
  wire          alu2_error;
  wire  [5:0]   alu2_byte_count;
  logic         alu2_credit = 1'b0;
  wire          alu3_valid;
  wire  [255:0] alu3_data;
  wire  [7:0]   alu3_flow;
  wire  [10:0]  alu3_offset;
  wire  [1:0]   alu3_format;
  wire          alu3_last;
  wire          alu3_error;
  wire  [5:0]   alu3_byte_count;
  logic         alu3_credit = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          apb_irq;
  logic         scan_mode = 1'b1;
  logic         scan_en = 1'b1;
  wire  [39:0]  scan_in;
  wire  [39:0]  scan_out;

  scan_shift_driver #(.CHAINS(40)) u_driver (
    .scan_clock (scan_clk),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  rpa_top u_top (.*);

endmodule
