include = ["signoff/rpa_top.limits.toml", "signoff/rpa_top.bumps.toml"]
design = "design.json"
patience = 4

# Early runs before the partition is routed point these at its placed views.
[vars]
partition_slow = "build/layout/rpa_port/rpa_port_SS.lib"
partition_typical = "build/layout/rpa_port/rpa_port_TT.lib"
partition_fast = "build/layout/rpa_port/rpa_port_FF.lib"
partition_report = "build/signoff/rpa_port/report.json"
partition_lef = "build/layout/rpa_port/rpa_port_final.lef"

[files]
synth = "build/synth/rpa_top/synth.v"
def = "build/layout/rpa_top/final.def"
gds = "build/layout/rpa_top/final.gds"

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
from = ["rst_core_n", "rx*_rst_n", "u_cluster*.u_flow_table.table_ready", "u_apb_regs.cfg_opcode_load"]
to = ["u_port*.rst_core_n", "u_port*.rx_rst_n", "u_port*.tbl_ready", "u_port*.cfg_opcode_load"]
modes = ["func"]
reason = "partition inputs that each partition synchronizes inside, where its own sign-off checks the crossing"

[[crossing]]
scheme = "other"
from = ["u_apb_regs.cfg_opcode"]
to = ["u_port*.cfg_opcode"]
reason = "opcode register into each partition's opcode sample, which reaches the partition's copy only if the partition's synchronized cfg_opcode_load shows the level high at the sample's edge. The partition's own sign-off lists the crossing"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_port*.scan_in"]
modes = ["func"]
reason = "scan inputs, which reach only scan inputs of flops that no flop selects while scan_en is 0"

[[rebuilt]]
committed = "handoff/rpa_top/rpa_top.lef"
built = "build/handoff/rpa_top/rpa_top.lef"

[[rebuilt]]
committed = "handoff/rpa_top/*.sdc"
built = "build/handoff/rpa_top/*.sdc"
