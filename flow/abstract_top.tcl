# Top views for chip integration

# Refuse several corners in one session, which give the fast view the slow clock-to-output
if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
    error "abstract_top: write one corner a session, with CORNER alone"
}

source flow/platform.tcl
if {$level ne "melodica_nr"} {
    error "abstract_top: LEVEL must be melodica_nr"
}
read_db $out/6_final.odb
apply_kit_rules

# Read the corner's extracted parasitics
set spef $out/6_final_$corner.spef
if {![file exists $spef]} {
    error "abstract_top: $spef is missing"
}
read_spef $spef

# Read the func constraints without their driving cell, because write_timing_model counts a
# driving cell into every arc of the view, the clock's too
set ::clock_tree_built 1
rename set_driving_cell views_kept_driving_cell
proc set_driving_cell {args} {}
source flow/constraints/melodica_nr_func.sdc
rename set_driving_cell ""
rename views_kept_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# Free test_mode and leave it untimed, because OpenSTA passes no edge through a clock gate whose
# enable the case analysis holds, which left every clk register of the top unclocked in the view
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports test_mode]
set_false_path -from [get_ports rst_n] -to [get_pins u_stripe*/rst_n]

# Hold the register clock mux on aclk
set_case_analysis 0 [get_pins {u_clock_control.u_register_clock_mux.u_select_inverter/A u_clock_control.u_register_clock_mux.u_mux/B2}]

# Free scan_en and the retimed scan enables, so that the views carry the arcs of every scan_in pin
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins -of_objects [get_nets {stripe_scan_en[*]}] -filter "direction == output"]

# Write the abstract once, and a timing model in a session for each corner
set role [dict get {SS slow TT typical FF fast} $corner]
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/melodica_nr.lef
}
set view $out/melodica_nr_$role.lib
write_timing_model -library_name melodica_nr_$role -cell_name melodica_nr $view

# Read back the clk pin load, the slowest clock-to-output and the number of timing arcs
proc view_figures {path} {
    set clock_load ""
    set slowest 0.0
    set slowest_pin ""
    set pin ""
    set arc ""
    set table ""
    set arcs 0
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
            set arc ""
        }
        if {$pin eq "clk" && $clock_load eq ""} {
            regexp {capacitance : ([0-9.]+)} $line -> clock_load
        }
        if {[regexp {timing_type : (\w+)} $line -> arc]} {
            incr arcs
        }
        regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table
        if {$arc eq "rising_edge" && $table in {cell_rise cell_fall} && [regexp {values\("\s*([0-9.]+)} $line -> value]} {
            if {$value > $slowest} {
                set slowest $value
                set slowest_pin $pin
            }
        }
    }
    close $handle
    if {$clock_load eq "" || $slowest_pin eq "" || $arcs == 0} {
        error "abstract_top: $path has no clock pin load, no clock-to-output arc or no arc"
    }
    return [list $clock_load $slowest $slowest_pin $arcs]
}

# Fail on a clk pin that loads more than the trunk's first buffer
lassign [view_figures $view] clock_load slowest slowest_pin arcs
puts [format "abstract_top: %s view: %d arcs, clk pin %.2f fF, slowest clock-to-output %.1f ps at %s" $role $arcs $clock_load $slowest $slowest_pin]
if {$clock_load > 50.0} {
    error "abstract_top: the clk pin loads $clock_load fF, more than the trunk's first buffer"
}

# Compare the fast view with the slow one, which a session with both corners would copy
if {$corner eq "FF"} {
    lassign [view_figures $out/melodica_nr_slow.lib] slow_load slow_slowest slow_pin slow_arcs
    puts [format "abstract_top: slow view: slowest clock-to-output %.1f ps at %s; fast over slow %.2f" $slow_slowest $slow_pin [expr {$slowest / $slow_slowest}]]
    if {$slowest > 0.75 * $slow_slowest} {
        error "abstract_top: the fast view's clock-to-output is not below three quarters of the slow view's"
    }
}
