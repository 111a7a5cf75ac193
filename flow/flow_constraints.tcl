# Functional constraints for the stages after placement

read_sdc flow/constraints/${level}_func.sdc

# Free test_mode, because OpenSTA passes no edge through a clock gate whose enable the case analysis
# holds at 1, and repair leaves a held net as it stands (in the partition an INVx1 drove test_mode
# 115 um to seven pins at a slew of 1.0 ns in sign-off); leave its paths untimed, since it is static
# while the block runs, and sign-off times each mode with its own case analysis. Timed, test_mode's
# paths to the partitions read -567 ps and drew thousands of hold buffers.
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports test_mode]
if {$level eq "melodica_nr"} {
    # Leave untimed the partitions' reset straight from rst_n, which they take only in test mode
    set_false_path -from [get_ports rst_n] -to [get_pins u_stripe*/rst_n]
}

# Hold the top's register clock mux on aclk, through its inverter and the mux cell
set register_clock_select [get_pins -quiet {u_clock_control.u_register_clock_mux.u_select_inverter/A u_clock_control.u_register_clock_mux.u_mux/B2}]
if {[llength $register_clock_select] > 0} {
    set_case_analysis 0 $register_clock_select
}

# Time the partition's ports with the margin that shift and capture leave them: the same 643 ps
# inside, less 100 ps of uncertainty there against 30 ps in func (the specification's partition port
# budgets); timed in func alone, rst_n missed by 46.9 ps in shift at SS in sign-off
if {$level eq "stripe_denoiser"} {
    set input_budget 370
    set output_budget 370
    set scan_budget 370
    source flow/constraints/stripe_denoiser_ports.sdc
}

# Free the scan enables, so that repair buffers them and mends their hold: held at 0, the
# partition's scan_en drove its 9,108 scan flops from the port unbuffered through clock tree and
# routing. Their setup is left to the shift and capture modes, whose budget is a phase of 3.772 ns;
# timed against func's 300 ps port budget, the partition read -463.5 ps after the tree.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
if {$level eq "melodica_nr"} {
    set retimed_scan_enables [get_pins -of_objects [get_nets {stripe_scan_en[*]}] -filter "direction == output"]
    unset_case_analysis $retimed_scan_enables
    set_false_path -setup -through $retimed_scan_enables
}
