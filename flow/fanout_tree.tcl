# Buffer tree for a net with thousands of loads, such as a partition's scan_en
#
# repair_design buffers such a net as a chain: on the partition's 9,108 scan-enable pins it strung
# about sixty buffers one after another, 2.7 ns from the port to the last SE pin, and capture missed
# by 2.28 ns at SS in sign-off. This builds a tree instead: the loads are split in halves, along the
# longer side of their spread each time, until each group has at most max_fanout pins; each group
# gets a buffer at its centre, and the buffers' inputs are grouped in the same way, level by level,
# until the port's net has at most max_fanout loads. Detailed placement legalises the buffers.

# Input pins on a net, as STA pins
proc fanout_loads {net_name} {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $net_name]] {
        if {[get_property $pin direction] eq "input"} {
            lappend loads $pin
        }
    }
    return $loads
}

# A pin's cell origin in database units, close enough to group the pins of small cells
proc fanout_position {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    return [[$iterm getInst] getLocation]
}

# Split a list of {pin x y} in halves along its longer side until each part has at most limit items
proc fanout_split {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs {}
    set ys {}
    foreach item $items {
        lappend xs [lindex $item 1]
        lappend ys [lindex $item 2]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [fanout_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                [fanout_split [lrange $sorted $half end] $limit]]
}

# Build the tree under the net of port_name; return the number of buffers inserted
proc build_fanout_tree {port_name buffer_cell max_fanout prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set net_name [[[$block findBTerm $port_name] getNet] getName]
    set inserted 0
    set level 0
    while {1} {
        set loads [fanout_loads $net_name]
        if {[llength $loads] <= $max_fanout} {
            break
        }
        set items {}
        foreach pin $loads {
            lassign [fanout_position $pin] x y
            lappend items [list $pin $x $y]
        }
        set group_index 0
        foreach group [fanout_split $items $max_fanout] {
            set pins {}
            set sum_x 0.0
            set sum_y 0.0
            foreach item $group {
                lappend pins [lindex $item 0]
                set sum_x [expr {$sum_x + [lindex $item 1]}]
                set sum_y [expr {$sum_y + [lindex $item 2]}]
            }
            set x [expr {$sum_x / [llength $group] / $dbu}]
            set y [expr {$sum_y / [llength $group] / $dbu}]
            set name ${prefix}_${level}_$group_index
            insert_buffer -buffer_cell $buffer_cell -net $net_name -load_pins $pins \
                -location [list $x $y] -buffer_name $name -net_name $name
            incr group_index
            incr inserted
        }
        puts "fanout_tree: $port_name level $level, [llength $loads] loads in $group_index groups"
        incr level
    }
    puts "fanout_tree: $port_name has $inserted buffers in $level levels"
    return $inserted
}
