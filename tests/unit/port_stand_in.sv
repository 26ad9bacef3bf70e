module rpa_port #(
  parameter int RESIDUAL_CACHE_DEPTH = 4
) (
  input  logic         clk_core,
  input  logic         rx_clk,
  input  logic         rst_core_n,
  input  logic         rx_rst_n,
  input  logic [255:0] rx_tdata,
  input  logic [31:0]  rx_tkeep,
  input  logic         rx_tlast,
  input  logic         rx_tvalid,
  output logic         rx_tready,
  output logic         lkp_valid,
  output logic [7:0]   lkp_flow,
  output logic [15:0]  lkp_seq,
  output logic [1:0]   lkp_format,
  output logic         lkp_first,
  output logic         lkp_last,
  output logic [13:0]  lkp_length,
  input  logic         rsp_valid,
  input  logic         rsp_accept,
  input  logic [15:0]  rsp_offset,
  input  logic [4:0]   rsp_count,
  input  logic [247:0] rsp_bytes,
  output logic         wb_valid,
  output logic         wb_error,
  output logic [7:0]   wb_flow,
  output logic [4:0]   wb_count,
  output logic [247:0] wb_bytes,
  output logic         word_valid,
  output logic [255:0] word_data,
  output logic [7:0]   word_flow,
  output logic [10:0]  word_offset,
  output logic [1:0]   word_format,
  output logic         word_last,
  output logic         word_error,
  output logic [5:0]   word_byte_count,
  input  logic         word_credit,
  input  logic         cfg_enable,
  input  logic [7:0]   cfg_opcode,
  input  logic         cfg_opcode_load,
  input  logic         tbl_ready,
  output logic         sts_idle,
  output logic         evt_pkt_done,
  output logic         evt_drop_eth,
  output logic         evt_drop_ip,
  output logic         evt_drop_udp,
  output logic         evt_drop_bth,
  output logic         evt_drop_rh,
  output logic         evt_drop_short,
  output logic         evt_drop_disabled,
  output logic         evt_drop_sequence,
  output logic         evt_length_error,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // PARTITION STAND-IN
  // Idle while disabled, and random event pulses while the testbench sets
  // event_enable. Every other output stays low.
  logic       event_enable /* verilator public_flat_rw */ = 1'b0;
  logic [9:0] events = '0;

  always_ff @(posedge clk_core) begin
    sts_idle <= !cfg_enable;
    events <= event_enable ? 10'($urandom & $urandom) : 10'd0;
  end

  assign {evt_length_error, evt_drop_sequence, evt_drop_disabled, evt_drop_short, evt_drop_rh,
          evt_drop_bth, evt_drop_udp, evt_drop_ip, evt_drop_eth, evt_pkt_done} = events;
  assign rx_tready = 1'b0;
  assign lkp_valid = 1'b0;
  assign lkp_flow = '0;
  assign lkp_seq = '0;
  assign lkp_format = '0;
  assign lkp_first = 1'b0;
  assign lkp_last = 1'b0;
  assign lkp_length = '0;
  assign wb_valid = 1'b0;
  assign wb_error = 1'b0;
  assign wb_flow = '0;
  assign wb_count = '0;
  assign wb_bytes = '0;
  assign word_valid = 1'b0;
  assign word_data = '0;
  assign word_flow = '0;
  assign word_offset = '0;
  assign word_format = '0;
  assign word_last = 1'b0;
  assign word_error = 1'b0;
  assign word_byte_count = '0;
  assign scan_out = '0;

endmodule
