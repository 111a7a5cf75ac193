# Partition constraints, MBIST mode

# Clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold the partition out of test, because mbist runs with test_mode and scan_en low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Budgets in ps: the top drives and captures partition ports within 300 ps
set input_budget 300
set output_budget 300
set scan_budget 300
source flow/constraints/stripe_denoiser_ports.sdc
