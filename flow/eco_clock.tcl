# Routed design change at the top: clock trim
#
# The trunk and the top's delay chain are sized on placement estimates, which read the long trunk
# wires up to 50 ps slow, so that the partitions' clock pins stood 284 to 372 ps from the port and
# the top's registers up to 90 ps away from the partitions' ones (top-signoff-4). This session
# measures the routed wires' extraction at SS alone, where the trunk's generated clocks see one
# corner, and adds delay stages in front of each early partition's clock gate and at the head of the
# top's tree, until the partitions' pins meet and the top's registers stand the partition's mean
# insertion after them. New buffers are legalised and given global routes; flow/eco.tcl routes them.
#
# The first pass estimates its new stages without wires: it aimed the partitions' pins at 289.3 to
# 310.7 ps, and once routed they stood at 303.9 to 359.7 ps, since a stage took 27 to 40 ps with
# its wires (top-signoff-5). The second pass (ECO_CLOCK_PASS=2) runs on the extraction of the ECO's
# first round, where the first pass's stages have their wires: it measures each chain's stages, and
# takes stages out of a chain that came late as well as adding them where a pin is early, in one
# round, since its later measurements would again lack the wires of what it changed.
#
# The trunk of each partition began with a repeater beside the clock port's buffer, one BUFx12 stage
# of about 30 ps that carried no wire; the slowest trunk, with no trim in front of its gate, reached
# its partition's clock pin at 301.9 ps at SS, and the top's delay chain was built to meet it, so
# that the trunk missed its share of 300 ps (309.9 ps in top-finish-11). The first pass takes those
# repeaters out, gives the port's buffer the four trunks' first wires as a BUFx24, and lets the
# stages of the top's delay chain go as well as its trims, so that the top's registers follow the
# partitions' pins down.

source flow/platform.tcl
if {[llength $corners] > 1} {
    error "eco_clock: trim the clock with one corner loaded"
}
set pass 1
if {[info exists ::env(ECO_CLOCK_PASS)]} {
    set pass $::env(ECO_CLOCK_PASS)
}
if {$pass == 1} {
    set clock_from 5_2_route
    set spef_from 5_2_route
    set clock_to 5_2_clock
    set first_round 1
    set rounds 3
} else {
    set clock_from 5_3_eco_1_routed
    set spef_from 5_3_eco_1
    set clock_to 5_3_eco_1_clock
    set first_round 4
    set rounds 1
}
puts "eco_clock: pass $pass, from $clock_from.odb on $spef_from.spef"
read_db $out/$clock_from.odb
apply_kit_rules
set block [ord::get_db_block]

# Time on the routed wires' extraction, written by flow/extract_routed.tcl
read_spef $out/$spef_from.spef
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

# List the stages whose names match a pattern that drive a net, from the last one back towards the
# trunk
proc stages_back {net pattern} {
    set stages {}
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp $pattern [$driver getName]]} {
            break
        }
        lappend stages $driver
        set net [[$driver findITerm A] getNet]
    }
    return $stages
}

# Measure a chain's delay a stage on the extracted wires, or take the planned one for no chain. A
# BUFx12 stage with a short wire takes 23.4 to 25.2 ps at SS (clock_delay_1_* in top-signoff-4)
set stage_ps 24.0
proc stage_delay {stages} {
    global stage_ps
    if {[llength $stages] == 0} {
        return $stage_ps
    }
    set last [lindex $stages 0]
    set first [lindex $stages end]
    set delay [expr {([arrival [$last getName]/Y] - [arrival [$first getName]/A]) / [llength $stages]}]
    return [expr {max($delay, 10.0)}]
}

