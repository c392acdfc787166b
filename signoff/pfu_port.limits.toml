# pfu_port: the root-port partition, hardened once and placed four times in pfu_top

kind = "block"
kit = "asap7"

# about 24,000 cells planned; the ceiling is twice that, since synthesis settings alone move the count by half
cells = 48000

# core clock, functional mode: 1.0 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# scan shift at 200 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

# the 3% static drop per rail is shared: 1.0% inside the partition, 2.0% in pfu_top's grid above it
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# macro power for the drop analysis
[power]
macro_mw = { fakeram7_64x256 = 4.0, fakeram7_64x28 = 1.5, fakeregfile_32x46 = 1.5 }

# outline at RTL freeze: the frozen design's cells, taps and macros at the specification's 52%
# utilization with 1.08 um core margins give 14,500 um2; the rest covers closure buffers
[[goal]]
figure = "die_area_um2"
max = 14700
