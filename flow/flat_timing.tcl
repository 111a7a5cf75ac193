# Flat timing of both levels

source flow/flat_design.tcl

set mode func
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
}
if {$mode ni {func shift capture mbist}} {
    error "flat_timing: MODE is func, shift, capture or mbist, not $mode"
}
# Name the run's files in a variable of its own, because the test constraints set name in their loops
set run_name ${mode}_$corner
if {$estimate} {
    set run_name ${run_name}_estimate
}
file delete $timing_dir/flat_$run_name.unconstrained
puts "flat_timing: mode $mode, corner $corner"

# Read the top's constraints with the tree built, so that clocks propagate through both levels
set ::clock_tree_built $tree_built
if {!$tree_built} {
    puts "flat_timing: no clock tree yet, so clocks stay ideal"
}
read_sdc flow/constraints/melodica_nr_$mode.sdc

# Refuse a constraint on a module pin, which a sign-off that reads the levels flat never sees
write_sdc -no_timestamp $timing_dir/flat_$run_name.sdc
set file [open $timing_dir/flat_$run_name.sdc]
set written [read $file]
close $file
set module_pins {}
foreach {match names} [regexp -all -inline {get_pins \{([^\}]*)\}} $written] {
    foreach pin [get_pins $names] {
        if {[get_property $pin is_hierarchical]} {
            lappend module_pins [get_full_name $pin]
        }
    }
}
if {[llength $module_pins] > 0} {
    error "flat_timing: the constraints name module pins: [lsort -unique $module_pins]"
}

# Fail on an input, register or generated clock that the constraints leave out
if {![check_setup -verbose -no_clock -no_input_delay -generated_clocks]} {
    error "flat_timing: the constraints leave inputs or clocks unconstrained in $mode"
}

# List the endpoints that no path reaches
set unconstrained {}
foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    lappend unconstrained {*}[lrange $finding 1 end]
}
set file [open $timing_dir/flat_$run_name.unconstrained w]
puts $file [join $unconstrained "\n"]
close $file

# Fail on each of them in func and mbist; in shift and capture the SRAM clocks are stopped, so the
# registers that take their read data have no path there, and only those that func leaves
# unconstrained too fail
set failed_endpoints $unconstrained
if {$mode in {shift capture}} {
    set func_list $timing_dir/flat_[regsub ^$mode $run_name func].unconstrained
    foreach {key path} [concat {*}[dict values $views]] {
        if {![file exists $func_list] || [file mtime $func_list] < [file mtime $path]} {
            error "flat_timing: time func at $corner on these views first, since $mode leaves some endpoints to it"
        }
    }
    set file [open $func_list]
    set func_endpoints [split [string trim [read $file]] "\n"]
    close $file
    set failed_endpoints {}
    foreach endpoint $unconstrained {
        if {$endpoint in $func_endpoints} {
            lappend failed_endpoints $endpoint
        }
    }
    puts "flat_timing: [llength $unconstrained] endpoints have no path in $mode, [expr {[llength $unconstrained] - [llength $failed_endpoints]}] of them timed in func"
}
if {[llength $failed_endpoints] > 0} {
    error "flat_timing: [llength $failed_endpoints] endpoints unconstrained in $mode, such as [lrange $failed_endpoints 0 4]"
}

# Fail in capture where a partition flop that takes rst_n and a top register loses the top's launch,
# because the rst_n cross-phase cuts must leave every path that does not start at the pin
if {$mode eq "capture"} {
    foreach stripe {1 2 3} {
        set ends [get_fanout -from [get_pins u_stripe$stripe/mbist_start] -endpoints_only -flat]
        if {[llength $ends] == 0} {
            error "flat_timing: no register behind u_stripe$stripe/mbist_start"
        }
        set paths [find_timing_paths -from [get_clocks phase0] -to $ends -path_delay max]
        if {[llength $paths] == 0} {
            error "flat_timing: capture leaves the phase0 paths into u_stripe$stripe's mbist_start register untimed"
        }
        set path [lindex $paths 0]
        puts [format "flat_timing: capture times phase0 from %s into %s, slack %.1f ps" \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
            [get_property $path slack]]
    }
}

# Collect worst and total slack for setup and hold
set figures {}
foreach side {max min} {
    lappend figures [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    lappend figures [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
}
lassign $figures setup_worst setup_total hold_worst hold_total
puts [format "flat_timing: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    $mode $corner $setup_worst $setup_total $hold_worst $hold_total]

# Write the worst paths of each group
set report $timing_dir/flat_$run_name.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 >> $report
puts "flat_timing: worst paths in $report"

# Count the pins over their slew limit in func at SS, where sign-off judges slew. Read flat, a
# partition's input pin is the input of the cell behind it, with the cell's own Liberty limit, where
# the top alone reads the partition's view, which gives its input pins no limit. Each violator line
# of the report names a pin and three figures; a line of another form stops the run
set slew_failed 0
if {$mode eq "func" && $corner eq "SS"} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 1
    set text [sta::redirect_string_end]
    set slow_pins {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match "max slew*" $line] || [string match "Pin *Limit*" $line]
            || [regexp {^-+$} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
            error "flat_timing: unparsed slew report line: $line"
        }
        lappend slow_pins [list $pin $slew $limit]
    }
    set slow_pins [lsort -real -decreasing -index 1 $slow_pins]
    if {[llength $slow_pins] > 0} {
        lassign [lindex $slow_pins 0] pin slew limit
        set partition_pins 0
        foreach entry $slow_pins {
            foreach instance $partitions {
                if {[string match $instance/* [lindex $entry 0]]} {
                    incr partition_pins
                    break
                }
            }
        }
        puts [format "flat_timing: func SS slew, %d pins over their limit, %d of them inside a partition, worst %.1f ps at %s (limit %.1f ps)" \
            [llength $slow_pins] $partition_pins $slew $pin $limit]
        set slew_failed 1
    } else {
        puts "flat_timing: func SS slew, no pin over its limit"
    }
}

# Judge the slack and the slew, and never pass on estimated wires
if {$setup_worst < 0 || $hold_worst < 0} {
    puts "flat_timing: FAIL, negative slack in $mode at $corner"
    exit 1
}
if {$slew_failed} {
    puts "flat_timing: FAIL, slew over the limit in $mode at $corner"
    exit 1
}
if {$estimate} {
    puts "flat_timing: DEVELOPMENT RUN, slack met on estimated wires, not a result"
    exit 3
}
puts "flat_timing: PASS $mode $corner"
