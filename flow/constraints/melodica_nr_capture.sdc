# Top constraints, capture mode

# Free clock, which runs the phase counter, the gate enables and the scan enable retiming
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold the block in test
set_case_analysis 1 [get_ports test_mode]
# Leave scan_en free, because its change before the capture edges is timed here

# Follow a clock pin back through buffers and inverters to the clock gate that drives it
proc driving_gate {pin} {
    while {1} {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set cell [get_cells -of_objects $driver]
        if {[string match ICG* [get_property $cell ref_name]]} {
            return $driver
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
}

# Create each phase on the gate beside its partition's clock pin; phaseP takes clk edges 4j + P + 1
set phase_pins {}
foreach stripe {0 1 2 3} {
    set gate_output [driving_gate [get_pins u_stripe$stripe/clk]]
    lappend phase_pins $gate_output
}

# Add the top's own gate to phase0, because the top's registers shift with u_stripe0
set top_gate {}
foreach cell [get_cells -filter "ref_name =~ ICG*" u_clock_control*] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[get_full_name $output] ni [lmap pin $phase_pins {get_full_name $pin}]} {
        if {[string match *u_gate_top* [get_name $cell]]} {
            lappend top_gate $output
        }
    }
}

# Generate the four phases from clk on the gate outputs, one clk period apart
foreach stripe {0 1 2 3} {
    set pins [lindex $phase_pins $stripe]
    if {$stripe == 0} {
        lappend pins {*}$top_gate
    }
    set first [expr {2 * $stripe + 1}]
    create_generated_clock -name phase$stripe -source [get_ports clk] \
        -edges [list $first [expr {$first + 1}] [expr {$first + 8}]] $pins
    set_clock_uncertainty -setup 100 [get_clocks phase$stripe]
    set_clock_uncertainty -hold 8 [get_clocks phase$stripe]
}

set test_phases 1
source flow/constraints/melodica_nr_ports.sdc

# Give scan_en four clk periods into the retiming flops, because the tester changes it only while
# clk is held low for 2.3 ns and each flop samples it once in four edges
set_multicycle_path -setup 4 -from [get_ports scan_en]
set_multicycle_path -hold 3 -from [get_ports scan_en]

# Give each retimed scan enable four clk periods into its domain: stripe_scan_en[s] loads only in
# the cycle whose edge the gate passes to its domain, so it changes just after that domain's edge
# and is used at the domain's next edge, one phase period later (the interface's test section;
# bench +test=shift captures each domain once, at its own edge, in phase order)
set retimed_scan_enables [get_pins -of_objects [get_nets {stripe_scan_en[*]}] -filter "direction == output"]
set_multicycle_path -setup -start 4 -through $retimed_scan_enables
set_multicycle_path -hold -start 3 -through $retimed_scan_enables
