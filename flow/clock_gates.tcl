# Macro clock gate placement in the tree

# The tree builder hangs the gates in front of macros on a tree of its own, which clocked the SRAMs
# 54 to 128 ps after the registers. Each such gate is moved to the buffer of the register tree
# whose arrival brings its macro's clock the planned lead ahead of the registers' mean: 50 ps for
# an SRAM, for its 50 ps of hold, and at the top a partition's own insertion.

set block [ord::get_db_block]

# Find the instance that drives a net
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc arrival {pin} {
    set value [get_property [get_pins $pin] arrival_max_rise]
    if {$value eq ""} {
        error "clock_gates: no clock arrival at $pin"
    }
    return $value
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Sort clock pins into registers on clock clk and macros behind a gate of their own
proc sort_sinks {} {
    global block registers macro_pin macro_lead
    set registers {}
    array unset macro_pin
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[dict exists $macro_lead $name]} {
            set pin [$inst findITerm clk]
            set gate [driver_of [$pin getNet]]
            if {$gate ne "" && [is_gate $gate]} {
                set macro_pin($gate) [pin_name $pin]
            }
            continue
        }
        if {![regexp {^(SDF|DFF)} $name]} {
            continue
        }
        set pin [pin_name [$inst findITerm CLK]]
        if {[get_full_name [get_property [get_pins $pin] clocks]] eq "clk"} {
            lappend registers $pin
        }
    }
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [arrival $pin]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Collect the register tree's buffers, with their output arrival and place
proc tree_taps {} {
    global block macro_pin
    set taps {}
    foreach inst [$block getInsts] {
        if {![is_buffer $inst] || ![string match clkbuf* [$inst getName]]} {
            continue
        }
        set output [$inst findITerm Y]
        set net [$output getNet]
        set feeds_registers 0
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {$load ne $inst && ![info exists macro_pin($load)] && ![string match clkload* [$load getName]]} {
                set feeds_registers 1
            }
        }
        if {!$feeds_registers} {
            continue
        }
        lassign [$output getAvgXY] found x y
        lappend taps [list $net [arrival [pin_name $output]] $x $y]
    }
    if {[llength $taps] == 0} {
        error "clock_gates: the register tree has no buffers to hang gates on"
    }
    return $taps
}

# Choose the tap whose arrival plus the wire to the gate comes nearest the wanted arrival
proc nearest_tap {taps wanted x y} {
    global wire_ps_per_um
    set best ""
    set best_score 1e9
    foreach tap $taps {
        lassign $tap net time tap_x tap_y
        set distance [expr {(abs($x - $tap_x) + abs($y - $tap_y)) / 1000.0}]
        set score [expr {abs($time + $wire_ps_per_um * $distance - $wanted) + 0.05 * $distance}]
        if {$score < $best_score} {
            set best_score $score
            set best $net
        }
    }
    return $best
}

# List the macro gates by instance name, because the array's own order follows the handles'
# addresses, which change from run to run, and numbered the new buffers differently in each
proc gates_by_name {} {
    global macro_pin
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [array names macro_pin]]
}

# Feed each macro gate from the tap that gives its macro the planned lead, through a buffer beside
# the tap, so that the wire to the gate loads the buffer and not the tree; a gate hung on the tap
# directly slowed the registers under it by up to 40 ps
proc balance_gates {} {
    global block registers macro_pin buffer_ps
    sort_sinks
    set target [mean_arrival $registers]
    set taps [tree_taps]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set moved 0
    foreach gate [gates_by_name] {
        set clock [arrival [$gate getName]/CLK]
        set branch [expr {[arrival $macro_pin($gate)] - $clock}]
        set lead [macro_lead_of $gate]

        # Leave a gate whose macro leads by the planned amount within 15 ps
        if {abs($target - [arrival $macro_pin($gate)] - $lead) <= 15.0} {
            continue
        }
        set pin [$gate findITerm CLK]
        lassign [$pin getAvgXY] found x y
        set net [nearest_tap $taps [expr {$target - $lead - $branch - $buffer_ps}] $x $y]
        incr moved
        set buffer [odb::dbInst_create $block $master macro_clock_buffer_$moved]
        set output [odb::dbNet_create $block macro_clock_$moved]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $pin disconnect
        $pin connect $output
        lassign [[[driver_of $net] findITerm Y] getAvgXY] found tap_x tap_y
        $buffer setLocation $tap_x $tap_y
        $buffer setPlacementStatus PLACED
    }
    return $moved
}

