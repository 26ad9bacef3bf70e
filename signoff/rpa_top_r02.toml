include = ["signoff/rpa_top.limits.toml", "signoff/rpa_top.bumps.toml"]
design = "designs/rpa_top_r02.json"
patience = 4

# Revision 0x02 of the top, made in metal and via layers on the base layers of
# release 1.1, with the partitions of release 1.1.
[vars]
partition_slow = "build/layout/rpa_port/rpa_port_SS.lib"
partition_typical = "build/layout/rpa_port/rpa_port_TT.lib"
partition_fast = "build/layout/rpa_port/rpa_port_FF.lib"
partition_report = "build/signoff/rpa_port/report.json"
partition_lef = "build/layout/rpa_port/rpa_port_final.lef"

[files]
synth = "build/synth/rpa_top_r02/synth.v"
def = "build/layout/rpa_top_r02/final.def"
gds = "build/layout/rpa_top_r02/final.gds"

# The change is drawn on M1, V1, M2, V2 and M3 alone: V1 with its M1 landing
# reaches the spare and register pins, and M2 and M3 carry the wires. Every
# layer above them is held as release 1.1 left it.
[frozen]
start = "build/layout/rpa_top/final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "revision 0x02 rewires spare cells and flips two revision bits in metal: M1 and V1 for pin access, M2 and M3 with V2 for the wires, so five masks change and the rest stay"

[[mode]]
name = "func"
sdc = ["constraints/rpa_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpa_top/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "rpa_port"
lef = "$partition_lef"
gds = "build/layout/rpa_port/final.gds"
lib = { slow = "$partition_slow", typical = "$partition_typical", fast = "$partition_fast" }
report = "$partition_report"

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
uncertainty_ns = [0.010, 0.100]

[[timing.port]]
name = "rx*_tready"
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "rx*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "presetn"
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_apb_core.acknowledge", "u_apb_regs.cfg_enable", "u_cluster*.port_idle", "u_cluster*.u_flow_table.table_ready", "u_cluster*.u_event_counters.flag_length_error", "u_cluster*.u_event_counters.flag_sequence_drop"]
to = ["u_apb_core.u_request_sync.stage1", "u_apb_regs.u_acknowledge_sync.stage1", "u_cluster*.u_enable_sync.stage1", "u_apb_regs.u_status_sync.stage1"]
reason = "the APB handshake, the port enables and the status and interrupt flags, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.command_*"]
reason = "command bundle, held while the request is high and read on clk_core only after the request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_core.result_*"]
reason = "result bundle, held while the acknowledge is high and read on pclk only after the acknowledge has passed its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "presetn"]
to = ["u_core_reset_sync.u_sync.stage1", "u_core_reset_sync.u_sync.stage2", "u_apb_reset_sync.u_sync.stage1", "u_apb_reset_sync.u_sync.stage2"]
modes = ["func"]
reason = "asynchronous resets of the top's own clocks, each released through a reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rx*_rst_n", "u_cluster*.u_flow_table.table_ready"]
to = ["u_port*.rst_core_n", "u_port*.rx_rst_n", "u_port*.tbl_ready"]
modes = ["func"]
reason = "partition inputs that each partition synchronizes inside, where its own sign-off checks the crossing"

[[crossing]]
scheme = "static"
from = ["u_apb_regs.cfg_opcode"]
to = ["u_port*.cfg_opcode"]
reason = "opcode register, written only while every port is disabled and idle"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_port*.scan_in"]
modes = ["func"]
reason = "scan inputs, which reach only scan inputs of flops that no flop selects while scan_en is 0"

[[rebuilt]]
committed = "handoff/rpa_top_r02/*.sdc"
built = "build/handoff/rpa_top_r02/*.sdc"
