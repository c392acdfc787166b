# pfu_top: the top level, with four pfu_port partitions, the shared cache, the walker and the register port

kind = "block"
kit = "asap7"

# about 15,000 cells of its own planned; the ceiling is twice that
cells = 30000

# register-port crossings and asynchronous reset inputs are bounded by one core period
[timing]
max_delay_ns = 1.0

# core clock, functional mode: 1.0 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# management clock for the register port, asynchronous to core_clk
[[timing.clock]]
name = "mgmt_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.030]

# scan shift at 200 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

# root-port headers in, from the adjacent controller; its ready back takes the same budget
[[timing.port]]
name = ["rp*_in_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# headers out, to the mesh stop across a channel; its ready back takes the same budget
[[timing.port]]
name = ["rp*_out_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# IOMMU invalidations in; inv_ready takes the same budget
[[timing.port]]
name = ["inv_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# AXI4 read port for table walks: address out, data in, at 550 ps each way
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# register port, on mgmt_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 1.800]
output_ns = [0.0, 1.800]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan ports, where a path reaches them in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clocks and resets, functional mode: drive and load only
[[timing.port]]
name = ["core_clk", "mgmt_clk", "core_rst_n", "mgmt_rst_n"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every port in scan shift, at 30% of the 5 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.500]
output_ns = [0.0, 1.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for the drop analysis; each pfu_port counts with its own run's power
[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram_256x64 = 4.0, fakeregfile_128x64 = 1.5 }

# one header per cycle per port, four in all, over the workload's sustained window
[[goal]]
figure = "bench_headers_per_kcycle"
min = 3990

# south port to north port, a hit without contention
[[goal]]
figure = "bench_hit_latency_cycles"
max = 8

# outline at RTL freeze: four partitions at their outline, the 70 um centre column, 10 um channels,
# the 22 um south band and a 5 um north margin
[[goal]]
figure = "die_area_um2"
max = 90000