# Find the planned lead of the macro behind a gate
proc macro_lead_of {gate} {
    global block macro_pin macro_lead
    lassign [split $macro_pin($gate) /] macro
    return [dict get $macro_lead [[[$block findInst $macro] getMaster] getName]]
}

# Remove the buffers that the moves left without loads, with the tree builder's dummy loads
proc remove_idle_buffers {} {
    global block
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![is_buffer $inst] || ![string match clkbuf* [$inst getName]]} {
                continue
            }
            set net [[$inst findITerm Y] getNet]
            set dummies {}
            set loads 0
            if {$net ne "NULL"} {
                foreach iterm [$net getITerms] {
                    set load [$iterm getInst]
                    if {$load eq $inst} {
                        continue
                    }
                    if {[string match clkload* [$load getName]]} {
                        lappend dummies $load
                    } else {
                        incr loads
                    }
                }
            }
            if {$loads > 0} {
                continue
            }
            foreach dummy $dummies {
                odb::dbInst_destroy $dummy
            }
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set found 1
        }
    }
    return $removed
}

# Print the spread of the registers' arrivals and each macro's lead
proc report_gates {} {
    global registers macro_pin
    sort_sinks
    set times {}
    foreach pin $registers {
        lappend times [arrival $pin]
    }
    set times [lsort -real $times]
    set target [mean_arrival $registers]
    puts [format "clock_gates: %d registers from %.1f to %.1f ps, mean %.1f ps" \
        [llength $times] [lindex $times 0] [lindex $times end] $target]
    foreach gate [gates_by_name] {
        puts [format "clock_gates: %s leads by %.1f ps, planned %.1f" $macro_pin($gate) \
            [expr {$target - [arrival $macro_pin($gate)]}] [macro_lead_of $gate]]
    }
}

# Take the partitions' gates off the clock before the tree is built, and list them
proc hold_partition_gates {} {
    global block
    set held {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "stripe_denoiser"} {
            continue
        }
        set gate [driver_of [[$inst findITerm clk] getNet]]
        if {$gate eq "" || ![is_gate $gate]} {
            error "clock_gates: [$inst getName]/clk is not driven by a clock gate"
        }
        set pin [$gate findITerm CLK]
        lappend held [list $gate [pin_name [$inst findITerm clk]]]
        $pin disconnect
    }
    return $held
}

# Put a chain of buffers in front of some loads of a net, beside a place, and return its output;
# nets and cells are named apart, since Verilator refuses a cell named like a net
proc delay_chain {net loads stages name x y} {
    global block
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    for {set stage 0} {$stage < $stages} {incr stage} {
        set buffer [odb::dbInst_create $block $master ${name}_$stage]
        set output [odb::dbNet_create $block ${name}_${stage}_output]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net $output
    }
    foreach iterm $loads {
        if {[$iterm isOutputSignal]} {
            continue
        }
        $iterm disconnect
        $iterm connect $net
    }
    return $net
}

# Place delay chains at the middle of the die, away from the pin region at the south edge, whose
# routing a chain of 30 buffers beside the clock port overflowed; return the place and the delay of
# the wire to it, at the 0.55 ps a micron that the trunk's repeaters showed
proc chain_place {from_x from_y} {
    global block
    set die [$block getDieArea]
    set x [expr {([$die xMin] + [$die xMax]) / 2}]
    set y [expr {([$die yMin] + [$die yMax]) / 2}]
    set distance [expr {(abs($x - $from_x) + abs($y - $from_y)) / double([$block getDefUnits])}]
    return [list $x $y [expr {0.55 * $distance}]]
}

