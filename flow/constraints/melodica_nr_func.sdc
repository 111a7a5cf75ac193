# Top constraints, functional mode

# Clocks
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Create aclk as a master clock of its own on its pin, because it is divided outside and
# edge-aligned with clk; the common time zero times paths between the two as synchronous
create_clock -name aclk -period 1886 -waveform {0 943} [get_ports aclk]
set_clock_uncertainty -setup 55 [get_clocks aclk]
set_clock_uncertainty -hold 8 [get_clocks aclk]

# Allow the clk and aclk pins 40 ps apart either way, the skew that the integration notes give the
# divider and tree outside, on every path between the two domains
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks aclk] -setup 95
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks aclk] -hold 48
set_clock_uncertainty -from [get_clocks aclk] -to [get_clocks clk] -setup 70
set_clock_uncertainty -from [get_clocks aclk] -to [get_clocks clk] -hold 48

# Hold the block out of test, because func runs with test_mode and scan_en low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Hold the retimed scan enables at 0: clock_control clears each retiming flop in every cycle with
# test_mode low, so outside test they are 0 from the first edge on, and they drive every SE pin of
# the top's scan flops and gates, which would otherwise be timed as a functional path
set_case_analysis 0 [get_pins -of_objects [get_nets {stripe_scan_en[*]}] -filter "direction == output"]

set test_phases 0
source flow/constraints/melodica_nr_ports.sdc
