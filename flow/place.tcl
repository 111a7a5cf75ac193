# Global placement with timing repair

source flow/platform.tcl
read_db $out/3_pdn.odb
apply_kit_rules
read_sdc flow/constraints/${level}_func.sdc

# Free test_mode, because OpenSTA passes no edge through a clock gate whose enable the case analysis
# holds at 1, the top's own gate is enabled by test_mode low, and repair leaves a held net as it
# stands: held in the partition, an INVx1 drove test_mode 115 um to seven pins at a slew of 1.0 ns
# in sign-off. Its paths stay untimed, since it is static while the block runs; sign-off times each
# mode with its own case analysis. scan_en stays held, since it is static outside test.
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports test_mode]

# Hold the top's register clock mux on aclk, which the freed test_mode would leave open to phase 0;
# the select reaches the mux cell directly and through its inverter, so both pins are held
set register_clock_select [get_pins -quiet {u_clock_control.u_register_clock_mux.u_select_inverter/A u_clock_control.u_register_clock_mux.u_mux/B2}]
if {[llength $register_clock_select] > 0} {
    set_case_analysis 0 $register_clock_select
}

# Route signals on M2 to M6 in the partition and to M7 at the top
if {$level eq "stripe_denoiser"} {
    set top_layer M6
} else {
    set top_layer M7
}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# Place with timing-driven repair; routability-driven placement doubled the run for the same slack
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# Stitch the chains by location, ahead of repair so that it buffers them
source flow/scan_stitch.tcl

# Give the partition's scan_en a buffer tree, which repair would build as a chain
if {$level eq "stripe_denoiser"} {
    source flow/fanout_tree.tcl
    build_fanout_tree scan_en BUFx4f_ASAP7_75t_R 16 scan_en_tree
}

# A buffer at each signal port, placed at its pin (flow/port_buffers.tcl)
source flow/port_buffers.tcl
buffer_all_ports BUFx4f_ASAP7_75t_R

# Give each tie load a tie cell beside it, because one tie drove the register port's constant bits
# over a long wire at a slew of 514 ps, which repair leaves alone (top-signoff-1)
if {$level eq "melodica_nr"} {
    repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_R/L
    repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_R/H
}

# Move the buffer of each scan pin under a lower partition into the spine straight above the pin,
# so that its port net rises on M7 over the partition. Left at the pin, where no cell can stand,
# legalising put these buffers in the centre channel and at the die edge, and their port nets ran
# up to 750 um along the south edge on M2 to M4, at up to 1.8 ns (top-signoff-2)
if {$level eq "melodica_nr"} {
    set block [ord::get_db_block]
    set lower {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend lower [list [[$inst getBBox] yMin] $inst]
        }
    }
    set lowest [lindex [lsort -integer -index 0 $lower] 0 0]
    set lower [lmap entry $lower {expr {[lindex $entry 0] == $lowest ? [lindex $entry 1] : [continue]}}]
    set moved 0
    foreach bterm [$block getBTerms] {
        if {![string match scan_* [$bterm getName]]} {
            continue
        }
        set pin_box [$bterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        if {[$pin_box yMin] > 0} {
            continue
        }
        foreach partition $lower {
            set box [$partition getBBox]
            if {$pin_x <= [$box xMin] || $pin_x >= [$box xMax]} {
                continue
            }
            foreach iterm [[$bterm getNet] getITerms] {
                set buffer [$iterm getInst]
                set width [[$buffer getMaster] getWidth]
                $buffer setLocation [expr {$pin_x - $width / 2}] [expr {[$box yMax] + 1000}]
                $buffer setPlacementStatus PLACED
                incr moved
            }
        }
    }
    puts "place: $moved scan pin buffers moved into the spine above their pins"
}

# Fail on an endpoint or port that the constraints leave out, once the chains reach their ports
if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -generated_clocks]} {
    error "place: the constraints leave endpoints, ports or clocks unconstrained"
}
estimate_parasitics -placement

# Repair slew, capacitance and fanout, then setup paths
repair_design
repair_timing -setup -skip_gate_cloning -sequence "unbuffer,sizeup,swap,buffer"

# Legalise
detailed_placement
improve_placement
check_placement -verbose

# Check that every supply pin reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

# Report slack at the slow corner, and utilisation
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/4_place_setup.rpt
report_checks -path_delay min -digits 1 > $out/4_place_hold.rpt

# Save a layout picture without the supply grid
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} $out/4_place.png

write_db $out/4_place.odb
write_def $out/4_place.def
write_verilog $out/4_place.v
