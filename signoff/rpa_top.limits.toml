kind = "block"
kit = "asap7"
cells = 32000                      # twice the 16,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 2.5                  # the top's share of the 3% static drop

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 1.5     # full-load estimates
macro_mw.fakeram7_256x34 = 0.6

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "rx*_clk"
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0

[[timing.port]]
name = "rx*_tdata"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "rx*_tkeep"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "rx*_tlast"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "rx*_tvalid"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "alu*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[goal]]
figure = "bench_rx_accept_permille" # accepted MAC beats per thousand offered at full line rate
min = 1000

[[goal]]
figure = "die_area_um2"            # the outline frozen with the RTL: 454.788 x 213.840 um, from the partitions at 54% and the channels
max = 97300
