// APB register file and the pclk side of the core access handshake.
module apb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // APB
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // CONFIGURATION
  output logic [3:0]  cfg_enable,
  output logic [7:0]  cfg_opcode,
  output logic        cfg_opcode_load,    // high while cfg_opcode holds its value

  // CORE ACCESS
  output logic        request,
  output logic [1:0]  command_kind,
  output logic [1:0]  command_port,
  output logic [7:0]  command_index,
  output logic        command_write,
  output logic [33:0] command_data,
  input  logic        acknowledge,        // clk_core domain
  input  logic        result_error,       // held while acknowledge is high
  input  logic [33:0] result_data,

  // CORE STATUS
  input  logic [3:0]  port_ready,         // clk_core domain
  input  logic [3:0]  port_idle,          // clk_core domain
  input  logic [7:0]  irq_flags           // clk_core domain
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_OPCODE = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDR_ACC_CMD = 12'h020;
  localparam logic [11:0] ADDR_ACC_DATA0 = 12'h024;
  localparam logic [11:0] ADDR_ACC_DATA1 = 12'h028;
  localparam logic [23:0] BLOCK_ID_BASE = 24'h52_5041;  // ID bits 31 to 8
  localparam logic [7:0] REVISION = 8'h03;

  localparam logic [1:0] KIND_TABLE = 2'd0;
  localparam logic [1:0] KIND_COUNTER = 2'd1;
  localparam logic [1:0] KIND_CLEAR = 2'd2;

  typedef enum logic [1:0] {
    IDLE,
    LAUNCH,
    WAIT
  } state_t;

  // CORE SYNCHRONIZERS
  logic       acknowledge_seen;
  logic [3:0] ready_seen;
  logic [3:0] idle_seen;
  logic [7:0] flags_seen;

  rpa_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk     (clk),
    .clear_n (1'b1),
    .d       (acknowledge),
    .q       (acknowledge_seen)
  );

  rpa_sync #(.WIDTH(16)) u_status_sync (
    .clk     (clk),
    .clear_n (1'b1),
    .d       ({irq_flags, port_ready, port_idle}),
    .q       ({flags_seen, ready_seen, idle_seen})
  );

  // REVISION
  logic [7:0] revision;

  rpa_revision #(.VALUE(REVISION)) u_revision (
    .revision (revision)
  );

  // REGISTERS
  logic [7:0]  irq_enable;
  logic [31:0] access_data0;
  logic [1:0]  access_data1;
  logic [31:0] read_value;
  logic        mapped;

  always_comb begin
    mapped = 1'b1;
    read_value = 32'd0;
    case (apb_paddr)
      ADDR_ID: read_value = {BLOCK_ID_BASE, revision};
      ADDR_CTRL: read_value = {28'd0, cfg_enable};
      ADDR_OPCODE: read_value = {24'd0, cfg_opcode};
      ADDR_STATUS: read_value = {24'd0, ready_seen, idle_seen};
      ADDR_IRQ_STATUS: read_value = {24'd0, flags_seen};
      ADDR_IRQ_ENABLE: read_value = {24'd0, irq_enable};
      ADDR_ACC_CMD: read_value = 32'd0;
      ADDR_ACC_DATA0: read_value = access_data0;
      ADDR_ACC_DATA1: read_value = {30'd0, access_data1};
      default: mapped = 1'b0;
    endcase
  end

  // ACCESS COMMAND DECODE
  logic [1:0] new_kind;
  logic [1:0] new_port;
  logic [7:0] new_index;
  logic       new_write;
  logic       command_refused;
  logic       starts_command;
  logic       starts_clear;
  logic       port_ready_seen;

  assign new_kind = apb_pwdata[14:13];
  assign new_port = apb_pwdata[9:8];
  assign new_index = apb_pwdata[7:0];
  assign new_write = apb_pwdata[12];
  assign command_refused = new_kind[1] || (new_kind == KIND_COUNTER && (new_write || new_index > 8'd9)) || !ready_seen[new_port];
  assign starts_command = apb_pwrite && apb_paddr == ADDR_ACC_CMD;
  assign starts_clear = apb_pwrite && apb_paddr == ADDR_IRQ_STATUS;
  assign port_ready_seen = command_kind == KIND_CLEAR ? &ready_seen : ready_seen[command_port];

  // TRANSFER SEQUENCE
  // A transfer is taken in its setup phase, so that simple registers answer
  // without wait states, or in its access phase when it began during reset.
  // An access to the core holds pready low until the acknowledge returns, or
  // until the port is seen in reset, which abandons the request.
  state_t state;
  logic   transfer_start;
  logic   transfer_done;

  assign transfer_start = state == IDLE && apb_psel && !apb_pready;
  assign transfer_done = apb_psel && apb_penable && apb_pready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      case (state)
        IDLE: begin
          if (transfer_start && starts_command) begin
            if (command_refused) begin
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
            end else begin
              state <= LAUNCH;
            end
          end else if (transfer_start && starts_clear) begin
            if (!(&ready_seen)) begin
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
            end else begin
              state <= LAUNCH;
            end
          end else if (transfer_start) begin
            apb_pready <= 1'b1;
            apb_pslverr <= !mapped;
            apb_prdata <= apb_pwrite ? 32'd0 : read_value;
          end
        end
        LAUNCH: begin
          if (!acknowledge_seen) begin
            state <= WAIT;
            request <= 1'b1;
          end
        end
        WAIT: begin
          if (acknowledge_seen) begin
            state <= IDLE;
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= result_error;
          end else if (!port_ready_seen) begin
            state <= IDLE;
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // COMMAND BUNDLE
  // Not reset, so that a request in flight at presetn keeps stable data
  // while the core side completes it.
  logic command_clk;

  rpa_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (transfer_start && (starts_command || starts_clear)),
    .scan_en   (scan_en),
    .clk_gated (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (starts_command) begin
      command_kind <= new_kind;
      command_port <= new_port;
      command_index <= new_index;
      command_write <= new_write;
      command_data <= {access_data1, access_data0};
    end else begin
      command_kind <= KIND_CLEAR;
      command_port <= 2'd0;
      command_index <= 8'd0;
      command_write <= 1'b1;
      command_data <= {26'd0, apb_pwdata[7:0] & {8{apb_pstrb[0]}}};
    end
  end

  // REGISTER WRITES
  logic read_returned;

  assign read_returned = state == WAIT && acknowledge_seen && !result_error && !command_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= 4'd0;
      if (!cfg_opcode_load) begin
        cfg_opcode <= 8'd0;
      end
      irq_enable <= 8'd0;
      access_data0 <= 32'd0;
      access_data1 <= 2'd0;
    end else if (read_returned) begin
      access_data0 <= result_data[31:0];
      if (command_kind == KIND_TABLE) begin
        access_data1 <= result_data[33:32];
      end
    end else if (transfer_done && apb_pwrite) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (apb_pstrb[lane] && apb_paddr == ADDR_ACC_DATA0) begin
          access_data0[8*lane +: 8] <= apb_pwdata[8*lane +: 8];
        end
      end
      if (apb_pstrb[0] && apb_paddr == ADDR_CTRL) begin
        cfg_enable <= apb_pwdata[3:0];
      end
      if (apb_pstrb[0] && apb_paddr == ADDR_OPCODE) begin
        cfg_opcode <= apb_pwdata[7:0];
      end
      if (apb_pstrb[0] && apb_paddr == ADDR_IRQ_ENABLE) begin
        irq_enable <= apb_pwdata[7:0];
      end
      if (apb_pstrb[0] && apb_paddr == ADDR_ACC_DATA1) begin
        access_data1 <= apb_pwdata[1:0];
      end
    end
  end

  // OPCODE LOAD LEVEL
  // Each port loads its opcode copy only while this level, synchronized into
  // clk_core, is high. It falls at the edge after which a transfer to OPCODE
  // is selected, a pclk cycle or more before the write lands, and rises a
  // pclk cycle after the transfer has left. A reset lowers it at its first
  // edge and clears OPCODE from the next, which the reset synchronizer's two
  // edges in reset allow.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_opcode_load <= 1'b0;
    end else begin
      cfg_opcode_load <= !(apb_psel && apb_pwrite && apb_paddr == ADDR_OPCODE);
    end
  end

  opcode_changes_while_load_low : assert property (@(posedge clk)
    $changed(cfg_opcode) |-> !cfg_opcode_load && !$past(cfg_opcode_load));

  // INTERRUPT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apb_irq <= 1'b0;
    end else begin
      apb_irq <= |(flags_seen & irq_enable);
    end
  end

endmodule
