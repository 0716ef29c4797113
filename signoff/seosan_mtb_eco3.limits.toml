# Seosan-MTB fast slice with spare cells and peak slot occupancy, changed by ECO to free an aborted subtree's half only when nothing of it is in flight, sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 130000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 2.5, fakeram7_64x256 = 2.5, fakeram7_256x32 = 1.0 }

# core clock and its divided AXI4-Lite clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_lite"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.027]

# scan shift at 100 MHz on the core clock pin
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# leaf stream, from the abutting leaf-hash block
[[timing.port]]
name = "s_leaf_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# node stream
[[timing.port]]
name = "m_node_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# AXI4-Lite on the divided clock
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.980]
output_ns = [0.0, 0.980]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# reset, test and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# every port during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# sustained throughput of the workload run, three power units at 14 cycles a round
[[goal]]
figure = "bench_compression_cycles"
max = 140

[[goal]]
figure = "bench_root_cycles"
max = 36000



# outline and pins of releases 2.2 and 2.3, kept so that the top takes any of them
[[goal]]
figure = "die_area_um2"
max = 27337
