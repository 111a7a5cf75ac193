# Top constraints, shift mode

# Free clock, which runs the phase counter, the gate enables and the scan enable retiming
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold the block in test
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Hold the retimed scan enables at 1 too, which they are from the first edge of each phase in a
# shift session, so that the flops' functional inputs are not timed in shift
set_case_analysis 1 [get_pins -of_objects [get_nets {stripe_scan_en[*]}] -filter "direction == output"]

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
