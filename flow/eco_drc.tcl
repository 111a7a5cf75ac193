# Routed design change at the top: route again the nets that flow/route_check.tcl names
#
# A marker that names two nets, or a net and a supply, is a fault between wires, and routing the
# signal net again along a fresh global route moves it. A clock net keeps its wire where the marker
# also names a data net, so that the tree's timing stands; a marker that names clock nets alone
# routes them again. A marker that names a single net, where the router's own count of the same net
# is zero, is listed in the log and left as it is.
#
# With ECO_DRC_PREVIOUS, the report of the check before the last reroute, a marker between two nets
# that both reports hold was left by that reroute: the router put the same wires back, since they
# follow the access of the pin under the marker (an M3 corner of 19.7 nm against 20 nm on the input
# of a hold buffer in top-eco-13). The cell of the marker's nets whose pin stands nearest the marker
# then moves by a few sites, with every other cell held, and all its nets are routed again.

source flow/platform.tcl
read_db $out/$::env(ECO_DRC_FROM)
apply_kit_rules
set block [ord::get_db_block]
set report $out/$::env(ECO_DRC_REPORT)
if {![file exists $report]} {
    error "eco_drc: $report is missing"
}

# Read the markers: each 'violation type' line opens one, its 'srcs' line names its sources and its
# 'bbox' line gives its box in microns
proc read_markers {report} {
    set markers {}
    set file [open $report]
    set kind ""
    set names {}
    foreach line [split [read $file] "\n"] {
        set line [string trim $line]
        if {[string match "violation type:*" $line]} {
            set kind [string trim [string range $line 15 end]]
            set names {}
        } elseif {[string match "srcs:*" $line]} {
            set names {}
            foreach word [lrange [split $line] 1 end] {
                if {[string match net:* $word]} {
                    lappend names [string range $word 4 end]
                } elseif {$word ne ""} {
                    lappend names $word
                }
            }
        } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend markers [list $kind $names [list $x0 $y0 $x1 $y1]]
        }
    }
    close $file
    return $markers
}
set markers [read_markers $report]
set previous {}
if {[info exists ::env(ECO_DRC_PREVIOUS)] && $::env(ECO_DRC_PREVIOUS) ne ""} {
    set previous_report $out/$::env(ECO_DRC_PREVIOUS)
    if {![file exists $previous_report]} {
        error "eco_drc: $previous_report is missing"
    }
    set previous [read_markers $previous_report]
}

proc is_clock_net {block name} {
    set net [$block findNet $name]
    return [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
}

# Move the cell whose pin on one of the marker's nets stands nearest the marker, by the first of a
# few shifts to either side that legalises with every other cell held; return the nets of its pins
set shift_sites {4 -4 8 -8}
proc move_nearest {block names box} {
    global shift_sites
    lassign $box x0 y0 x1 y1
    set dbu [$block getDefUnits]
    set mx [expr {($x0 + $x1) / 2.0 * $dbu}]
    set my [expr {($y0 + $y1) / 2.0 * $dbu}]
    set best ""
    set best_distance 1e12
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            set distance [expr {abs($x - $mx) + abs($y - $my)}]
            if {$found && $distance < $best_distance} {
                set best_distance $distance
                set best [$iterm getInst]
            }
        }
    }
    if {$best eq ""} {
        error "eco_drc: no pin of [join $names { or }] found near the marker"
    }
    if {[$best getPlacementStatus] in {FIRM COVER}} {
        error "eco_drc: [$best getName] nearest the marker is fixed"
    }
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    lassign [$best getLocation] x y
    set held {}
    foreach inst [$block getInsts] {
        if {$inst ne $best && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    set moved 0
    foreach sites $shift_sites {
        $best setLocation [expr {$x + $sites * $site}] $y
        $best setPlacementStatus PLACED
        detailed_placement
        lassign [$best getLocation] new_x new_y
        if {$new_x != $x || $new_y != $y} {
            set moved 1
            break
        }
    }
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    if {!$moved} {
        error "eco_drc: [$best getName] found no free place beside it"
    }
    puts [format "eco_drc: %s moved from (%.3f, %.3f) to (%.3f, %.3f) um, its pin %.3f um from the marker" \
        [$best getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [expr {$new_x / double($dbu)}] [expr {$new_y / double($dbu)}] [expr {$best_distance / double($dbu)}]]
    set nets {}
    foreach iterm [$best getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

set nets {}
set single 0
set moves {}
foreach marker $markers {
    lassign $marker kind names box
    if {[llength $names] >= 2} {
        foreach earlier $previous {
            if {[lindex $earlier 0] eq $kind && [lsort [lindex $earlier 1]] eq [lsort $names]} {
                lappend moves [list $kind $names $box]
                break
            }
        }
    }
    set signal {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend signal $name
        }
    }
    if {[llength $names] < 2} {
        incr single
        puts "eco_drc: left as it is, $kind on [join $names { }] alone"
        continue
    }
    set data [lmap name $signal { expr {[is_clock_net $block $name] ? [continue] : $name} }]
    set chosen [expr {[llength $data] > 0 ? $data : $signal}]
    foreach name $chosen {
        if {$name ni $nets} {
            lappend nets $name
        }
    }
    puts "eco_drc: $kind between [join $names { and }]: routing [join $chosen { and }] again"
}
puts "eco_drc: [llength $markers] markers, $single naming one net, [llength $nets] nets to route again"

if {[llength $nets] > 0} {
    global_route -start_incremental
    foreach move $moves {
        lassign $move kind names box
        puts "eco_drc: $kind between [join $names { and }] left by the last reroute"
        foreach name [move_nearest $block $names $box] {
            if {$name ni $nets} {
                lappend nets $name
            }
        }
    }
    foreach name $nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -allow_congestion
    set_thread_count 8
    detailed_route -output_drc $out/5_eco_drc_route.rpt -droute_end_iter 12 -verbose 1
    check_antennas
}
write_db $out/$::env(ECO_DRC_TO)
