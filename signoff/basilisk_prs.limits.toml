# Basilisk-PRS: the specification's limits for the block basilisk_prs
kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000 instances

[limits]
ir_drop_pct = 2.0                   # static drop per rail

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power only

[power]
macro_mw.fakeram_256x128 = 6.0      # analysis figure per 256x128 macro
macro_mw.fakeram7_256x32 = 2.0      # analysis figure per 256x32 macro

# CLOCKS BY MODE
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9375                  # LPDDR5X-8533 command clock, 1.066 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0                    # 100 MHz APB clock
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                    # 100 MHz scan shift
uncertainty_ns = [0.008, 0.030]

# PORTS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "bp_*"
modes = ["func"]
input_ns = [0.0, 0.375]             # adjacent pixel backend
output_ns = [0.0, 0.375]

[[timing.port]]
name = "tl_*"
modes = ["func"]
input_ns = [0.0, 0.420]             # tiler link
output_ns = [0.0, 0.420]

[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.470]             # AXI to the L2, across the core
output_ns = [0.0, 0.470]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]               # APB
output_ns = [0.0, 5.0]

# THROUGHPUT AT FOUR LANES
[[goal]]
figure = "bench_spill_2to1_cycles"
max = 300

[[goal]]
figure = "bench_refill_2to1_cycles"
max = 300

[[goal]]
figure = "bench_spill_raw_cycles"
max = 600

[[goal]]
figure = "bench_refill_raw_cycles"
max = 600

# OUTLINE FIXED AT RTL FREEZE
# 263.25 x 175.5 um die, 3:2, 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 46200.3
max = 46200.4
