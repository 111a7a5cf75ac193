# Routed design change: repair on the routed database

# Repairs what the routed design still misses, on the routed wires' own extraction: slew,
# capacitance and fanout, then setup and hold, with only new and resized cells moving and only the
# changed nets routed again. Global route's estimate read the partition 22 ps better in setup and
# 14 ps better in hold than the extraction of its routed wires (stripe-route-5, finished).

source flow/platform.tcl

# The partition runs two rounds. In its first, setup repair left +20.0 ps at SS, and after 2,477
# hold buffers and the reroute the finished database read -4.4 ps (stripe-finish-11), so a second
# round repairs on the extraction of the first one's routing where that still misses.
# The top runs three rounds. The first starts from the routed database with shift's hold buffers on
# its chains (flow/eco_shift.tcl). Its repair reads the extraction of the routed wires, which has no
# wire for a net that repair makes or splits, so new buffers were sized for pins alone: after the
# reroute, 22 drivers of long nets to the partitions stood at up to 426 ps against the slew limit of
# 320 ps (wire10647, a BUFx2 on 65 fF) and setup ended at -7.9 ps (top-signoff-3). The second round
# repairs again on the extraction of the first one's routing. Estimating every wire from global route
# instead read hold at -140 ps after the first round, and placement estimates cannot join an
# extraction in one session (EST-0104). After the second round, an aclk to clk path through ten
# hold buffers stood at -7.9 ps at SS (top-signoff-5), where it had read -36.8 ps before that
# round's repair: a third round repairs on the extraction of the second one's routing, where that
# still misses.
set eco_round 1
if {[info exists ::env(ECO_ROUND)]} {
    set eco_round $::env(ECO_ROUND)
}
if {$level ne "melodica_nr" && $eco_round == 1} {
    set eco_from 5_2_route
    set eco_to 5_3_eco_1
} elseif {$level ne "melodica_nr"} {
    set eco_from 5_3_eco_1
    set eco_to 5_3_eco
} elseif {$eco_round == 1} {
    set eco_from 5_2_shift
    set eco_to 5_3_eco_1
} elseif {$eco_round == 2} {
    set eco_from 5_3_eco_1
    set eco_to 5_3_eco_2
} else {
    set eco_from 5_3_eco_2
    set eco_to 5_3_eco
}
read_db $out/$eco_from.odb
apply_kit_rules
set block [ord::get_db_block]

# Record every cell, its master and the nets of its pins
array set master_before {}
array set place_before {}
array set nets_before {}
foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
    set place_before([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set nets_before([$net getName]) [lsort $pins]
}

# Time on the routed wires' extraction with the kit's one rule set, which serves every corner,
# written by flow/extract_routed.tcl in a session of its own
set spef_from [expr {$eco_from eq "5_2_shift" ? "5_2_route" : $eco_from}]
foreach view_corner $corners {
    if {[llength $corners] > 1} {
        read_spef -corner $view_corner $out/$spef_from.spef
    } else {
        read_spef $out/$spef_from.spef
    }
}
set ::clock_tree_built 1
source flow/flow_constraints.tcl
set_propagated_clock [all_clocks]
source flow/report.tcl
puts "eco: round $eco_round, before repair"
report_corners $corners

# The last round, the top's third and the partition's second, repairs only what the routing before
# it still misses: where setup and hold already meet at every corner on its extraction, it keeps the
# routed database as it stands, since a hold repair to its margin reroutes every net again
set last_round [expr {$level eq "melodica_nr" ? 3 : 2}]
if {$eco_round == $last_round} {
    set clean 1
    foreach view_corner $corners {
        foreach kind {max min} {
            if {[sta::worst_slack_scene [sta::find_scene $view_corner] $kind] < 0} {
                set clean 0
            }
        }
    }
    if {$clean} {
        puts "eco: round $eco_round, setup and hold met at every corner, nothing repaired"
        write_db $out/$eco_to.odb
        exit
    }
}

# Repair slew, capacitance and fanout, then setup and hold with margins for what the new cells'
# wires and the full reroute add; hold keeps the margin that flat timing takes from a partition.
# With a setup margin of 8 ps, repair left +8.1 ps on the extracted routing and the rerouted
# partition ended at -4.7 ps (stripe-finish-3): the reroute took 12.8 ps, so the margin is 20
global_route -start_incremental

# Size the clock tree's leaf buffers up from BUFx8 to BUFx12: 16 of the partition's 9,108 clock
# pins had a slew of up to 62.1 ps at TT against 60 ps (stripe-signoff-2)
set stronger [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set upsized 0
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]] && [[$inst getMaster] getName] eq "BUFx8_ASAP7_75t_L"} {
        $inst swapMaster $stronger
        incr upsized
    }
}
puts "eco: $upsized clock leaf buffers sized up"

