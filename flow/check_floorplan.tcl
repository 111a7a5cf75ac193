# Floorplan and scan targets

source flow/platform.tcl
set database $out/4_place.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
read_db $database
puts "check: $level, $database"

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

# Record one target's outcome
proc judge {passed message} {
    global failures
    if {$passed} {
        puts "check: pass: $message"
    } else {
        puts "check: FAIL: $message"
        incr failures
    }
}

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# Collect macros, flops and the area of cells, taps and macros
set macros {}
set cells {}
set flops 0
set used_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used_area [expr {$used_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
        if {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
            incr flops
        }
    }
}
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set die [$block getDieArea]

# Check every instance is placed
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
judge [expr {$unplaced == 0}] "$unplaced instances unplaced"

# Check macros lie inside the core and overlap nothing
set outside 0
set overlaps 0
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr outside
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            incr overlaps
        }
    }
}
judge [expr {$outside == 0 && $overlaps == 0}] "[llength $macros] macros, $outside outside the core, [expr {$overlaps / 2}] overlapping pairs"

# Check keep-outs: no cell within 2 um of a macro
set keepout [expr {round(1.9 * $dbu)}]
set macro_boxes {}
foreach macro $macros {
    set box [$macro getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
}
set intruders 0
foreach inst $cells {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach macro_box $macro_boxes {
        lassign $macro_box mx0 my0 mx1 my1
        if {$x0 < $mx1 && $mx0 < $x1 && $y0 < $my1 && $my0 < $y1} {
            incr intruders
        }
    }
}
judge [expr {$intruders == 0}] "$intruders cells inside the 2 um macro keep-out"

# Find the free width in front of a macro's pin edge, which is its west edge unless mirrored in y
proc pin_channel {inst macros} {
    global core
    set box [$inst getBBox]
    set mirrored [expr {[$inst getOrient] in {MY R180}}]
    set free [expr {$mirrored ? [$core xMax] - [$box xMax] : [$box xMin] - [$core xMin]}]
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
        if {$mirrored && [$other_box xMin] >= [$box xMax]} {
            set free [expr {min($free, [$other_box xMin] - [$box xMax])}]
        }
        if {!$mirrored && [$other_box xMax] <= [$box xMin]} {
            set free [expr {min($free, [$box xMin] - [$other_box xMax])}]
        }
    }
    return [microns $free]
}

# Check SRAM orientation: upright or mirrored in y, pins facing a channel of 14 um or more
set turned 0
set narrow {}
foreach inst $macros {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    if {[$inst getOrient] ni {R0 MY}} {
        incr turned
    }
    set free [pin_channel $inst $macros]
    if {$free < 13.9} {
        lappend narrow "[$inst getName] [format %.1f $free]"
    }
}
judge [expr {$turned == 0}] "$turned SRAMs turned away from R0 and MY"
judge [expr {[llength $narrow] == 0}] "SRAM pin channels under 14 um: [llength $narrow] [join $narrow {, }]"

# Find the die edge that a port lies on
proc port_side {bterm} {
    global die
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$box yMin] <= [$die yMin]} {
        return bottom
    } elseif {[$box yMax] >= [$die yMax]} {
        return top
    } elseif {[$box xMin] <= [$die xMin]} {
        return left
    }
    return right
}

proc port_centre {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Check pin layers against the level's top routing layer
set top_layer [expr {$level eq "stripe_denoiser" ? 6 : 7}]
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] isSpecial]} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[string range [[$box getTechLayer] getName] 1 end] > $top_layer} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
judge [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins above M$top_layer"

# Check the supply grid: the partition's ends at M6, the top's reaches M9
set grid_top 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $grid_top} {
                set grid_top [$layer getRoutingLevel]
            }
        }
    }
}
set wanted_grid [expr {$level eq "stripe_denoiser" ? 6 : 9}]
judge [expr {$grid_top == $wanted_grid}] "supply grid ends at M$grid_top, wanted M$wanted_grid"

# Check the flow routes signals no higher than the level allows
set settings [exec grep -h "set_routing_layers" flow/place.tcl]
set routing [regexp -inline {M2-\$top_layer} $settings]
set flow_text [exec cat flow/place.tcl]
regexp "level eq \"stripe_denoiser\"\} \{\\s*set top_layer M(\[0-9\])" $flow_text -> partition_layer
regexp "else \{\\s*set top_layer M(\[0-9\])" $flow_text -> top_level_layer
set flow_layer [expr {$level eq "stripe_denoiser" ? $partition_layer : $top_level_layer}]
judge [expr {$routing ne "" && $flow_layer == $top_layer}] "placement routes signals on M2 to M$flow_layer"

