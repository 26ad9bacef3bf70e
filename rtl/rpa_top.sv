// Dennisonite-RPA top: four port partitions, their clusters, the ALU link edge and the APB register file.
module rpa_top (
  // CLOCKS AND RESETS
  input  logic         clk_core,
  input  logic         rx0_clk,
  input  logic         rx1_clk,
  input  logic         rx2_clk,
  input  logic         rx3_clk,
  input  logic         pclk,
  input  logic         scan_clk,
  input  logic         rst_core_n,
  input  logic         rx0_rst_n,
  input  logic         rx1_rst_n,
  input  logic         rx2_rst_n,
  input  logic         rx3_rst_n,
  input  logic         presetn,

  // MAC RECEIVE 0
  input  logic [255:0] rx0_tdata,
  input  logic [31:0]  rx0_tkeep,
  input  logic         rx0_tlast,
  input  logic         rx0_tvalid,
  output logic         rx0_tready,

  // MAC RECEIVE 1
  input  logic [255:0] rx1_tdata,
  input  logic [31:0]  rx1_tkeep,
  input  logic         rx1_tlast,
  input  logic         rx1_tvalid,
  output logic         rx1_tready,

  // MAC RECEIVE 2
  input  logic [255:0] rx2_tdata,
  input  logic [31:0]  rx2_tkeep,
  input  logic         rx2_tlast,
  input  logic         rx2_tvalid,
  output logic         rx2_tready,

  // MAC RECEIVE 3
  input  logic [255:0] rx3_tdata,
  input  logic [31:0]  rx3_tkeep,
  input  logic         rx3_tlast,
  input  logic         rx3_tvalid,
  output logic         rx3_tready,

  // ALU LINK 0
  output logic         alu0_valid,
  output logic [255:0] alu0_data,
  output logic [7:0]   alu0_flow,
  output logic [10:0]  alu0_offset,
  output logic [1:0]   alu0_format,
  output logic         alu0_last,
  output logic         alu0_error,
  output logic [5:0]   alu0_byte_count,
  input  logic         alu0_credit,

  // ALU LINK 1
  output logic         alu1_valid,
  output logic [255:0] alu1_data,
  output logic [7:0]   alu1_flow,
  output logic [10:0]  alu1_offset,
  output logic [1:0]   alu1_format,
  output logic         alu1_last,
  output logic         alu1_error,
  output logic [5:0]   alu1_byte_count,
  input  logic         alu1_credit,

  // ALU LINK 2
  output logic         alu2_valid,
  output logic [255:0] alu2_data,
  output logic [7:0]   alu2_flow,
  output logic [10:0]  alu2_offset,
  output logic [1:0]   alu2_format,
  output logic         alu2_last,
  output logic         alu2_error,
  output logic [5:0]   alu2_byte_count,
  input  logic         alu2_credit,

  // ALU LINK 3
  output logic         alu3_valid,
  output logic [255:0] alu3_data,
  output logic [7:0]   alu3_flow,
  output logic [10:0]  alu3_offset,
  output logic [1:0]   alu3_format,
  output logic         alu3_last,
  output logic         alu3_error,
  output logic [5:0]   alu3_byte_count,
  input  logic         alu3_credit,

  // APB
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  // TEST
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  // CLOCK MUXES
  logic core_clk;
  logic apb_clk;

  rpa_clock_mux u_core_clock_mux (
    .clk0    (clk_core),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (core_clk)
  );

  rpa_clock_mux u_apb_clock_mux (
    .clk0    (pclk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (apb_clk)
  );

  // RESET SYNCHRONIZERS
  logic core_rst_n;
  logic apb_rst_n;

  rpa_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  rpa_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_in_n  (presetn),
    .scan_mode (scan_mode),
    .rst_out_n (apb_rst_n)
  );

  // TEST
  // The top's own chains are stitched after placement.
  logic [7:0] top_scan_unused;

  assign top_scan_unused = scan_in[39:32];
  assign scan_out[39:32] = 8'd0;

  // REGISTER FILE
  logic [3:0]  port_enable_request;
  logic [7:0]  cfg_opcode;
  logic        cfg_opcode_load;
  logic        request;
  logic [1:0]  command_kind;
  logic [1:0]  command_port;
  logic [7:0]  command_index;
  logic        command_write;
  logic [33:0] command_data;
  logic        acknowledge;
  logic        result_error;
  logic [33:0] result_data;
  logic [3:0]  port_ready;
  logic [3:0]  port_idle;
  logic [3:0]  port_enable;
  logic [7:0]  irq_flags;
  logic [3:0]  access_strobe;
  logic        access_counter;
  logic        access_write;
  logic [7:0]  access_index;
  logic [33:0] access_data;
  logic [3:0]  access_done;
  logic [33:0] access_result [4];
  logic [3:0]  clear_length_error;
  logic [3:0]  clear_sequence_drop;

  apb_regs u_apb_regs (
    .clk           (apb_clk),
    .rst_n         (apb_rst_n),
    .scan_en       (scan_en),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq),
    .cfg_enable    (port_enable_request),
    .cfg_opcode    (cfg_opcode),
    .cfg_opcode_load (cfg_opcode_load),
    .request       (request),
    .command_kind  (command_kind),
    .command_port  (command_port),
    .command_index (command_index),
    .command_write (command_write),
    .command_data  (command_data),
    .acknowledge   (acknowledge),
    .result_error  (result_error),
    .result_data   (result_data),
    .port_ready    (port_ready),
    .port_idle     (port_idle),
    .irq_flags     (irq_flags)
  );

  apb_core u_apb_core (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .request             (request),
    .command_kind        (command_kind),
    .command_port        (command_port),
    .command_index       (command_index),
    .command_write       (command_write),
    .command_data        (command_data),
    .acknowledge         (acknowledge),
    .result_error        (result_error),
    .result_data         (result_data),
    .port_ready          (port_ready),
    .port_idle           (port_idle),
    .port_enable         (port_enable),
    .access_strobe       (access_strobe),
    .access_counter      (access_counter),
    .access_write        (access_write),
    .access_index        (access_index),
    .access_data         (access_data),
    .access_done         (access_done),
    .access_result       (access_result),
    .clear_length_error  (clear_length_error),
    .clear_sequence_drop (clear_sequence_drop)
  );

  // PORT 0
  logic         cfg_enable0;
  logic         tbl_ready0;
  logic         sts_idle0;
  logic         lkp_valid0;
  logic [7:0]   lkp_flow0;
  logic [15:0]  lkp_seq0;
  logic [1:0]   lkp_format0;
  logic         lkp_first0;
  logic         lkp_last0;
  logic [13:0]  lkp_length0;
  logic         rsp_valid0;
  logic         rsp_accept0;
  logic [15:0]  rsp_offset0;
  logic [4:0]   rsp_count0;
  logic [247:0] rsp_bytes0;
  logic         wb_valid0;
  logic         wb_error0;
  logic [7:0]   wb_flow0;
  logic [4:0]   wb_count0;
  logic [247:0] wb_bytes0;
  logic         word_valid0;
  logic [255:0] word_data0;
  logic [7:0]   word_flow0;
  logic [10:0]  word_offset0;
  logic [1:0]   word_format0;
  logic         word_last0;
  logic         word_error0;
  logic [5:0]   word_byte_count0;
  logic         word_credit0;
  logic         evt_pkt_done0;
  logic         evt_drop_eth0;
  logic         evt_drop_ip0;
  logic         evt_drop_udp0;
  logic         evt_drop_bth0;
  logic         evt_drop_rh0;
  logic         evt_drop_short0;
  logic         evt_drop_disabled0;
  logic         evt_drop_sequence0;
  logic         evt_length_error0;
  logic         stage_valid0;
  logic [255:0] stage_data0;
  logic [7:0]   stage_flow0;
  logic [10:0]  stage_offset0;
  logic [1:0]   stage_format0;
  logic         stage_last0;
  logic         stage_error0;
  logic [5:0]   stage_byte_count0;
  logic         stage_credit0;

  rpa_port u_port0 (
    .clk_core          (core_clk),
    .rx_clk            (rx0_clk),
    .rst_core_n        (rst_core_n),
    .rx_rst_n          (rx0_rst_n),
    .rx_tdata          (rx0_tdata),
    .rx_tkeep          (rx0_tkeep),
    .rx_tlast          (rx0_tlast),
    .rx_tvalid         (rx0_tvalid),
    .rx_tready         (rx0_tready),
    .lkp_valid         (lkp_valid0),
    .lkp_flow          (lkp_flow0),
    .lkp_seq           (lkp_seq0),
    .lkp_format        (lkp_format0),
    .lkp_first         (lkp_first0),
    .lkp_last          (lkp_last0),
    .lkp_length        (lkp_length0),
    .rsp_valid         (rsp_valid0),
    .rsp_accept        (rsp_accept0),
    .rsp_offset        (rsp_offset0),
    .rsp_count         (rsp_count0),
    .rsp_bytes         (rsp_bytes0),
    .wb_valid          (wb_valid0),
    .wb_error          (wb_error0),
    .wb_flow           (wb_flow0),
    .wb_count          (wb_count0),
    .wb_bytes          (wb_bytes0),
    .word_valid        (word_valid0),
    .word_data         (word_data0),
    .word_flow         (word_flow0),
    .word_offset       (word_offset0),
    .word_format       (word_format0),
    .word_last         (word_last0),
    .word_error        (word_error0),
    .word_byte_count   (word_byte_count0),
    .word_credit       (word_credit0),
    .cfg_enable        (cfg_enable0),
    .cfg_opcode        (cfg_opcode),
    .cfg_opcode_load   (cfg_opcode_load),
    .tbl_ready         (tbl_ready0),
    .sts_idle          (sts_idle0),
    .evt_pkt_done      (evt_pkt_done0),
    .evt_drop_eth      (evt_drop_eth0),
    .evt_drop_ip       (evt_drop_ip0),
    .evt_drop_udp      (evt_drop_udp0),
    .evt_drop_bth      (evt_drop_bth0),
    .evt_drop_rh       (evt_drop_rh0),
    .evt_drop_short    (evt_drop_short0),
    .evt_drop_disabled (evt_drop_disabled0),
    .evt_drop_sequence (evt_drop_sequence0),
    .evt_length_error  (evt_length_error0),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:0]),
    .scan_out          (scan_out[7:0])
  );

  rpa_cluster u_cluster0 (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .enable_request      (port_enable_request[0]),
    .cfg_enable          (cfg_enable0),
    .tbl_ready           (tbl_ready0),
    .lkp_valid           (lkp_valid0),
    .lkp_flow            (lkp_flow0),
    .lkp_seq             (lkp_seq0),
    .lkp_format          (lkp_format0),
    .lkp_first           (lkp_first0),
    .lkp_last            (lkp_last0),
    .lkp_length          (lkp_length0),
    .rsp_valid           (rsp_valid0),
    .rsp_accept          (rsp_accept0),
    .rsp_offset          (rsp_offset0),
    .rsp_count           (rsp_count0),
    .rsp_bytes           (rsp_bytes0),
    .wb_valid            (wb_valid0),
    .wb_error            (wb_error0),
    .wb_flow             (wb_flow0),
    .wb_count            (wb_count0),
    .wb_bytes            (wb_bytes0),
    .word_valid          (word_valid0),
    .word_data           (word_data0),
    .word_flow           (word_flow0),
    .word_offset         (word_offset0),
    .word_format         (word_format0),
    .word_last           (word_last0),
    .word_error          (word_error0),
    .word_byte_count     (word_byte_count0),
    .word_credit         (word_credit0),
    .stage_valid         (stage_valid0),
    .stage_data          (stage_data0),
    .stage_flow          (stage_flow0),
    .stage_offset        (stage_offset0),
    .stage_format        (stage_format0),
    .stage_last          (stage_last0),
    .stage_error         (stage_error0),
    .stage_byte_count    (stage_byte_count0),
    .stage_credit        (stage_credit0),
    .sts_idle            (sts_idle0),
    .evt_pkt_done        (evt_pkt_done0),
    .evt_drop_eth        (evt_drop_eth0),
    .evt_drop_ip         (evt_drop_ip0),
    .evt_drop_udp        (evt_drop_udp0),
    .evt_drop_bth        (evt_drop_bth0),
    .evt_drop_rh         (evt_drop_rh0),
    .evt_drop_short      (evt_drop_short0),
    .evt_drop_disabled   (evt_drop_disabled0),
    .evt_drop_sequence   (evt_drop_sequence0),
    .evt_length_error    (evt_length_error0),
    .access_strobe       (access_strobe[0]),
    .access_counter      (access_counter),
    .access_write        (access_write),
    .access_index        (access_index),
    .access_data         (access_data),
    .access_done         (access_done[0]),
    .access_result       (access_result[0]),
    .clear_length_error  (clear_length_error[0]),
    .clear_sequence_drop (clear_sequence_drop[0]),
    .port_idle           (port_idle[0]),
    .flag_length_error   (irq_flags[0]),
    .flag_sequence_drop  (irq_flags[4])
  );

  assign port_ready[0] = tbl_ready0;
  assign port_enable[0] = cfg_enable0;

  link_edge u_edge0 (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .stage_valid      (stage_valid0),
    .stage_data       (stage_data0),
    .stage_flow       (stage_flow0),
    .stage_offset     (stage_offset0),
    .stage_format     (stage_format0),
    .stage_last       (stage_last0),
    .stage_error      (stage_error0),
    .stage_byte_count (stage_byte_count0),
    .stage_credit     (stage_credit0),
    .alu_valid        (alu0_valid),
    .alu_data         (alu0_data),
    .alu_flow         (alu0_flow),
    .alu_offset       (alu0_offset),
    .alu_format       (alu0_format),
    .alu_last         (alu0_last),
    .alu_error        (alu0_error),
    .alu_byte_count   (alu0_byte_count),
    .alu_credit       (alu0_credit)
  );

  // PORT 1
  logic         cfg_enable1;
  logic         tbl_ready1;
  logic         sts_idle1;
  logic         lkp_valid1;
  logic [7:0]   lkp_flow1;
  logic [15:0]  lkp_seq1;
  logic [1:0]   lkp_format1;
  logic         lkp_first1;
  logic         lkp_last1;
  logic [13:0]  lkp_length1;
  logic         rsp_valid1;
  logic         rsp_accept1;
  logic [15:0]  rsp_offset1;
  logic [4:0]   rsp_count1;
  logic [247:0] rsp_bytes1;
  logic         wb_valid1;
  logic         wb_error1;
  logic [7:0]   wb_flow1;
  logic [4:0]   wb_count1;
  logic [247:0] wb_bytes1;
  logic         word_valid1;
  logic [255:0] word_data1;
  logic [7:0]   word_flow1;
  logic [10:0]  word_offset1;
  logic [1:0]   word_format1;
  logic         word_last1;
  logic         word_error1;
  logic [5:0]   word_byte_count1;
  logic         word_credit1;
  logic         evt_pkt_done1;
  logic         evt_drop_eth1;
  logic         evt_drop_ip1;
  logic         evt_drop_udp1;
  logic         evt_drop_bth1;
  logic         evt_drop_rh1;
  logic         evt_drop_short1;
  logic         evt_drop_disabled1;
  logic         evt_drop_sequence1;
  logic         evt_length_error1;
  logic         stage_valid1;
  logic [255:0] stage_data1;
  logic [7:0]   stage_flow1;
  logic [10:0]  stage_offset1;
  logic [1:0]   stage_format1;
  logic         stage_last1;
  logic         stage_error1;
  logic [5:0]   stage_byte_count1;
  logic         stage_credit1;

  rpa_port u_port1 (
    .clk_core          (core_clk),
    .rx_clk            (rx1_clk),
    .rst_core_n        (rst_core_n),
    .rx_rst_n          (rx1_rst_n),
    .rx_tdata          (rx1_tdata),
    .rx_tkeep          (rx1_tkeep),
    .rx_tlast          (rx1_tlast),
    .rx_tvalid         (rx1_tvalid),
    .rx_tready         (rx1_tready),
    .lkp_valid         (lkp_valid1),
    .lkp_flow          (lkp_flow1),
    .lkp_seq           (lkp_seq1),
    .lkp_format        (lkp_format1),
    .lkp_first         (lkp_first1),
    .lkp_last          (lkp_last1),
    .lkp_length        (lkp_length1),
    .rsp_valid         (rsp_valid1),
    .rsp_accept        (rsp_accept1),
    .rsp_offset        (rsp_offset1),
    .rsp_count         (rsp_count1),
    .rsp_bytes         (rsp_bytes1),
    .wb_valid          (wb_valid1),
    .wb_error          (wb_error1),
    .wb_flow           (wb_flow1),
    .wb_count          (wb_count1),
    .wb_bytes          (wb_bytes1),
    .word_valid        (word_valid1),
    .word_data         (word_data1),
    .word_flow         (word_flow1),
    .word_offset       (word_offset1),
    .word_format       (word_format1),
    .word_last         (word_last1),
    .word_error        (word_error1),
    .word_byte_count   (word_byte_count1),
    .word_credit       (word_credit1),
    .cfg_enable        (cfg_enable1),
    .cfg_opcode        (cfg_opcode),
    .cfg_opcode_load   (cfg_opcode_load),
    .tbl_ready         (tbl_ready1),
    .sts_idle          (sts_idle1),
    .evt_pkt_done      (evt_pkt_done1),
    .evt_drop_eth      (evt_drop_eth1),
    .evt_drop_ip       (evt_drop_ip1),
    .evt_drop_udp      (evt_drop_udp1),
    .evt_drop_bth      (evt_drop_bth1),
    .evt_drop_rh       (evt_drop_rh1),
    .evt_drop_short    (evt_drop_short1),
    .evt_drop_disabled (evt_drop_disabled1),
    .evt_drop_sequence (evt_drop_sequence1),
    .evt_length_error  (evt_length_error1),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:8]),
    .scan_out          (scan_out[15:8])
  );

  rpa_cluster u_cluster1 (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .enable_request      (port_enable_request[1]),
    .cfg_enable          (cfg_enable1),
    .tbl_ready           (tbl_ready1),
    .lkp_valid           (lkp_valid1),
    .lkp_flow            (lkp_flow1),
    .lkp_seq             (lkp_seq1),
    .lkp_format          (lkp_format1),
    .lkp_first           (lkp_first1),
    .lkp_last            (lkp_last1),
    .lkp_length          (lkp_length1),
    .rsp_valid           (rsp_valid1),
    .rsp_accept          (rsp_accept1),
    .rsp_offset          (rsp_offset1),
    .rsp_count           (rsp_count1),
    .rsp_bytes           (rsp_bytes1),
    .wb_valid            (wb_valid1),
    .wb_error            (wb_error1),
    .wb_flow             (wb_flow1),
    .wb_count            (wb_count1),
    .wb_bytes            (wb_bytes1),
    .word_valid          (word_valid1),
    .word_data           (word_data1),
    .word_flow           (word_flow1),
    .word_offset         (word_offset1),
    .word_format         (word_format1),
    .word_last           (word_last1),
    .word_error          (word_error1),
    .word_byte_count     (word_byte_count1),
    .word_credit         (word_credit1),
    .stage_valid         (stage_valid1),
    .stage_data          (stage_data1),
    .stage_flow          (stage_flow1),
    .stage_offset        (stage_offset1),
    .stage_format        (stage_format1),
    .stage_last          (stage_last1),
    .stage_error         (stage_error1),
    .stage_byte_count    (stage_byte_count1),
    .stage_credit        (stage_credit1),
    .sts_idle            (sts_idle1),
    .evt_pkt_done        (evt_pkt_done1),
    .evt_drop_eth        (evt_drop_eth1),
    .evt_drop_ip         (evt_drop_ip1),
    .evt_drop_udp        (evt_drop_udp1),
    .evt_drop_bth        (evt_drop_bth1),
    .evt_drop_rh         (evt_drop_rh1),
    .evt_drop_short      (evt_drop_short1),
    .evt_drop_disabled   (evt_drop_disabled1),
    .evt_drop_sequence   (evt_drop_sequence1),
    .evt_length_error    (evt_length_error1),
    .access_strobe       (access_strobe[1]),
    .access_counter      (access_counter),
    .access_write        (access_write),
    .access_index        (access_index),
    .access_data         (access_data),
    .access_done         (access_done[1]),
    .access_result       (access_result[1]),
    .clear_length_error  (clear_length_error[1]),
    .clear_sequence_drop (clear_sequence_drop[1]),
    .port_idle           (port_idle[1]),
    .flag_length_error   (irq_flags[1]),
    .flag_sequence_drop  (irq_flags[5])
  );

  assign port_ready[1] = tbl_ready1;
  assign port_enable[1] = cfg_enable1;

  link_edge u_edge1 (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .stage_valid      (stage_valid1),
    .stage_data       (stage_data1),
    .stage_flow       (stage_flow1),
    .stage_offset     (stage_offset1),
    .stage_format     (stage_format1),
    .stage_last       (stage_last1),
    .stage_error      (stage_error1),
    .stage_byte_count (stage_byte_count1),
    .stage_credit     (stage_credit1),
    .alu_valid        (alu1_valid),
    .alu_data         (alu1_data),
    .alu_flow         (alu1_flow),
    .alu_offset       (alu1_offset),
    .alu_format       (alu1_format),
    .alu_last         (alu1_last),
    .alu_error        (alu1_error),
    .alu_byte_count   (alu1_byte_count),
    .alu_credit       (alu1_credit)
  );

  // PORT 2
  logic         cfg_enable2;
  logic         tbl_ready2;
  logic         sts_idle2;
  logic         lkp_valid2;
  logic [7:0]   lkp_flow2;
  logic [15:0]  lkp_seq2;
  logic [1:0]   lkp_format2;
  logic         lkp_first2;
  logic         lkp_last2;
  logic [13:0]  lkp_length2;
  logic         rsp_valid2;
  logic         rsp_accept2;
  logic [15:0]  rsp_offset2;
  logic [4:0]   rsp_count2;
  logic [247:0] rsp_bytes2;
  logic         wb_valid2;
  logic         wb_error2;
  logic [7:0]   wb_flow2;
  logic [4:0]   wb_count2;
  logic [247:0] wb_bytes2;
  logic         word_valid2;
  logic [255:0] word_data2;
  logic [7:0]   word_flow2;
  logic [10:0]  word_offset2;
  logic [1:0]   word_format2;
  logic         word_last2;
  logic         word_error2;
  logic [5:0]   word_byte_count2;
  logic         word_credit2;
  logic         evt_pkt_done2;
  logic         evt_drop_eth2;
  logic         evt_drop_ip2;
  logic         evt_drop_udp2;
  logic         evt_drop_bth2;
  logic         evt_drop_rh2;
  logic         evt_drop_short2;
  logic         evt_drop_disabled2;
  logic         evt_drop_sequence2;
  logic         evt_length_error2;
  logic         stage_valid2;
  logic [255:0] stage_data2;
  logic [7:0]   stage_flow2;
  logic [10:0]  stage_offset2;
  logic [1:0]   stage_format2;
  logic         stage_last2;
  logic         stage_error2;
  logic [5:0]   stage_byte_count2;
  logic         stage_credit2;

  rpa_port u_port2 (
    .clk_core          (core_clk),
    .rx_clk            (rx2_clk),
    .rst_core_n        (rst_core_n),
    .rx_rst_n          (rx2_rst_n),
    .rx_tdata          (rx2_tdata),
    .rx_tkeep          (rx2_tkeep),
    .rx_tlast          (rx2_tlast),
    .rx_tvalid         (rx2_tvalid),
    .rx_tready         (rx2_tready),
    .lkp_valid         (lkp_valid2),
    .lkp_flow          (lkp_flow2),
    .lkp_seq           (lkp_seq2),
    .lkp_format        (lkp_format2),
    .lkp_first         (lkp_first2),
    .lkp_last          (lkp_last2),
    .lkp_length        (lkp_length2),
    .rsp_valid         (rsp_valid2),
    .rsp_accept        (rsp_accept2),
    .rsp_offset        (rsp_offset2),
    .rsp_count         (rsp_count2),
    .rsp_bytes         (rsp_bytes2),
    .wb_valid          (wb_valid2),
    .wb_error          (wb_error2),
    .wb_flow           (wb_flow2),
    .wb_count          (wb_count2),
    .wb_bytes          (wb_bytes2),
    .word_valid        (word_valid2),
    .word_data         (word_data2),
    .word_flow         (word_flow2),
    .word_offset       (word_offset2),
    .word_format       (word_format2),
    .word_last         (word_last2),
    .word_error        (word_error2),
    .word_byte_count   (word_byte_count2),
    .word_credit       (word_credit2),
    .cfg_enable        (cfg_enable2),
    .cfg_opcode        (cfg_opcode),
    .cfg_opcode_load   (cfg_opcode_load),
    .tbl_ready         (tbl_ready2),
    .sts_idle          (sts_idle2),
    .evt_pkt_done      (evt_pkt_done2),
    .evt_drop_eth      (evt_drop_eth2),
    .evt_drop_ip       (evt_drop_ip2),
    .evt_drop_udp      (evt_drop_udp2),
    .evt_drop_bth      (evt_drop_bth2),
    .evt_drop_rh       (evt_drop_rh2),
    .evt_drop_short    (evt_drop_short2),
    .evt_drop_disabled (evt_drop_disabled2),
    .evt_drop_sequence (evt_drop_sequence2),
    .evt_length_error  (evt_length_error2),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[23:16]),
    .scan_out          (scan_out[23:16])
  );

  rpa_cluster u_cluster2 (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .enable_request      (port_enable_request[2]),
    .cfg_enable          (cfg_enable2),
    .tbl_ready           (tbl_ready2),
    .lkp_valid           (lkp_valid2),
    .lkp_flow            (lkp_flow2),
    .lkp_seq             (lkp_seq2),
    .lkp_format          (lkp_format2),
    .lkp_first           (lkp_first2),
    .lkp_last            (lkp_last2),
    .lkp_length          (lkp_length2),
    .rsp_valid           (rsp_valid2),
    .rsp_accept          (rsp_accept2),
    .rsp_offset          (rsp_offset2),
    .rsp_count           (rsp_count2),
    .rsp_bytes           (rsp_bytes2),
    .wb_valid            (wb_valid2),
    .wb_error            (wb_error2),
    .wb_flow             (wb_flow2),
    .wb_count            (wb_count2),
    .wb_bytes            (wb_bytes2),
    .word_valid          (word_valid2),
    .word_data           (word_data2),
    .word_flow           (word_flow2),
    .word_offset         (word_offset2),
    .word_format         (word_format2),
    .word_last           (word_last2),
    .word_error          (word_error2),
    .word_byte_count     (word_byte_count2),
    .word_credit         (word_credit2),
    .stage_valid         (stage_valid2),
    .stage_data          (stage_data2),
    .stage_flow          (stage_flow2),
    .stage_offset        (stage_offset2),
    .stage_format        (stage_format2),
    .stage_last          (stage_last2),
    .stage_error         (stage_error2),
    .stage_byte_count    (stage_byte_count2),
    .stage_credit        (stage_credit2),
    .sts_idle            (sts_idle2),
    .evt_pkt_done        (evt_pkt_done2),
    .evt_drop_eth        (evt_drop_eth2),
    .evt_drop_ip         (evt_drop_ip2),
    .evt_drop_udp        (evt_drop_udp2),
    .evt_drop_bth        (evt_drop_bth2),
    .evt_drop_rh         (evt_drop_rh2),
    .evt_drop_short      (evt_drop_short2),
    .evt_drop_disabled   (evt_drop_disabled2),
    .evt_drop_sequence   (evt_drop_sequence2),
    .evt_length_error    (evt_length_error2),
    .access_strobe       (access_strobe[2]),
    .access_counter      (access_counter),
    .access_write        (access_write),
    .access_index        (access_index),
    .access_data         (access_data),
    .access_done         (access_done[2]),
    .access_result       (access_result[2]),
    .clear_length_error  (clear_length_error[2]),
    .clear_sequence_drop (clear_sequence_drop[2]),
    .port_idle           (port_idle[2]),
    .flag_length_error   (irq_flags[2]),
    .flag_sequence_drop  (irq_flags[6])
  );

  assign port_ready[2] = tbl_ready2;
  assign port_enable[2] = cfg_enable2;

  link_edge u_edge2 (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .stage_valid      (stage_valid2),
    .stage_data       (stage_data2),
    .stage_flow       (stage_flow2),
    .stage_offset     (stage_offset2),
    .stage_format     (stage_format2),
    .stage_last       (stage_last2),
    .stage_error      (stage_error2),
    .stage_byte_count (stage_byte_count2),
    .stage_credit     (stage_credit2),
    .alu_valid        (alu2_valid),
    .alu_data         (alu2_data),
    .alu_flow         (alu2_flow),
    .alu_offset       (alu2_offset),
    .alu_format       (alu2_format),
    .alu_last         (alu2_last),
    .alu_error        (alu2_error),
    .alu_byte_count   (alu2_byte_count),
    .alu_credit       (alu2_credit)
  );

  // PORT 3
  logic         cfg_enable3;
  logic         tbl_ready3;
  logic         sts_idle3;
  logic         lkp_valid3;
  logic [7:0]   lkp_flow3;
  logic [15:0]  lkp_seq3;
  logic [1:0]   lkp_format3;
  logic         lkp_first3;
  logic         lkp_last3;
  logic [13:0]  lkp_length3;
  logic         rsp_valid3;
  logic         rsp_accept3;
  logic [15:0]  rsp_offset3;
  logic [4:0]   rsp_count3;
  logic [247:0] rsp_bytes3;
  logic         wb_valid3;
  logic         wb_error3;
  logic [7:0]   wb_flow3;
  logic [4:0]   wb_count3;
  logic [247:0] wb_bytes3;
  logic         word_valid3;
  logic [255:0] word_data3;
  logic [7:0]   word_flow3;
  logic [10:0]  word_offset3;
  logic [1:0]   word_format3;
  logic         word_last3;
  logic         word_error3;
  logic [5:0]   word_byte_count3;
  logic         word_credit3;
  logic         evt_pkt_done3;
  logic         evt_drop_eth3;
  logic         evt_drop_ip3;
  logic         evt_drop_udp3;
  logic         evt_drop_bth3;
  logic         evt_drop_rh3;
  logic         evt_drop_short3;
  logic         evt_drop_disabled3;
  logic         evt_drop_sequence3;
  logic         evt_length_error3;
  logic         stage_valid3;
  logic [255:0] stage_data3;
  logic [7:0]   stage_flow3;
  logic [10:0]  stage_offset3;
  logic [1:0]   stage_format3;
  logic         stage_last3;
  logic         stage_error3;
  logic [5:0]   stage_byte_count3;
  logic         stage_credit3;

  rpa_port u_port3 (
    .clk_core          (core_clk),
    .rx_clk            (rx3_clk),
    .rst_core_n        (rst_core_n),
    .rx_rst_n          (rx3_rst_n),
    .rx_tdata          (rx3_tdata),
    .rx_tkeep          (rx3_tkeep),
    .rx_tlast          (rx3_tlast),
    .rx_tvalid         (rx3_tvalid),
    .rx_tready         (rx3_tready),
    .lkp_valid         (lkp_valid3),
    .lkp_flow          (lkp_flow3),
    .lkp_seq           (lkp_seq3),
    .lkp_format        (lkp_format3),
    .lkp_first         (lkp_first3),
    .lkp_last          (lkp_last3),
    .lkp_length        (lkp_length3),
    .rsp_valid         (rsp_valid3),
    .rsp_accept        (rsp_accept3),
    .rsp_offset        (rsp_offset3),
    .rsp_count         (rsp_count3),
    .rsp_bytes         (rsp_bytes3),
    .wb_valid          (wb_valid3),
    .wb_error          (wb_error3),
    .wb_flow           (wb_flow3),
    .wb_count          (wb_count3),
    .wb_bytes          (wb_bytes3),
    .word_valid        (word_valid3),
    .word_data         (word_data3),
    .word_flow         (word_flow3),
    .word_offset       (word_offset3),
    .word_format       (word_format3),
    .word_last         (word_last3),
    .word_error        (word_error3),
    .word_byte_count   (word_byte_count3),
    .word_credit       (word_credit3),
    .cfg_enable        (cfg_enable3),
    .cfg_opcode        (cfg_opcode),
    .cfg_opcode_load   (cfg_opcode_load),
    .tbl_ready         (tbl_ready3),
    .sts_idle          (sts_idle3),
    .evt_pkt_done      (evt_pkt_done3),
    .evt_drop_eth      (evt_drop_eth3),
    .evt_drop_ip       (evt_drop_ip3),
    .evt_drop_udp      (evt_drop_udp3),
    .evt_drop_bth      (evt_drop_bth3),
    .evt_drop_rh       (evt_drop_rh3),
    .evt_drop_short    (evt_drop_short3),
    .evt_drop_disabled (evt_drop_disabled3),
    .evt_drop_sequence (evt_drop_sequence3),
    .evt_length_error  (evt_length_error3),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[31:24]),
    .scan_out          (scan_out[31:24])
  );

  rpa_cluster u_cluster3 (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .enable_request      (port_enable_request[3]),
    .cfg_enable          (cfg_enable3),
    .tbl_ready           (tbl_ready3),
    .lkp_valid           (lkp_valid3),
    .lkp_flow            (lkp_flow3),
    .lkp_seq             (lkp_seq3),
    .lkp_format          (lkp_format3),
    .lkp_first           (lkp_first3),
    .lkp_last            (lkp_last3),
    .lkp_length          (lkp_length3),
    .rsp_valid           (rsp_valid3),
    .rsp_accept          (rsp_accept3),
    .rsp_offset          (rsp_offset3),
    .rsp_count           (rsp_count3),
    .rsp_bytes           (rsp_bytes3),
    .wb_valid            (wb_valid3),
    .wb_error            (wb_error3),
    .wb_flow             (wb_flow3),
    .wb_count            (wb_count3),
    .wb_bytes            (wb_bytes3),
    .word_valid          (word_valid3),
    .word_data           (word_data3),
    .word_flow           (word_flow3),
    .word_offset         (word_offset3),
    .word_format         (word_format3),
    .word_last           (word_last3),
    .word_error          (word_error3),
    .word_byte_count     (word_byte_count3),
    .word_credit         (word_credit3),
    .stage_valid         (stage_valid3),
    .stage_data          (stage_data3),
    .stage_flow          (stage_flow3),
    .stage_offset        (stage_offset3),
    .stage_format        (stage_format3),
    .stage_last          (stage_last3),
    .stage_error         (stage_error3),
    .stage_byte_count    (stage_byte_count3),
    .stage_credit        (stage_credit3),
    .sts_idle            (sts_idle3),
    .evt_pkt_done        (evt_pkt_done3),
    .evt_drop_eth        (evt_drop_eth3),
    .evt_drop_ip         (evt_drop_ip3),
    .evt_drop_udp        (evt_drop_udp3),
    .evt_drop_bth        (evt_drop_bth3),
    .evt_drop_rh         (evt_drop_rh3),
    .evt_drop_short      (evt_drop_short3),
    .evt_drop_disabled   (evt_drop_disabled3),
    .evt_drop_sequence   (evt_drop_sequence3),
    .evt_length_error    (evt_length_error3),
    .access_strobe       (access_strobe[3]),
    .access_counter      (access_counter),
    .access_write        (access_write),
    .access_index        (access_index),
    .access_data         (access_data),
    .access_done         (access_done[3]),
    .access_result       (access_result[3]),
    .clear_length_error  (clear_length_error[3]),
    .clear_sequence_drop (clear_sequence_drop[3]),
    .port_idle           (port_idle[3]),
    .flag_length_error   (irq_flags[3]),
    .flag_sequence_drop  (irq_flags[7])
  );

  assign port_ready[3] = tbl_ready3;
  assign port_enable[3] = cfg_enable3;

  link_edge u_edge3 (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .stage_valid      (stage_valid3),
    .stage_data       (stage_data3),
    .stage_flow       (stage_flow3),
    .stage_offset     (stage_offset3),
    .stage_format     (stage_format3),
    .stage_last       (stage_last3),
    .stage_error      (stage_error3),
    .stage_byte_count (stage_byte_count3),
    .stage_credit     (stage_credit3),
    .alu_valid        (alu3_valid),
    .alu_data         (alu3_data),
    .alu_flow         (alu3_flow),
    .alu_offset       (alu3_offset),
    .alu_format       (alu3_format),
    .alu_last         (alu3_last),
    .alu_error        (alu3_error),
    .alu_byte_count   (alu3_byte_count),
    .alu_credit       (alu3_credit)
  );

endmodule
