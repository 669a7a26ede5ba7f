# Cluster top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# Clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Register file, south edge
[[timing.port]]
name = ["rf_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Issue port and stall, west edge
[[timing.port]]
name = ["iss_*"]
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# AXI4-Lite, on axi_clk
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Clock enable, resets and scan ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Every port in scan shift, 40% of the shift period each side
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput of the workload run, in 256-bit ops per cycle
[[goal]]
figure = "bench_ops_per_cycle"
min = 5.99

# Outline at RTL freeze: twelve tiles at 52% utilization of the routed tile's cell area, with the
# channels and strips of the floorplan, 115,000 um2 at most
[[goal]]
figure = "die_area_um2"
max = 115000