# Take a stage out of its chain, handing its loads to its input net
proc remove_stage {buffer} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    odb::dbInst_destroy $buffer
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $output
    set wire [$input getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Each partition's gate and the trim stages in front of it
proc partition_chain {pin} {
    global block
    set partition [lindex [split $pin /] 0]
    set gate [driver_of [[[$block findInst $partition] findITerm clk] getNet]]
    return [list $partition $gate [stages_back [[$gate findITerm CLK] getNet] "^clock_trim_\\d+_${partition}_\\d+\$"]]
}

global_route -start_incremental

# Take out each trunk's first repeater, which stands beside the port's buffer and is fed by it, and
# drive the trunks' first wires from the port's buffer, made a BUFx24; the nets' global routes are
# made again below, and flow/eco.tcl routes them
set port_buffer_name clock_port_buffer_0
if {$pass == 1} {
    set port_buffer [$block findInst $port_buffer_name]
    if {$port_buffer eq "NULL"} {
        error "eco_clock: no clock port buffer $port_buffer_name"
    }
    set root_net [[$port_buffer findITerm Y] getNet]
    lassign [[$port_buffer findITerm Y] getAvgXY] found port_x port_y
    set taken {}
    foreach iterm [$root_net getITerms] {
        set load [$iterm getInst]
        if {$load eq $port_buffer || ![regexp {^partition_clock_\d+_0$} [$load getName]]} {
            continue
        }
        lassign [[$load findITerm A] getAvgXY] found x y
        set distance [expr {(abs($x - $port_x) + abs($y - $port_y)) / 1000.0}]
        if {$distance > 10.0} {
            error "eco_clock: [$load getName] stands $distance um from the port's buffer"
        }
        lappend taken $load
    }
    if {[llength $taken] != 4} {
        error "eco_clock: [llength $taken] trunk repeaters beside the port's buffer, not 4"
    }
    foreach load $taken {
        puts "eco_clock: trunk repeater [$load getName] taken out beside the port's buffer"
        remove_stage $load
    }
    $port_buffer swapMaster [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
    puts "eco_clock: $port_buffer_name made a BUFx24, [expr {[llength [$root_net getITerms]] - 1}] loads"

    lassign [trim_figures] pins top_mean
    dict for {pin at} $pins {
        puts [format "eco_clock: %s at %.1f ps with the trunk shortened, its new wires not yet routed" $pin $at]
    }
}

# The top's delay chain and its trims, of which every stage but the first may go
set top_pattern {^clock_(delay|trim_top)_}
proc top_chain {} {
    global top_pattern
    return [stages_back [chain_tail] $top_pattern]
}

# Aim every partition pin at the latest one, or later where the top's registers trail it by more
# than the partition's insertion; a trim chain may come earlier by the stages that it holds, and the
# top's delay chain by all its stages but one
set top_stages [top_chain]
set earliest [list [expr {$top_mean - $lead - ([llength $top_stages] - 1) * [stage_delay $top_stages]}]]
puts [format "eco_clock: %d stages in the top's delay chain, %.1f ps a stage" [llength $top_stages] [stage_delay $top_stages]]
dict for {pin at} $pins {
    lassign [partition_chain $pin] partition gate stages
    lappend earliest [expr {$at - [llength $stages] * [stage_delay $stages]}]
    if {[llength $stages] > 0} {
        puts [format "eco_clock: %d trim stages in front of %s, %.1f ps a stage" [llength $stages] [$gate getName] [stage_delay $stages]]
    }
}
set target [tcl::mathfunc::max {*}$earliest]
puts [format "eco_clock: partition pins aimed at %.1f ps, the top's registers at %.1f ps" $target [expr {$target + $lead}]]

# Record every cell that stands now, so that only the new buffers and the resized port buffer move
# in legalisation
set names_before {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ne $port_buffer_name} {
        dict set names_before [$inst getName] 1
    }
}

# Delay each early partition in front of its clock gate, beside the gate, and the top's tree after
# its delay chain; measure again, since a stage in front of a gate also sharpens the gate's clock
# slew, and add stages while a pin still trails its aim by more than half a stage; take stages out
# of a trim chain while its pin comes more than half a stage late
set added 0
set removed 0
lassign [chain_place 0 0] chain_x chain_y
for {set round $first_round} {$round < $first_round + $rounds} {incr round} {
    set more 0
    dict for {pin at} $pins {
        lassign [partition_chain $pin] partition gate trims
        set stages [expr {round(($target - $at) / [stage_delay $trims])}]
        if {$stages > 0} {
            set gate_clock [$gate findITerm CLK]
            lassign [$gate_clock getAvgXY] found gate_x gate_y
            delay_chain [$gate_clock getNet] [list $gate_clock] $stages clock_trim_${round}_${partition} $gate_x $gate_y
            incr added $stages
            incr more $stages
            puts "eco_clock: round $round, $stages stages in front of [$gate getName]"
        } elseif {$stages < 0 && [llength $trims] > 0} {
            set cut [expr {min(-$stages, [llength $trims])}]
            foreach buffer [lrange $trims 0 [expr {$cut - 1}]] {
                remove_stage $buffer
            }
            incr removed $cut
            incr more $cut
            puts "eco_clock: round $round, $cut stages taken from in front of [$gate getName]"
        }
    }
    set top_stages [top_chain]
    set stages [expr {round(($target + $lead - $top_mean) / [stage_delay $top_stages])}]
    if {$stages > 0} {
        set tail [chain_tail]
        set loads [expr {[llength [$tail getITerms]] - 1}]
        delay_chain $tail [$tail getITerms] $stages clock_trim_top_${round} $chain_x $chain_y
        incr added $stages
        incr more $stages
        puts "eco_clock: round $round, $stages stages after the top's delay chain, in front of $loads loads"
    } elseif {$stages < 0 && [llength $top_stages] > 1} {
        set cut [expr {min(-$stages, [llength $top_stages] - 1)}]
        foreach buffer [lrange $top_stages 0 [expr {$cut - 1}]] {
            remove_stage $buffer
        }
        incr removed $cut
        incr more $cut
        puts "eco_clock: round $round, $cut stages taken from the top's tree"
    }
    if {$more == 0} {
        break
    }
    lassign [trim_figures] pins top_mean
}

# Bring aclk's registers back to clk's, since the trim moves the top's tree and not aclk's, and the
# functional constraints leave the two pins only 40 ps apart, so a gap between the trees needs hold
# buffers on every path from the later clock to the earlier; stages go in or out at the end of
# aclk's chain, in front of the register clock mux
proc aclk_tail {} {
    global block
    foreach inst [$block getInsts] {
        if {![regexp {^aclk_(delay|trim)_} [$inst getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        set next [lmap iterm [$output getITerms] {expr {[$iterm isOutputSignal] ? [continue] : [[$iterm getInst] getName]}}]
        if {[llength [lsearch -all -regexp $next {^aclk_(delay|trim)_}]] == 0} {
            return $output
        }
    }
    error "eco_clock: aclk's tree has no delay chain"
}
for {set round 1} {$round <= 3} {incr round} {
    set clk_mean [mean_arrival [clock_registers clk]]
    set aclk_mean [mean_arrival [clock_registers aclk]]
    set aclk_stages [stages_back [aclk_tail] {^aclk_(delay|trim)_}]
    set stages [expr {round(($clk_mean - $aclk_mean) / [stage_delay $aclk_stages])}]
    puts [format "eco_clock: aclk registers at %.1f ps against clk's %.1f ps, %d stages in its chain" \
        $aclk_mean $clk_mean [llength $aclk_stages]]
    if {$stages > 0} {
        set tail [aclk_tail]
        delay_chain $tail [$tail getITerms] $stages aclk_trim_${pass}_${round} $chain_x $chain_y
        incr added $stages
        puts "eco_clock: aclk round $round, $stages stages added"
    } elseif {$stages < 0 && [llength $aclk_stages] > 1} {
        set cut [expr {min(-$stages, [llength $aclk_stages] - 1)}]
        foreach buffer [lrange $aclk_stages 0 [expr {$cut - 1}]] {
            remove_stage $buffer
        }
        incr removed $cut
        puts "eco_clock: aclk round $round, $cut stages taken out"
    } else {
        break
    }
}

# Legalise the new buffers with every other cell held
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $names_before [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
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
puts [format "eco_clock: %d buffers added, %d taken out, top registers at %.1f ps mean after the trim" $added $removed $top_mean]
puts [format "eco_clock: aclk registers at %.1f ps mean after the trim, clk's at %.1f ps" \
    [mean_arrival [clock_registers aclk]] [mean_arrival [clock_registers clk]]]
write_db $out/$clock_to.odb