if {$level eq "stripe_denoiser"} {
    # Check utilisation of cells, taps and macros over the core
    set utilisation [expr {100.0 * $used_area / ($core_width * $core_height)}]
    judge [expr {abs($utilisation - 54.0) <= 4.0}] "utilisation [format %.1f $utilisation]%, target 54% within 4 points"

    # Check the outline is about 2:1
    set aspect [expr {$core_width / $core_height}]
    judge [expr {$aspect >= 1.8 && $aspect <= 2.2}] "aspect [format %.2f $aspect], target about 2:1"

    # Check every port is on the south edge, pixel ports and clock near its middle
    set middle [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
    set wrong_side {}
    set far_off {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] isSpecial]} continue
        set name [$bterm getName]
        if {[port_side $bterm] ne "bottom"} {
            lappend wrong_side $name
        }
        if {[regexp {^(clk|in_valid|in_data|out_)} $name]} {
            lassign [port_centre $bterm] x y
            if {abs($x - $middle) > 20.5} {
                lappend far_off $name
            }
        }
    }
    judge [expr {[llength $wrong_side] == 0}] "[llength $wrong_side] ports off the south edge"
    judge [expr {[llength $far_off] == 0}] "[llength $far_off] pixel or clock ports beyond 20 um of the middle"
} else {
    # Check the partitions: two above the spine upright, two below mirrored about x
    set wrong {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne "stripe_denoiser"} continue
        set index [string index [$inst getName] end]
        set wanted [expr {$index < 2 ? "R0" : "MX"}]
        if {[$inst getOrient] ne $wanted} {
            lappend wrong [$inst getName]
        }
    }
    judge [expr {[llength $wrong] == 0}] "partitions in the wrong orientation: [llength $wrong]"

    # Check channels between partitions, and to the die edge, are at most 12 um
    set wide 0
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne "stripe_denoiser"} continue
        set box [$inst getBBox]
        set gaps {}
        set left_neighbour 0
        set right_neighbour 0
        foreach other $macros {
            if {$other eq $inst || [[$other getMaster] getName] ne "stripe_denoiser"} continue
            set other_box [$other getBBox]
            if {[$other_box yMin] >= [$box yMax] || [$box yMin] >= [$other_box yMax]} continue
            if {[$other_box xMin] >= [$box xMax]} {
                lappend gaps [expr {[$other_box xMin] - [$box xMax]}]
                set right_neighbour 1
            } elseif {[$other_box xMax] <= [$box xMin]} {
                set left_neighbour 1
            }
        }

        # Count the gap to the die edge only on a side without a neighbour in the same row
        if {!$left_neighbour} {
            lappend gaps [expr {[$box xMin] - [$die xMin]}]
        }
        if {!$right_neighbour} {
            lappend gaps [expr {[$die xMax] - [$box xMax]}]
        }
        foreach gap $gaps {
            if {[microns $gap] > 12.001} {
                incr wide
            }
        }
    }
    judge [expr {$wide == 0}] "$wide channels wider than 12 um"

    # Check pixels enter west and leave east, each partition's scan pins stand on the spine's edge
    # on its column's side, the top's own chains on the spine's edges, the first half west, and the
    # rest come up the centre channel, within the 12 um that the south
    # pin region reaches under each lower partition
    set south_reach 12.0
    set stripes [lsort [lmap inst $macros {expr {[[$inst getMaster] getName] eq "stripe_denoiser" ? [$inst getName] : [continue]}}]]
    set lower_left [[$block findInst [lindex $stripes 2]] getBBox]
    set lower_right [[$block findInst [lindex $stripes 3]] getBBox]
    set spine_low [microns [$lower_left yMax]]
    set spine_high [microns [[[$block findInst [lindex $stripes 0]] getBBox] yMin]]
    set die_middle [expr {[microns [[$block getDieArea] xMax]] / 2.0}]
    set scan_side {}
    set part_chains 0
    foreach name $stripes {
        set part_chains 0
        foreach iterm [[$block findInst $name] getITerms] {
            if {[string match scan_in* [[$iterm getMTerm] getName]]} {
                incr part_chains
            }
        }
        lappend scan_side [expr {[microns [[[$block findInst $name] getBBox] xMin]] < $die_middle ? "left" : "right"}]
    }
    set own_chains [expr {[llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] scan_in*]] - 4 * $part_chains}]
    set wrong_side {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] isSpecial]} continue
        set name [$bterm getName]
        set side [port_side $bterm]
        lassign [port_centre $bterm] x y
        set chain -1
        regexp {^scan_(?:in|out)\[([0-9]+)\]$} $name -> chain
        if {[string match s_axis_* $name]} {
            set good [expr {$side eq "left"}]
        } elseif {[string match m_axis_* $name]} {
            set good [expr {$side eq "right"}]
        } elseif {$chain >= 0 && $chain < 4 * $part_chains} {
            set wanted [lindex $scan_side [expr {$chain / $part_chains}]]
            set good [expr {$side eq $wanted && $y >= $spine_low && $y <= $spine_high}]
        } elseif {$chain >= 4 * $part_chains} {
            set wanted [expr {$chain - 4 * $part_chains < ($own_chains + 1) / 2 ? "left" : "right"}]
            set good [expr {$side eq $wanted && $y >= $spine_low && $y <= $spine_high}]
        } else {
            set good [expr {$side eq "bottom" && $x > [microns [$lower_left xMax]] - $south_reach && $x < [microns [$lower_right xMin]] + $south_reach}]
        }
        if {!$good} {
            lappend wrong_side $name
        }
    }
    judge [expr {[llength $wrong_side] == 0}] "[llength $wrong_side] ports off their side"
}

# Check the flops fit chains of at most 500 on the scan ports
set chains [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] scan_in*]]
set longest [expr {$chains ? int(ceil(double($flops) / $chains)) : $flops}]
judge [expr {$chains > 0 && $longest <= 500}] "$flops flops on $chains chains, at least $longest a chain, at most 500"

if {$failures} {
    puts "check: $failures targets missed"
    exit 1
}
puts "check: every target met"
