# Clock insertion, skew and shift phases of both levels

set ::env(CORNER) SS
source flow/flat_design.tcl

set mode func
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
}
if {$mode ni {func shift}} {
    error "clock_report: MODE is func or shift, not $mode"
}
puts "clock_report: mode $mode, corner $corner"

# Read the top's constraints with the tree built, so that clocks propagate through both levels
set ::clock_tree_built 1
read_sdc flow/constraints/melodica_nr_$mode.sdc

# Limits of the requirements and the budgets of the specification
set insertion_limit 600
set skew_limit 100
set trunk_share 300
set partition_share 300

# Take arrivals midway between early and late, so that the derates for variation don't count as
# skew; a pin that no clock reaches reads as infinite
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# Summarize a list of arrivals as count, earliest, mean and latest
proc spread {times} {
    set sorted [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    return [list [llength $times] [lindex $sorted 0] $mean [lindex $sorted end]]
}

# Collect the registers of both levels; SRAM clock pins are fed early on purpose and are left out
set registers [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
        continue
    }
    set owner top
    regexp {^(u_stripe[0-3])/} [get_full_name $pin] -> owner
    dict lappend registers $owner $pin
}
foreach owner [concat top $partitions] {
    if {![dict exists $registers $owner]} {
        error "clock_report: no registers found in $owner"
    }
    puts "clock_report: $owner has [llength [dict get $registers $owner]] registers"
}

# Sort each register's arrival by the clocks that reach it
set failures {}
set times [dict create]
foreach owner [dict keys $registers] {
    foreach pin [dict get $registers $owner] {
        set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
        set time [arrival $pin]
        if {[llength $clocks] != 1 || $time eq ""} {
            dict lappend times $owner,unclocked [get_full_name $pin]
            continue
        }
        dict lappend times $owner,$clocks $time
    }
}
foreach key [dict keys $times *,unclocked] {
    set pins [dict get $times $key]
    lappend failures "[llength $pins] registers in [lindex [split $key ,] 0] reached by no clock or by several, such as [lindex $pins 0]"
}

if {$mode eq "func"} {
    # Measure clk over every register of both levels
    set all_times {}
    foreach owner [concat top $partitions] {
        if {![dict exists $times $owner,clk]} {
            error "clock_report: clk reaches no register in $owner"
        }
        lappend all_times {*}[dict get $times $owner,clk]
    }
    lassign [spread $all_times] count earliest mean latest
    set skew [expr {$latest - $earliest}]
    puts [format "clock_report: clk at SS over %d registers of both levels" $count]
    puts [format "clock_report: insertion max %.1f ps, mean %.1f ps, limit %d ps" $latest $mean $insertion_limit]
    puts [format "clock_report: skew %.1f ps (%.1f to %.1f ps), limit %d ps" $skew $earliest $latest $skew_limit]
    if {$latest > $insertion_limit} {
        lappend failures [format "insertion %.1f ps over %d ps" $latest $insertion_limit]
    }
    if {$skew > $skew_limit} {
        lappend failures [format "skew %.1f ps over %d ps" $skew $skew_limit]
    }

    # Report the aclk registers apart, since clk is the clock that the limits name
    if {[dict exists $times top,aclk]} {
        lassign [spread [dict get $times top,aclk]] count earliest mean latest
        puts [format "clock_report: aclk, not judged, over %d registers: %.1f to %.1f ps, mean %.1f ps" $count $earliest $latest $mean]
    }

    # Split each partition's insertion at its clock pin; a module pin has no arrival of its own, so
    # the earliest cell input behind it stands for it
    set trunk 0.0
    foreach instance $partitions {
        set pin_times {}
        foreach pin [get_pins -of_objects [get_nets $instance/clk] -filter "direction == input"] {
            set time [arrival $pin]
            if {$time ne ""} {
                lappend pin_times $time
            }
        }
        if {[llength $pin_times] == 0} {
            error "clock_report: clk reaches no cell behind $instance/clk"
        }
        set at_pin [tcl::mathfunc::min {*}$pin_times]
        set trunk [expr {max($trunk, $at_pin)}]
        lassign [spread [dict get $times $instance,clk]] count earliest mean latest
        set inside [expr {$latest - $at_pin}]
        set verdict within
        if {$inside > $partition_share} {
            set verdict over
        }
        puts [format "clock_report: %s clock pin at %.1f ps; inside max %.1f ps, mean %.1f ps, %s its share of %d ps" \
            $instance $at_pin $inside [expr {$mean - $at_pin}] $verdict $partition_share]
    }
    set verdict within
    if {$trunk > $trunk_share} {
        set verdict over
    }
    puts [format "clock_report: top trunk to the partition clock pins %.1f ps, %s its share of %d ps" $trunk $verdict $trunk_share]
    lassign [spread [dict get $times top,clk]] count earliest mean latest
    puts [format "clock_report: top registers %.1f to %.1f ps, mean %.1f ps" $earliest $latest $mean]
}

if {$mode eq "shift"} {
    # Measure each phase at the registers of its own partition
    set clk_period [get_property [get_clocks clk] period]
    set phase_period [get_property [get_clocks phase0] period]
    set phases {}
    foreach instance $partitions {
        set phase phase[string index $instance end]
        foreach key [dict keys $times $instance,*] {
            if {$key ne "$instance,$phase" && ![string match *,unclocked $key]} {
                lappend failures "[llength [dict get $times $key]] registers in $instance shift on [lindex [split $key ,] 1], not $phase"
            }
        }
        if {![dict exists $times $instance,$phase]} {
            error "clock_report: $phase reaches no register in $instance"
        }
        lassign [spread [dict get $times $instance,$phase]] count earliest mean latest
        puts [format "clock_report: %s at %s over %d registers: %.1f to %.1f ps, mean %.1f ps" $phase $instance $count $earliest $latest $mean]
        lappend phases [list $earliest $mean $latest]
    }

    # Compare each phase with the next, the last with the first one period on; the gap from the
    # latest edge of one to the earliest of the next must keep a clk period less the skew limit
    foreach index {0 1 2 3} {
        set next [expr {($index + 1) % 4}]
        set shift [expr {$next == 0 ? $phase_period : 0.0}]
        lassign [lindex $phases $index] earliest mean latest
        lassign [lindex $phases $next] next_earliest next_mean next_latest
        set spacing [expr {$next_mean + $shift - $mean}]
        set gap [expr {$next_earliest + $shift - $latest}]
        puts [format "clock_report: phase%d to phase%d spacing %.1f ps between means, %.1f ps from the latest to the earliest edge" \
            $index $next $spacing $gap]
        if {$gap <= 0} {
            lappend failures [format "phase%d reaches a register after phase%d, out of order by %.1f ps" $index $next [expr {-$gap}]]
        } elseif {$gap < $clk_period - $skew_limit} {
            lappend failures [format "phase%d to phase%d edges %.1f ps apart, under %.1f ps" $index $next $gap [expr {$clk_period - $skew_limit}]]
        }
    }
}

# Judge, and never pass on estimated wires
foreach failure $failures {
    puts "clock_report: FAIL $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
if {$estimate} {
    puts "clock_report: DEVELOPMENT RUN, limits met on estimated wires, not a result"
    exit 3
}
puts "clock_report: PASS $mode"