# Drive the clock port's load from one buffer beside the pin, because the port's driver saw the
# wire to the tree's root and took 149 ps; then feed each partition's gate through a buffer of its
# own, buffer the long trunk wires, and delay the top's tree by a chain of buffers until the top's
# registers meet the partitions' ones, whose clock comes the partition's own insertion after its pin
proc build_trunk {held lead stage_ps} {
    global block registers
    set db [ord::get_db]
    set port_net [$block findNet clk]
    set port_box [[lindex [$port_net getBTerms] 0] getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
    set root_net [delay_chain $port_net [$port_net getITerms] 1 clock_port_buffer $port_x $port_y]

    # Run a trunk of BUFx12 repeaters at most 90 um apart from the port up, then across, to each
    # partition's gate
    set rest [$root_net getITerms]
    set master [$db findMaster BUFx12_ASAP7_75t_L]
    set dbu [$block getDefUnits]
    set index 0
    foreach item $held {
        lassign $item gate partition_pin
        lassign [[$gate findITerm CLK] getAvgXY] found gate_x gate_y
        set rise [expr {abs($gate_y - $port_y)}]
        set length [expr {$rise + abs($gate_x - $port_x)}]
        set repeaters [expr {max(1, int(ceil($length / (90.0 * $dbu))))}]
        set net $root_net
        for {set repeater 0} {$repeater < $repeaters} {incr repeater} {
            set along [expr {$length * $repeater / $repeaters}]
            if {$along <= $rise} {
                set x $port_x
                set y [expr {$port_y + ($gate_y > $port_y ? 1 : -1) * $along}]
            } else {
                set x [expr {$port_x + ($gate_x > $port_x ? 1 : -1) * ($along - $rise)}]
                set y $gate_y
            }
            set buffer [odb::dbInst_create $block $master partition_clock_${index}_$repeater]
            set output [odb::dbNet_create $block partition_clock_${index}_${repeater}_output]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            $buffer setLocation [expr {round($x)}] [expr {round($y)}]
            $buffer setPlacementStatus PLACED
            set net $output
        }
        [$gate findITerm CLK] connect $net
        incr index
    }

    # Route the trunk at double width and spacing, since its wires run up to 90 um between
    # repeaters and the partitions' clock pins stood 289 to 357 ps from the port (top-signoff-1)
    set rule [$block findNonDefaultRule clock_trunk]
    if {$rule eq "NULL"} {
        create_ndr -name clock_trunk -width {M4:M5 0.048 M6:M7 0.064} -spacing {M4:M5 0.048 M6:M7 0.064}
        set rule [$block findNonDefaultRule clock_trunk]
    }
    foreach net [$block getNets] {
        if {[string match partition_clock_*_output [$net getName]] || [$net getName] eq [$root_net getName]} {
            $net setNonDefaultRule $rule
        }
    }
    detailed_placement
    estimate_parasitics -placement

    # Measure how far the top's registers and each partition's registers stand apart
    sort_sinks
    set top_mean [mean_arrival $registers]
    set partition_sum 0.0
    foreach item $held {
        set partition_sum [expr {$partition_sum + [arrival [lindex $item 1]] + $lead}]
    }
    set partition_mean [expr {$partition_sum / [llength $held]}]
    lassign [chain_place $port_x $port_y] chain_x chain_y wire_ps
    set stages [expr {max(0, round(($partition_mean - $top_mean - $wire_ps) / $stage_ps))}]
    puts [format "clock_gates: top registers %.1f ps, partition registers %.1f ps, %d delay stages on the top's tree" \
        $top_mean $partition_mean $stages]
    set net $root_net
    set loads $rest
    if {$stages > 0} {
        set net [delay_chain $root_net $rest $stages clock_delay $chain_x $chain_y]
        set loads [$net getITerms]
    }

    # Measure again and lengthen the chain while the top's registers still lead by half a stage
    for {set round 1} {$round <= 3} {incr round} {
        detailed_placement
        estimate_parasitics -placement
        sort_sinks
        set top_mean [mean_arrival $registers]
        set more [expr {round(($partition_mean - $top_mean) / $stage_ps)}]
        puts [format "clock_gates: round %d, top registers %.1f ps, %d more delay stages" $round $top_mean [expr {max(0, $more)}]]
        if {$more <= 0} {
            break
        }
        set net [delay_chain $net $loads $more clock_delay_${round} $chain_x $chain_y]
        set loads [$net getITerms]
    }

    # Leave the partitions' trunks without delay stages here: placement estimates read the long
    # trunks up to 50 ps slow and the delay chains up to 18 ps fast, so that the two partitions that
    # were delayed here ended 88 ps after the others (top-signoff-4). The routed design's first ECO
    # step evens the partitions and the top's registers on extracted wires (flow/eco_clock.tcl)
}

# Print each partition's register arrival, its clock pin's plus the partition's insertion
proc report_partitions {held lead} {
    global registers
    sort_sinks
    set top_mean [mean_arrival $registers]
    foreach item $held {
        set pin [lindex $item 1]
        puts [format "clock_gates: %s at %.1f ps, its registers at about %.1f ps against the top's %.1f ps" \
            $pin [arrival $pin] [expr {[arrival $pin] + $lead}] $top_mean]
    }
}

# List the clock pins of the registers of one clock
proc clock_registers {clock_name} {
    global block
    set pins {}
    foreach inst [$block getInsts] {
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            continue
        }
        set pin [pin_name [$inst findITerm CLK]]
        if {[get_full_name [get_property [get_pins $pin] clocks]] eq $clock_name} {
            lappend pins $pin
        }
    }
    return $pins
}