# Split each of the partition's clock leaves whose sinks reach far from it: a second leaf buffer,
# fed from the same branch and placed among the far sinks, takes every sink more than 15 um from the
# leaf. One leaf of 30 sinks, 8 of them 25 um away, stood at 61.7 ps of clock slew at TT against 60
# ps after the reroute, where the next worst leaf had 49.9 ps (clkbuf_leaf_114_clk, stripe-signoff-7)
if {$level eq "stripe_denoiser" && $eco_round == 1} {
    set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set dbu [$block getDefUnits]
    set split 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_leaf_* [$inst getName]]} {
            continue
        }
        set output [$inst findITerm Y]
        lassign [$output getAvgXY] found driver_x driver_y
        set far {}
        set sum_x 0
        set sum_y 0
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > 15 * $dbu} {
                lappend far $iterm
                incr sum_x $x
                incr sum_y $y
            }
        }
        if {[llength $far] < 3} {
            continue
        }
        set name [$inst getName]_far
        set clone [odb::dbInst_create $block $leaf_master $name]
        set clone_net [odb::dbNet_create $block ${name}_net]
        $clone_net setSigType CLOCK
        [$clone findITerm A] connect [[$inst findITerm A] getNet]
        [$clone findITerm Y] connect $clone_net
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $clone_net
        }
        $clone setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
        $clone setPlacementStatus PLACED
        incr split
    }
    puts "eco: $split clock leaves split"
}

# Route the clock trunk at double width on M7 only: at double width on M4 and M5 its bends broke the
# rectangle-only rule, 18 markers that stood through twelve iterations (top-route-2), and on M6,
# which runs vertically, a width of twice the minimum broke M6.W.3 in 12 places (top-signoff-3). M6
# keeps the double spacing
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule ne "NULL"} {
    foreach layer_name {M4 M5 M6} {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set layer_rule [$trunk_rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
            $layer_rule setWidth [$layer getWidth]
            if {$layer_name ne "M6"} {
                $layer_rule setSpacing [$layer getSpacing]
            }
        }
    }
}

# Give each tie load a tie cell beside it, because one tie drove the scan enables of twelve SRAM
# clock gates at a slew of 444 ps, which repair leaves alone (stripe-signoff-2)
foreach tie_port {TIELOx1_ASAP7_75t_R/L TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_R/H TIEHIx1_ASAP7_75t_L/H} {
    repair_tie_fanout -separation 1 $tie_port
}

# Size the top's scan output buffers up to BUFx12f: each drives its scan_out pin from the spine over
# about 140 um of M7 above a lower partition, up to 123 fF, and as BUFx4f stood at up to 454 ps
# against the slew limit of 320 ps (top-signoff-3). Their nets stay kept from repair (below)
if {$level eq "melodica_nr"} {
    set strong_output [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
    set sized 0
    foreach bterm [$block getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            set driver [[$bterm getNet] getFirstOutput]
            if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] ne [$strong_output getName]} {
                [$driver getInst] swapMaster $strong_output
                incr sized
            }
        }
    }
    puts "eco: $sized scan output buffers sized up"
}

