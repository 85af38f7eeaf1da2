# Duffeyra-DMC sign-off limits, DDR2-400 speed grade: core and lane clocks at
# 100 MHz, the SRAMs' power scaled with them, every other limit as at 80 MHz
kind = "block"
kit = "sky130hd"

# ceiling at twice the planned 37,000 placed cells
cells = 74000

# corners
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "lane_clk0"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "lane_clk1"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "lane_clk2"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.4]

# scan shift clock
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# any other clock in either mode
[[timing.clock]]
name = "*"
modes = ["func", "shift"]
uncertainty_ns = [0.05, 0.4]

# host ports, north edge
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]

# PHY command and write data, south edge
[[timing.port]]
name = "phy_*"
modes = ["func"]
output_ns = [0.0, 4.5]

# read lanes, each timed from its own lane clock at the pin
[[timing.port]]
name = "lane0_*"
modes = ["func"]
input_ns = [0.0, 4.5]
against = "pin"

[[timing.port]]
name = "lane1_*"
modes = ["func"]
input_ns = [0.0, 4.5]
against = "pin"

[[timing.port]]
name = "lane2_*"
modes = ["func"]
input_ns = [0.0, 4.5]
against = "pin"

# APB, west edge
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[limits]
ir_drop_pct = 3

# each SRAM counted for the static drop at 4 mW at 80 MHz, scaled with its
# clock to 5 mW at 100 MHz
[power]
macro_mw."sky130_sram_1kbyte_1rw1r_32x256_8" = 5.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# row-hit throughput: core cycles per 64-byte request
[[goal]]
figure = "bench_request_cycles"
max = 8.0

# the same slot in the SoC as at 80 MHz: the outline fixed at RTL freeze,
# 2248.895 x 1506.005 um, from 45% utilization of cells and SRAMs over the
# core at 3:2, long side south
[[goal]]
figure = "die_area_um2"
max = 3386900
