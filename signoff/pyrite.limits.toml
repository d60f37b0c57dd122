kind = "block"
kit = "ihp-sg13g2"
# cells is twice the planned count of about 31,000, because synthesis settings alone move
# the count by about half; the size check fails above 1.5 times this figure
cells = 62000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "clk_bus"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk_spi"
modes = ["func", "bist"]
period_ns = 80.0
uncertainty_ns = [0.05, 2.4]

[[timing.port]]
name = "mem_*"
modes = ["func", "bist"]
input_ns = [2.0, 10.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

[[timing.port]]
name = "mem_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

[[timing.port]]
name = "spi_*"
modes = ["func", "bist"]
input_ns = [0.0, 36.0]
output_ns = [0.0, 36.0]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

[[goal]]
figure = "bench_bus_cycles_per_store"
max = 1.01

[[goal]]
figure = "bench_load_hit_cycles"
max = 4

[[timing.port]]
name = "*"
modes = ["func", "bist", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10000

# outline at RTL freeze: a square core of 1,874.88 um at 53% utilization inside the pad ring,
# on a die of 2,700 um square
[[goal]]
figure = "die_area_um2"
max = 7290000
