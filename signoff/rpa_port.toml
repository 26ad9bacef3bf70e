include = "signoff/rpa_port.limits.toml"
design = "designs/rpa_port.json"

[files]
synth = "build/synth/rpa_port/synth.v"
def = "build/layout/rpa_port/final.def"
gds = "build/layout/rpa_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rpa_port/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpa_port/shift.sdc"]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
uncertainty_ns = [0.010, 0.100]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[extra_bench]]
top = "rpa_port_tb"
files = ["tb/rpa_port_tb.sv"]
plusargs = [
  "+seed=1 +packets=3000",
  "+seed=2 +packets=3000 +flows=2 +errors=80",
  "+seed=3 +packets=2000 +small +flows=3 +round_robin +credit_stall=20 +errors=60",
  "+seed=4 +packets=2000 +minimum +flows=4 +round_robin +errors=0",
  "+seed=5 +packets=2000 +small +flows=1 +errors=40",
  "+seed=6 +opcode_reset",
  "+seed=7 +opcode_pause",
]

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.read_gray", "u_rx_fifo.write_gray"]
reason = "Gray-coded FIFO pointers, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_enable"]
to = ["u_enable_sync.stage1"]
reason = "port enable from the APB clock at the top, into a two-flop synchronizer on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["tbl_ready"]
to = ["u_rx_fifo.u_table_ready_sync.stage1"]
reason = "table-ready flag from clk_core at the top, into a two-flop synchronizer on rx_clk"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rx_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through a reset synchronizer in every clock that it clears"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.g_entry[*].row_value"]
reason = "FIFO rows written on rx_clk and read on clk_core only after the write pointer has passed its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_opcode_load"]
to = ["u_opcode_load_sync.stage1"]
reason = "opcode load level from the APB clock at the top, into a two-flop synchronizer on clk_core"

[[crossing]]
scheme = "other"
from = ["cfg_opcode"]
reason = "opcode from the APB clock at the top, which changes only while the load level is low, with a pclk cycle on each side. It is sampled at every edge, alongside the first stage of the level's synchronizer, and a sample reaches the port's copy two edges later only if the synchronizer output shows the level high at that edge, and only in a core reset or while the port is disabled and idle. The sample register itself has no enable, so the scheme is other. The assertion opcode_settled_at_load checks the pairing in the benches"

[[allow]]
what = "unread_input"
names = ["rsp_offset[0]", "rsp_offset[1]", "rsp_offset[2]", "rsp_offset[3]", "rsp_offset[4]"]
reason = "the vector offset's low five bits always equal rsp_count, which the partition reads instead; the interface keeps the whole byte offset, and an RTL assertion in merge checks the two agree"

[[rebuilt]]
committed = "handoff/rpa_port/rpa_port.lef"
built = "build/handoff/rpa_port/rpa_port.lef"

[[rebuilt]]
committed = "handoff/rpa_port/rpa_port_*.lib"
built = "build/handoff/rpa_port/rpa_port_*.lib"

[[rebuilt]]
committed = "handoff/rpa_port/*.sdc"
built = "build/handoff/rpa_port/*.sdc"
