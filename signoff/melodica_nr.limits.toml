# Melodica-NR top level: limits from the specification
kind = "block"
kit = "asap7"

# planned size ceiling of the top's own logic, twice the estimate of 15,000 cells
cells = 30000

# top share of the 2.4% static drop allowed at the workload's power
[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_256x256 = 4.0

# clocks
[[timing.clock]]
name = "clk"
modes = ["func", "mbist", "shift", "capture"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "aclk"
modes = ["func", "mbist"]
period_ns = 1.886
uncertainty_ns = [0.008, 0.055]

[[timing.clock]]
name = "phase*"
modes = ["shift", "capture"]
period_ns = 3.772
uncertainty_ns = [0.008, 0.100]

# pixel input, demosaic adjacent
[[timing.port]]
name = "s_axis_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# pixel output, tone mapping farther off
[[timing.port]]
name = "m_axis_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# register interface
[[timing.port]]
name = "s_axil_*"
modes = ["func", "mbist"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# every port in shift and capture, scan pins included
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 1.500]
output_ns = [0.0, 1.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# resets and other ports in the functional modes
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# sustained 4K stream, from the workload run of the testbench
[[goal]]
figure = "bench_input_pixels_per_cycle"
min = 1.0

[[goal]]
figure = "bench_output_pixels_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_rows"
max = 20
