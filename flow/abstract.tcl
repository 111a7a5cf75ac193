# Partition views for the top

# Refuse several corners in one session, which give the fast view the slow clock-to-output
if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
    error "abstract: write one corner a session, with CORNER alone"
}

source flow/platform.tcl
read_db $out/6_final.odb
apply_kit_rules

# Read the corner's extracted parasitics; ABSTRACT_ESTIMATE=1 estimates them from placement
# instead, for work ahead of the final stage
set spef $out/6_final_$corner.spef
if {[file exists $spef]} {
    read_spef $spef
} elseif {[info exists ::env(ABSTRACT_ESTIMATE)] && $::env(ABSTRACT_ESTIMATE) eq "1"} {
    puts "abstract: $spef is missing, estimating parasitics from placement"
    estimate_parasitics -placement
} else {
    error "abstract: $spef is missing"
}

# Time the built tree
read_sdc flow/constraints/stripe_denoiser_views.sdc
set_propagated_clock [all_clocks]

# Write the abstract once, and a timing model in a session for each corner
set role [dict get {SS slow TT typical FF fast} $corner]
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/stripe_denoiser.lef
}
write_timing_model -library_name stripe_denoiser_$role -cell_name stripe_denoiser $out/stripe_denoiser_$role.lib

# Give every input pin the slew limit of the cell behind it, the kit's default of 320 ps at every
# corner, which the timing model leaves out: without it, the top times the pins with no limit, and
# its long nets reached the partitions' pins at up to 1,345.5 ps at SS while each driver's own pin
# met the limit (557 pins over 320 ps on the second ECO round's extraction of top-eco-9)
set input_slew_limit 320
set handle [open $out/stripe_denoiser_$role.lib]
set text [read $handle]
close $handle
set limited [regsub -all {(\n(\s*)direction : input;)} $text "\\1\n\\2max_transition : $input_slew_limit;" text]
if {$limited == 0} {
    error "abstract: no input pin in the $role view"
}
set handle [open $out/stripe_denoiser_$role.lib w]
puts -nonewline $handle $text
close $handle
puts "abstract: $role view: $limited input pins limited to a slew of $input_slew_limit ps"

# Read back a view's clock pin load and its slowest clock-to-output at the smallest load
proc view_figures {path} {
    set clock_load ""
    set slowest 0.0
    set slowest_pin ""
    set pin ""
    set arc ""
    set table ""
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
            set arc ""
        }
        if {$pin eq "clk" && $clock_load eq ""} {
            regexp {capacitance : ([0-9.]+)} $line -> clock_load
        }
        regexp {timing_type : (\w+)} $line -> arc
        regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table
        if {$arc eq "rising_edge" && $table in {cell_rise cell_fall} && [regexp {values\("\s*([0-9.]+)} $line -> value]} {
            if {$value > $slowest} {
                set slowest $value
                set slowest_pin $pin
            }
        }
    }
    close $handle
    if {$clock_load eq "" || $slowest_pin eq ""} {
        error "abstract: $path has no clock pin load or no clock-to-output arc"
    }
    return [list $clock_load $slowest $slowest_pin]
}

# Fail on a clock pin that drives the registers directly, as before the tree (2.3 pF)
lassign [view_figures $out/stripe_denoiser_$role.lib] clock_load slowest slowest_pin
puts [format "abstract: %s view: clk pin %.2f fF, slowest clock-to-output %.1f ps at %s" $role $clock_load $slowest $slowest_pin]
if {$clock_load > 50.0} {
    error "abstract: the clk pin loads $clock_load fF, more than a tree's root buffer"
}

# Compare the fast view with the slow one, which a session with both corners would copy
if {$corner eq "FF"} {
    lassign [view_figures $out/stripe_denoiser_slow.lib] slow_load slow_slowest slow_pin
    puts [format "abstract: slow view: slowest clock-to-output %.1f ps at %s; fast over slow %.2f" $slow_slowest $slow_pin [expr {$slowest / $slow_slowest}]]
    if {$slowest > 0.75 * $slow_slowest} {
        error "abstract: the fast view's clock-to-output is not below three quarters of the slow view's"
    }
}

# Write the registers' mean clock arrival after the clk pin at SS, which the top's trunk leads by.
# The flow's constraints drive clk from a BUFx2, which put that mean at 306.9 ps (stripe-finish-7),
# while flat timing read 229.9 to 230.3 ps after each partition's pin (top-finish-5); the views'
# constraints drive it ideally, nearer the top's clock gate
if {$corner eq "SS"} {
    source flow/clock_gates.tcl
    set block [ord::get_db_block]
    set macro_lead {}
    sort_sinks
    set lead [mean_arrival $registers]
    if {$lead < 100.0 || $lead > 300.0} {
        error "abstract: mean clock insertion $lead ps lies outside 100 to 300 ps"
    }
    puts [format "abstract: mean clock insertion %.1f ps after the clk pin over %d registers" $lead [llength $registers]]
    set handle [open $out/stripe_denoiser_insertion.txt w]
    puts $handle [format %.1f $lead]
    close $handle
}
