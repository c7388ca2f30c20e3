# Sablefish-WCB bank partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 120000                   # ceiling: twice the planned 60,000 synthesized cells

[limits]
ir_drop_pct = 0.8                # the bank's share of the 3% VDD budget; the top holds 2.2

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeregfile_128x64 = 1.5         # data and nibble-valid arrays, 1R1W
fakeram_32x46 = 0.5              # tag arrays, single port

# Core clock, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# Bank outline at 62% utilization, set at RTL freeze: the placed cells,
# taps and arrays (61.7% of the 16,164 um2 core at placement) over 0.62
# give a 16,086 um2 core and a 16,640 um2 die with its 1.08 um margins;
# the width's rounding to the arrays' pin grid adds under 1%
[[goal]]
figure = "die_area_um2"
max = 16800
