kind = "block"
kit = "asap7"
cells = 52000                      # twice the 26,000-cell estimate

[limits]
ir_drop_pct = 0.5                  # the partition's share of the 3% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0

[[goal]]
figure = "die_area_um2"            # the outline frozen with the RTL: 96.552 x 96.660 um, the partition at 54% start
max = 9340
