# Top-level paths apart from the partitions

source flow/platform.tcl
read_db $out/4_place.odb
apply_kit_rules
read_sdc flow/constraints/melodica_nr_func.sdc

# Time the placement as the placement session does
unset_case_analysis [get_ports test_mode]
set_case_analysis 0 [get_pins {u_clock_control.u_register_clock_mux.u_select_inverter/A u_clock_control.u_register_clock_mux.u_mux/B2}]
estimate_parasitics -placement

# Report every path first
puts "top_paths: all paths"
report_worst_slack -max -digits 1
report_tns -digits 1

# Leave out the partitions' pins, whose timing model before the clock tree is not meaningful, and the
# static test_mode pin, which sign-off holds in every mode; this session only reports
set_false_path -to [get_cells u_stripe*]
set_false_path -from [get_cells u_stripe*]
set_false_path -from [get_ports test_mode]
puts "top_paths: paths of the top alone"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -format full -digits 1 > $out/top_paths.rpt