# Delay a second clock's tree at its port by a chain until its registers meet clk's, because paths
# between the two are timed as synchronous and a gap between the trees needs hold buffers on every
# path from the later clock to the earlier
proc align_clock {port_name stage_ps} {
    global block
    set port_net [$block findNet $port_name]
    set target [mean_arrival [clock_registers clk]]
    set mean [mean_arrival [clock_registers $port_name]]
    set port_box [[lindex [$port_net getBTerms] 0] getBBox]
    lassign [chain_place [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]] x y wire_ps
    set stages [expr {max(0, round(($target - $mean - $wire_ps) / $stage_ps))}]
    delay_chain $port_net [$port_net getITerms] $stages ${port_name}_delay $x $y
    puts [format "clock_gates: %s registers at %.1f ps against clk's %.1f ps, %d delay stages" \
        $port_name $mean $target $stages]

    # Measure again with the chain placed and add stages at its head while the registers still lead
    # by over half a stage. The wire estimate took 7 stages for a gap of 278 ps, and aclk's
    # registers then stood about 110 ps ahead of clk's, which an inter-clock hold margin turned into
    # hold buffers on every aclk to clk path (top-cts-17)
    for {set round 1} {$round <= 3} {incr round} {
        detailed_placement
        estimate_parasitics -placement
        set target [mean_arrival [clock_registers clk]]
        set mean [mean_arrival [clock_registers $port_name]]
        set more [expr {round(($target - $mean) / $stage_ps)}]
        puts [format "clock_gates: %s registers at %.1f ps against clk's %.1f ps after %d stages" \
            $port_name $mean $target $stages]
        if {$more <= 0} {
            break
        }
        delay_chain $port_net [$port_net getITerms] $more ${port_name}_delay_${round} $x $y
        incr stages $more
    }
    return $stages
}

# Tell whether a clock pin's tree passes a clock gate on its way from the port
proc behind_gate {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 0
        }
        if {[is_gate $driver]} {
            return 1
        }
        if {![is_buffer $driver]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Tell whether a clock net reaches a clock gate through buffers
proc feeds_gate {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[is_gate $load]} {
            return 1
        }
        if {[is_buffer $load] && [feeds_gate [[$load findITerm Y] getNet]]} {
            return 1
        }
    }
    return 0
}

# Take stages out of the chain in front of the registers that no gate stops, the clock-control
# flops, while they trail the gated registers by over half a stage: the builder balanced them
# against its own estimate of the gated branch, and they came 120 ps after the registers that they
# enable (top-grt-4). Stages go from the end of the chain nearest the flops, one a round.
proc balance_free_registers {stage_ps} {
    global block
    set removed 0
    while {1} {
        estimate_parasitics -placement
        set free {}
        set gated {}
        foreach pin [clock_registers clk] {
            lassign [split $pin /] name
            if {[behind_gate [[$block findInst $name] findITerm CLK]]} {
                lappend gated $pin
            } else {
                lappend free $pin
            }
        }
        if {[llength $free] == 0 || [llength $gated] == 0} {
            return $removed
        }
        set late [expr {[mean_arrival $free] - [mean_arrival $gated]}]
        puts [format "clock_gates: %d free registers trail %d gated ones by %.1f ps" [llength $free] [llength $gated] $late]
        if {$late < $stage_ps / 2.0} {
            return $removed
        }

        # Find the last buffer of a single-load chain above the free registers, below the point
        # where the gated branch leaves
        lassign [split [lindex $free 0] /] name
        set net [[[$block findInst $name] findITerm CLK] getNet]
        set chain ""
        while {$net ne "NULL"} {
            set driver [driver_of $net]
            if {$driver eq "" || ![is_buffer $driver] || [feeds_gate $net]} {
                break
            }
            set input [[$driver findITerm A] getNet]
            if {[llength [$net getITerms]] == 2 && [llength [$input getITerms]] == 2} {
                set chain $driver
                break
            }
            set net $input
        }
        if {$chain eq ""} {
            puts "clock_gates: no chain stage left in front of the free registers"
            return $removed
        }

        # Bypass that stage
        set input [[$chain findITerm A] getNet]
        set output [[$chain findITerm Y] getNet]
        set load ""
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $chain} {
                set load $iterm
            }
        }
        [$chain findITerm A] disconnect
        [$chain findITerm Y] disconnect
        $load disconnect
        $load connect $input
        odb::dbInst_destroy $chain
        odb::dbNet_destroy $output
        incr removed
    }
}