# Let repair_design buffer the port nets too, which placement kept from repair: scan_en reached
# the partition's four tree roots at up to 343 ps and missed capture by 106 ps (stripe-signoff-2).
# It only adds buffers, so each port still meets one; the nets are kept again before timing repair.
# The top's scan port nets stay kept: they rise on M7 over a lower partition, where no cell can
# stand, and the buffers that repair put on them went to the centre channel and the die edge,
# whose routes ran inside the partitions into 88 shorts (top-eco-3)
source flow/port_buffers.tcl
set port_nets {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$level eq "melodica_nr" && [string match scan_* [$bterm getName]]} {
        continue
    }
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$bterm getName] ni [port_clock_names]} {
        lappend port_nets [get_nets [$net getName]]
    }
}
unset_dont_touch $port_nets

# Repair slew to 10% inside the limit, because the reroute lengthened two BIST data nets of the
# partition to 327.9 ps against 320 (stripe-signoff-3)
repair_design -slew_margin 10
set_dont_touch $port_nets
repair_timing -setup -setup_margin 20 -skip_gate_cloning -sequence "unbuffer,sizeup,swap,buffer"

# Repair hold with 20 ps at the top, where 12 ps left -8.5 ps at SS and -3.5 ps at FF after the
# reroute (top-signoff-2), and with 16 ps in the partition. There 12 ps left a scan path at -0.5 ps
# at FF after the reroute (stripe-finish-9), and 20 ps ran out of buffers (RSZ-0060 at 5,571),
# since most scan connections stand 15 to 25 ps from the hold limit: stripe-finish-9 had 528
# endpoints within 14 ps at FF, 1,960 within 16 ps and 6,286 within 20 ps
if {$level eq "melodica_nr"} {
    set hold_margin 20
} else {
    set hold_margin 16
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10

# Repair must leave a buffer at every signal port (flow/port_buffers.tcl)
check_ports_buffered

# Legalise with every earlier cell that kept its size held where it stands; a resized cell may
# move, or it overlaps its neighbours
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Take the wires off every net whose pins changed, or whose cells were resized or moved, since
# their pin shapes no longer meet the routed wires; route those nets again
set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set pins {}
    set shapes_same 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set inst_name [$inst getName]
        lappend pins $inst_name/[[$iterm getMTerm] getName]
        if {![info exists master_before($inst_name)]
            || $master_before($inst_name) ne [[$inst getMaster] getName]
            || $place_before($inst_name) ne [list {*}[$inst getLocation] [$inst getOrient]]} {
            set shapes_same 0
        }
    }
    set name [$net getName]
    if {$shapes_same && [info exists nets_before($name)] && $nets_before($name) eq [lsort $pins]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
set added 0
foreach inst [$block getInsts] {
    if {![info exists master_before([$inst getName])]} {
        incr added
    }
}
puts "eco: $added cells added, $changed nets changed"

# Leave what congestion remains to the detailed router: at the top, the global router stopped with
# GRT-0232 once the leaves, ties and port nets had been repaired (top-eco-2)
global_route -end_incremental -allow_congestion

# Once anything changed, take the wires off every signal net and route them all again along their
# global guides: routed in part, the router stopped on a flop's D pin that had lost its access point
# beside a new hold buffer (DRT-1231, on a net that no repair touched)
if {$added > 0 || $changed > 0} {
    set cleared 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    puts "eco: wires taken off $cleared nets"
}

# Route the changed nets in detail, for at most twelve iterations; with nothing changed, keep the
# routed wires as they stand
set_thread_count 8
if {$added > 0 || $changed > 0} {
    detailed_route -output_drc $out/5_eco_drc.rpt -droute_end_iter 12 -verbose 1
    source flow/eco_markers.tcl
} else {
    puts "eco: nothing changed, no routing"
}
check_antennas
write_db $out/$eco_to.odb
