# Routed design change at the top: clock trim
#
# The trunk and the top's delay chain are sized on placement estimates, which read the long trunk
# wires up to 50 ps slow, so that the partitions' clock pins stood 284 to 372 ps from the port and
# the top's registers up to 90 ps away from the partitions' ones (top-signoff-4). This session
# measures the routed wires' extraction at SS alone, where the trunk's generated clocks see one
# corner, and adds delay stages in front of each early partition's clock gate and at the head of the
# top's tree, until the partitions' pins meet and the top's registers stand the partition's mean
# insertion after them. New buffers are legalised and given global routes; flow/eco.tcl routes them.

source flow/platform.tcl
if {[llength $corners] > 1} {
    error "eco_clock: trim the clock with one corner loaded"
}
read_db $out/5_2_route.odb
apply_kit_rules
set block [ord::get_db_block]

# Time on the routed wires' extraction, written by flow/extract_routed.tcl
read_spef $out/5_2_route.spef
set ::clock_tree_built 1
source flow/flow_constraints.tcl
set_propagated_clock [all_clocks]

# Read the partition's mean insertion after its clock pin, from its views
source flow/clock_gates.tcl
set macro_lead {fakeram7_256x256 50}
set lead [string trim [read [open build/stripe_denoiser/stripe_denoiser_insertion.txt]]]

# Measure the partitions' clock pins and the top's registers
proc trim_figures {} {
    global block registers
    sort_sinks
    set pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "stripe_denoiser"} {
            set pin [pin_name [$inst findITerm clk]]
            dict set pins $pin [arrival $pin]
        }
    }
    return [list $pins [mean_arrival $registers]]
}
lassign [trim_figures] pins top_mean
dict for {pin at} $pins {
    puts [format "eco_clock: %s at %.1f ps before the trim" $pin $at]
}
puts [format "eco_clock: top registers at %.1f ps mean, the partitions' at their pin plus %.1f ps" $top_mean $lead]

# Aim every partition pin at the latest one, or later where the top's registers trail it by more
# than the partition's insertion. A BUFx12 stage with a short wire takes 23.4 to 25.2 ps at SS
# (clock_delay_1_* in top-signoff-4)
set stage_ps 24.0
set target [tcl::mathfunc::max {*}[dict values $pins] [expr {$top_mean - $lead}]]
puts [format "eco_clock: partition pins aimed at %.1f ps, the top's registers at %.1f ps" $target [expr {$target + $lead}]]

# Record every cell that stands now, so that only the new buffers move in legalisation
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend held $inst
    }
}
global_route -start_incremental

# Find the net after the last stage of the top's delay chain, which feeds the top's tree
proc chain_tail {} {
    global block
    foreach inst [$block getInsts] {
        if {![string match clock_delay* [$inst getName]] && ![string match clock_trim_top* [$inst getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        set next [lmap iterm [$output getITerms] {expr {[$iterm isOutputSignal] ? [continue] : [[$iterm getInst] getName]}}]
        if {[llength [lsearch -all [lsearch -all -inline -not $next clock_trim_top*] clock_delay*]] == 0
            && [llength [lsearch -all $next clock_trim_top*]] == 0} {
            return $output
        }
    }
    error "eco_clock: the top's tree has no delay chain to lengthen"
}

# Delay each early partition in front of its clock gate, beside the gate, and the top's tree after
# its delay chain; measure again, since a stage in front of a gate also sharpens the gate's clock
# slew, and add stages while a pin still trails its aim by more than half a stage
set added 0
lassign [chain_place 0 0] chain_x chain_y
for {set round 1} {$round <= 3} {incr round} {
    set more 0
    dict for {pin at} $pins {
        set stages [expr {round(($target - $at) / $stage_ps)}]
        if {$stages <= 0} {
            continue
        }
        set partition [lindex [split $pin /] 0]
        set gate [driver_of [[[$block findInst $partition] findITerm clk] getNet]]
        set gate_clock [$gate findITerm CLK]
        lassign [$gate_clock getAvgXY] found gate_x gate_y
        delay_chain [$gate_clock getNet] [list $gate_clock] $stages clock_trim_${round}_${partition} $gate_x $gate_y
        incr more $stages
        puts "eco_clock: round $round, $stages stages in front of [$gate getName]"
    }
    set stages [expr {round(($target + $lead - $top_mean) / $stage_ps)}]
    if {$stages > 0} {
        set tail [chain_tail]
        set loads [expr {[llength [$tail getITerms]] - 1}]
        delay_chain $tail [$tail getITerms] $stages clock_trim_top_${round} $chain_x $chain_y
        incr more $stages
        puts "eco_clock: round $round, $stages stages after the top's delay chain, in front of $loads loads"
    }
    if {$more == 0} {
        break
    }
    incr added $more
    lassign [trim_figures] pins top_mean
}

# Legalise the new buffers with every other cell held
foreach inst $held {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental -allow_congestion

# Report the arrivals that the trim gives, with no wire yet on the new nets
lassign [trim_figures] pins top_mean
dict for {pin at} $pins {
    puts [format "eco_clock: %s at %.1f ps after the trim" $pin $at]
}
puts [format "eco_clock: %d buffers added, top registers at %.1f ps mean after the trim" $added $top_mean]
write_db $out/5_2_clock.odb
