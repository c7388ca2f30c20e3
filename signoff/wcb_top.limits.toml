# Sablefish-WCB top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 100000                   # ceiling: twice the planned 50,000 synthesized cells of the spine

[limits]
ir_drop_pct = 2.2                # the top's share of the 3% budget on VDD and VDDA; each bank holds 0.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
thermal_sensor = 0.28            # 0.4 mA from VDDA at 0.7 V

# Sensor clock, core clock divided by 8
[[timing.clock]]
name = ["clk_sensor"]
modes = ["func"]
period_ns = 5.926
uncertainty_ns = [0.008, 0.022]

# Register port clock, asynchronous to the core
[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.022]

# Core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

# Scan shift at 100 MHz, every clock
[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# L2 slice port, north edge
[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.296]
output_ns = [0.0, 0.296]

# Memory controller port, south edge
[[timing.port]]
name = ["mc_*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

# Register port, west edge, on reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Every port during scan shift, 40% of the shift period
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drive and load of every port, in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sustained store throughput, one 64-byte request per cycle
[[goal]]
figure = "bench_store_gbytes_per_s"
min = 86.4

# Load pass-through to the farthest bank, no contention
[[goal]]
figure = "bench_load_pass_cycles"
max = 8

# Top outline, set at RTL freeze: four banks at the 62% outline (116.7 x
# 142.6 um), six 8 um channels, the top level's own cells (15,541 um2) at
# 62% over the die height, and 11.25 um channels north and south, which is
# about 667 x 165 um
[[goal]]
figure = "die_area_um2"
max = 110100
