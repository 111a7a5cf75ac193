# Routed design change at the top: route again the nets that flow/route_check.tcl names
#
# A marker that names two nets, or a net and a supply, is a fault between wires, and routing the
# signal net again along a fresh global route moves it. A clock net keeps its wire where the marker
# also names a data net, so that the tree's timing stands; a marker that names clock nets alone
# routes them again. A marker that names a single net, where the router's own count of the same net
# is zero, is listed in the log and left as it is.

source flow/platform.tcl
read_db $out/$::env(ECO_DRC_FROM)
apply_kit_rules
set block [ord::get_db_block]
set report $out/$::env(ECO_DRC_REPORT)
if {![file exists $report]} {
    error "eco_drc: $report is missing"
}

# Read the markers: each 'violation type' line opens one, and its 'srcs' line names its sources
set markers {}
set file [open $report]
set kind ""
foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
        set kind [string trim [string range $line 15 end]]
    } elseif {[string match "srcs:*" $line]} {
        set names {}
        foreach word [lrange [split $line] 1 end] {
            if {[string match net:* $word]} {
                lappend names [string range $word 4 end]
            } elseif {$word ne ""} {
                lappend names $word
            }
        }
        lappend markers [list $kind $names]
    }
}
close $file

proc is_clock_net {block name} {
    set net [$block findNet $name]
    return [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
}

set nets {}
set single 0
foreach marker $markers {
    lassign $marker kind names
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
