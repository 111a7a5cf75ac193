# Melodica-NR stripe partition: limits from the specification
kind = "block"
kit = "asap7"

# planned size ceiling, twice the estimate of 26,000 cells
cells = 52000

# partition share of the 2.4% static drop allowed at the workload's power
[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x64 = 1.5
fakeram7_64x256 = 1.5

# functional and MBIST clock
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

# the partition's shift phase
[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 3.772
uncertainty_ns = [0.008, 0.100]
