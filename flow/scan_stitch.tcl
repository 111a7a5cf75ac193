# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set row_pitch [expr {round(0.270 * $dbu)}]
set chain_limit 500

# Read the scan flops and their domains from the replacement, keeping the escapes in the names
set flops {}
set handle [open $out/scan_flops.txt]
foreach line [split [read $handle] \n] {
    set fields [split $line " "]
    if {[lindex $fields 0] eq "scan"} {
        dict lappend flops [lindex $fields 2] [lindex $fields 1]
    }
}
close $handle

# Each level has one scan domain, the partition's clk or the top's phase0
if {[dict size $flops] != 1} {
    error "scan_stitch: expected one scan domain in $level, found [dict keys $flops]"
}
set domain [lindex [dict keys $flops] 0]
set names [dict get $flops $domain]

# Find the chain ports: all of the partition's, and at the top those left after the partitions'
set part_chains 0
if {$level ne "stripe_denoiser"} {
    set partition [$db findMaster stripe_denoiser]
    foreach mterm [$partition getMTerms] {
        if {[string match scan_in* [$mterm getName]]} {
            incr part_chains
        }
    }
}
set first_bit [expr {4 * $part_chains}]
set chains {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit] && $bit >= $first_bit} {
        lappend chains $bit
    }
}
set chains [lsort -integer $chains]
set chain_count [llength $chains]
if {$chain_count == 0} {
    error "scan_stitch: $level has no scan_in ports of its own"
}

# Check the chain lengths against the limit
set flop_count [llength $names]
set longest [expr {($flop_count + $chain_count - 1) / $chain_count}]
puts "scan_stitch: $level domain $domain, $flop_count flops in $chain_count chains of up to $longest"
if {$longest > $chain_limit} {
    error "scan_stitch: chains of $longest flops exceed $chain_limit, so the package needs more chains"
}

# Sort the flops by x, and the chains by the x of their scan_in pin
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set placed {}
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "scan_stitch: scan flop $name is missing"
    }
    lappend placed [list $inst {*}[centre $inst]]
}
set placed [lsort -integer -index 1 $placed]
set pins {}
foreach bit $chains {
    set box [[$block findBTerm scan_in\[$bit\]] getBBox]
    lappend pins [list $bit [$box xMin] [$box yMin]]
}
set pins [lsort -integer -index 1 $pins]
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]

# Cut the flops into strips of equal count, one strip a chain
# Within a strip the chain runs band by band, turning at the end of each band, and starts at the
# band nearest its scan_in pin. A band height of sqrt(2 * width * height / flops) balances the
# runs across the strip against the steps within a band.
set chain_order {}
set start 0
for {set index 0} {$index < $chain_count} {incr index} {
    set end [expr {($index + 1) * $flop_count / $chain_count}]
    set strip [lrange $placed $start [expr {$end - 1}]]
    set start $end
    lassign [lindex $pins $index] bit pin_x pin_y
    set x_values [lsort -integer [lmap item $strip {lindex $item 1}]]
    set y_values [lsort -integer [lmap item $strip {lindex $item 2}]]
    set width [expr {[lindex $x_values end] - [lindex $x_values 0]}]
    set height [expr {[lindex $y_values end] - [lindex $y_values 0]}]
    set band [expr {max($row_pitch, round(sqrt(2.0 * $width * $height / [llength $strip])))}]
    set keyed {}
    foreach item $strip {
        lassign $item inst x y
        if {$pin_y > $core_middle} {
            set row [expr {([lindex $y_values end] - $y) / $band}]
        } else {
            set row [expr {($y - [lindex $y_values 0]) / $band}]
        }
        if {$row % 2} {
            set x [expr {-$x}]
        }
        lappend keyed [list $inst $row $x]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    dict set chain_order $bit [lmap item $keyed {lindex $item 0}]
}

# Tell whether a flop drives only another flop's D, as a synchroniser's first stage does
proc feeds_one_flop {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return 0
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        return 0
    }
    set load [lindex $loads 0]
    return [expr {[string match SDFH* [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "D"}]
}

# Find the net on a flop's QN, adding one where the output is open
proc output_net {inst} {
    global block
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan]
        $iterm connect $net
    }
    return $net
}

# Find the instance that drives a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "scan_stitch: [$net getName] has no driver"
}

# Drive a scan_out port from a net in place of the tie that the RTL left on it
# Synthesis drives the port from a tie, directly or through a buffer.
proc drive_port {bterm net} {
    set old [$bterm getNet]
    set driver [net_driver $old]
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
        set input [$driver findITerm A]
        set source [net_driver [$input getNet]]
        if {![string match TIE* [[$source getMaster] getName]]} {
            error "scan_stitch: [$bterm getName] is buffered from [$source getName], not from a tie"
        }
        $input disconnect
        $input connect $net
    } elseif {[string match TIE* $master]} {
        $bterm disconnect
        $bterm connect $net
        if {[llength [$old getITerms]] == 1} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $old
        }
    } else {
        error "scan_stitch: [$bterm getName] is driven by $master, not by a tie"
    }
}

# Measure the distance between two instances, or an instance and a port
proc distance {from to} {
    set box_from [$from getBBox]
    set box_to [$to getBBox]
    return [expr {abs([$box_from xMin] - [$box_to xMin]) + abs([$box_from yMin] - [$box_to yMin])}]
}

# Stitch each chain from scan_in to scan_out
set tie_net [$block findNet scan_tie_low]
set handle [open $out/scan_chains.txt w]
set total_length 0
foreach bit [lsort -integer [dict keys $chain_order]] {
    set order [dict get $chain_order $bit]

    # Keep the chain from ending on a flop that feeds only another flop
    set last [expr {[llength $order] - 1}]
    set tail $last
    while {$tail > 0 && [feeds_one_flop [lindex $order $tail]]} {
        incr tail -1
    }
    if {$tail != $last} {
        set moved [lindex $order $tail]
        set order [linsert [lreplace $order $tail $tail] end $moved]
        puts "scan_stitch: chain $bit ends on [$moved getName], since the flops after it feed only flops"
    }

    set previous [[$block findBTerm scan_in\[$bit\]] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_in\[$bit\]]
        [$block findBTerm scan_in\[$bit\]] connect $previous
    }
    set position 0
    set hop_from [$block findBTerm scan_in\[$bit\]]
    set length 0
    foreach inst $order {
        set length [expr {$length + [distance $hop_from $inst]}]
        set hop_from $inst
        set si [$inst findITerm SI]
        if {[$si getNet] ne $tie_net} {
            error "scan_stitch: SI of [$inst getName] is already stitched"
        }
        $si disconnect
        $si connect $previous
        set previous [output_net $inst]
        puts $handle "$bit $position [$inst getName]"
        incr position
    }
    set port [$block findBTerm scan_out\[$bit\]]
    drive_port $port $previous
    set length [expr {$length + [distance $hop_from $port]}]
    set total_length [expr {$total_length + $length}]
    puts "scan_stitch: chain $bit, $position flops, [format %.0f [expr {double($length) / $dbu}]] um from pin to pin"
}
close $handle

# Remove the scan input tie, which must now be unloaded
if {[llength [$tie_net getITerms]] != 1} {
    error "scan_stitch: [expr {[llength [$tie_net getITerms]] - 1}] scan inputs are still tied"
}
odb::dbInst_destroy [$block findInst scan_tie]
odb::dbNet_destroy $tie_net

puts "scan_stitch: $level chains written to $out/scan_chains.txt, [format %.0f [expr {double($total_length) / $dbu}]] um of chain hops"
