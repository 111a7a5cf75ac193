# Routed design change at the top: rst_n taps ahead of the hold chain
#
# The ECO's shift passes repair hold in shift alone, where the partitions' rst_n pins take the pin
# through the reset bypass and need about 250 ps of delay, and they put that delay on the pin's
# trunk. The gate that forms port_enable, and behind it the SLVERR condition of u_csr's write
# response on aclk, took the pin after five hold buffers and a placement buffer, 266 ps at SS, and
# the functional path from rst_n into the BRESP register read -212.4 ps at SS before the ECO's second
# round, with +303.6 ps of hold (top-signoff-twelfth).
#
# This session reads the final routing (ECO_RESET_FROM) and its extraction (ECO_RESET_SPEF), times
# func at SS, and moves every gate input in the pin's buffer tree whose functional setup slack is
# below the margin to the tree's first net, after the port's buffer. Only the nets that lose or gain
# a pin are routed again. Where no such input stands, the database is written unchanged. Hold of the
# moved inputs is judged by flow/eco_hold_last.tcl in shift and by sign-off in every mode.

source flow/platform.tcl
if {$corner ne "SS"} {
    error "eco_reset_tap: runs at SS alone, not $corner"
}
read_db $out/$::env(ECO_RESET_FROM)
apply_kit_rules
set block [ord::get_db_block]
read_spef $out/$::env(ECO_RESET_SPEF)
set ::clock_tree_built 1
source flow/flow_constraints.tcl
set_propagated_clock [all_clocks]

set setup_margin 20.0
proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc pin_slack {iterm side} {
    return [get_property [get_pins [iterm_name $iterm]] slack_$side]
}
proc setup_worst {} {
    return [expr {1e12 * [sta::worst_slack_cmd max]}]
}
puts [format "eco_reset_tap: on the final routing, func at SS: setup %.1f ps" [setup_worst]]

# Find the tree's first net: the port's buffer output, or the port net where no buffer stands
set port_net [[$block findBTerm rst_n] getNet]
set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set head $port_net
if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set head [[[lindex $loads 0] getInst] findITerm Y]
    set head [$head getNet]
}
puts "eco_reset_tap: the tree of rst_n starts at net [$head getName]"

# Walk the buffers below it and collect every other input whose setup misses the margin
set victims {}
set front [list $head]
while {[llength $front] > 0} {
    set next {}
    foreach net $front {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                lappend next [[$inst findITerm Y] getNet]
            } elseif {$net ne $head && [pin_slack $iterm max] < $setup_margin} {
                lappend victims $iterm
            }
        }
    }
    set front $next
}
if {[llength $victims] == 0} {
    puts "eco_reset_tap: no input below the tree's first net misses $setup_margin ps of setup, nothing moved"
    write_db $out/$::env(ECO_RESET_TO)
    exit
}

# Move each such input up the tree one buffer at a time, and stop at the first net where its setup
# meets the margin, so that it keeps as much of the chain's delay as it can for hold
global_route -start_incremental
set touched [list]
foreach iterm $victims {
    set name [iterm_name $iterm]
    set from [$iterm getNet]
    set before [pin_slack $iterm max]
    set steps 0
    while {[pin_slack $iterm max] < $setup_margin && [$iterm getNet] ne $head} {
        set driver [[$iterm getNet] getFirstOutput]
        set up [[[$driver getInst] findITerm A] getNet]
        foreach net [list [$iterm getNet] $up] {
            if {$net ni $touched} {
                lappend touched $net
            }
        }
        $iterm disconnect
        $iterm connect $up
        incr steps
    }
    puts [format "eco_reset_tap: %s moved %d buffers up from %s to %s, setup %.1f ps before, %.1f ps after, hold %.1f ps" \
        $name $steps [$from getName] [[$iterm getNet] getName] $before [pin_slack $iterm max] [pin_slack $iterm min]]
}
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
puts [format "eco_reset_tap: after the move, with global routes on the touched nets, func at SS: setup %.1f ps" [setup_worst]]

set_thread_count 8
detailed_route -output_drc $out/5_eco_reset_drc.rpt -droute_end_iter 12 -verbose 1
check_antennas
write_db $out/$::env(ECO_RESET_TO)
