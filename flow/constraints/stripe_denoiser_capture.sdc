# Partition constraints, capture mode

# Clock, one phase of four
create_clock -name clk -period 3772 [get_ports clk]
set_clock_uncertainty -setup 100 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold test_mode high; scan_en stays free, because its fall before the capture edge is timed here
set_case_analysis 1 [get_ports test_mode]

# Budgets in ps: a neighbouring phase leaves one clk period of 943 for a port path
set input_budget 3129
set output_budget 3129

# Budget scan data with 1500 ps at the top pin and 300 ps across the top
set scan_budget 1800

# Budget scan_en as the scan ports: the top retimes it on the clk edge that clocks this partition,
# so it changes just after the partition's own edge and has the whole phase to the next one
set scan_enable_budget 1800
source flow/constraints/stripe_denoiser_ports.sdc
