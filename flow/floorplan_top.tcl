# Top floorplan

source flow/platform.tcl

read_verilog $out/1_synth.v
link_design $level
apply_kit_rules

# Swap the flops for scan flops before the area is summed
source flow/scan_replace.tcl
read_sdc flow/constraints/melodica_nr_func.sdc

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width 0.054
set row_height 0.270

# Find the partitions and the row buffer macros by master and unit
set stripes {}
set input_pair {}
set output_pair {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "stripe_denoiser"} {
        lappend stripes $name
    } elseif {$master eq "fakeram7_256x256" && [string match *splitter* $name]} {
        lappend input_pair $name
    } elseif {$master eq "fakeram7_256x256" && [string match *merger* $name]} {
        lappend output_pair $name
    }
}
set stripes [lsort -dictionary $stripes]
set input_pair [lsort -dictionary $input_pair]
set output_pair [lsort -dictionary $output_pair]
puts "floorplan: partitions $stripes"
puts "floorplan: input pair $input_pair"
puts "floorplan: output pair $output_pair"
if {[llength $stripes] != 4 || [llength $input_pair] != 2 || [llength $output_pair] != 2} {
    error "floorplan: expected four partitions, and two row buffers in each of row_splitter and row_merger"
}

# Size the die: two partitions wide with a channel, a spine between the two rows
set partition [[ord::get_db] findMaster stripe_denoiser]
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]
set buffer_width 33.25
set buffer_height 84.0
set spine_margin 6.0

# Round the channel down and the spine up, so that the die ends on the site and row grid
set die_width [expr {floor((2 * $partition_width + 12.0) / $site_width + 1e-6) * $site_width}]
set channel [expr {$die_width - 2 * $partition_width}]
set spine_height [expr {ceil(($buffer_height + 2 * $spine_margin) / $row_height - 1e-6) * $row_height}]
set die_height [expr {2 * $partition_height + $spine_height}]

# Keep the core four rows inside the die, because rails on the die edge lose their vias
set core_margin 1.08
set core_width $die_width
set core_height $die_height
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, partition [format %.3f $partition_width] x [format %.3f $partition_height] um"

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit/openRoad/make_tracks.tcl

# Round a position down to a grid
proc snap {value pitch} {
    return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Place u_stripe0 and u_stripe1 above the spine, and u_stripe2 and u_stripe3 below it mirrored about x
set spine_bottom [expr {$core_margin + $partition_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
set left_x $core_margin
set right_x [expr {$core_margin + $partition_width + $channel}]
place_macro -macro_name [lindex $stripes 0] -location [list $left_x $spine_top] -orientation R0
place_macro -macro_name [lindex $stripes 1] -location [list $right_x $spine_top] -orientation R0
place_macro -macro_name [lindex $stripes 2] -location [list $left_x $core_margin] -orientation MX
place_macro -macro_name [lindex $stripes 3] -location [list $right_x $core_margin] -orientation MX

# Place each row buffer pair in the spine, mirrored so that its pins face a shared channel
set middle [expr {$die_width / 2.0}]
set pair_channel 14.0
set centre_gap 20.0
set buffer_y [snap [expr {$spine_bottom + $spine_margin}] $row_height]
set west_x [snap [expr {$middle - $centre_gap - 2 * $buffer_width - $pair_channel}] $site_width]
place_macro -macro_name [lindex $input_pair 0] -location [list $west_x $buffer_y] -orientation MY
set west_x [snap [expr {$west_x + $buffer_width + $pair_channel}] $site_width]
place_macro -macro_name [lindex $input_pair 1] -location [list $west_x $buffer_y] -orientation R0
set east_x [snap [expr {$middle + $centre_gap}] $site_width]
place_macro -macro_name [lindex $output_pair 0] -location [list $east_x $buffer_y] -orientation MY
set east_x [snap [expr {$east_x + $buffer_width + $pair_channel}] $site_width]
place_macro -macro_name [lindex $output_pair 1] -location [list $east_x $buffer_y] -orientation R0

# Fix the blocks and macros
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Cut rows 2 um around macros and add taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2

# Put each partition's clock gate in the spine beside the partition's clock pin, as a low-threshold
# ICGx4 for the partition's clock pin and the wire to it
set partition_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach name $stripes {
    set clock_pin [[$block findInst $name] findITerm clk]
    set gate [lindex [[$clock_pin getNet] getITerms] 0]
    foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    if {![string match ICG* [[$gate getMaster] getName]]} {
        error "floorplan: $name/clk is not driven by a clock gate"
    }
    $gate swapMaster $partition_gate
    lassign [$clock_pin getAvgXY] found x y
    set x [snap [expr {$x / double($dbu)}] $site_width]
    if {$y / double($dbu) > $spine_top - 1} {
        set y [snap [expr {$spine_top - 2 * $row_height - 2.0}] $row_height]
    } else {
        set y [snap [expr {$spine_bottom + 2.0 + $row_height}] $row_height]
    }
    set row [expr {round($y / $row_height)}]
    $gate setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $gate setPlacementStatus FIRM
    puts "floorplan: [$gate getName] beside $name/clk at [format %.2f $x] [format %.2f $y]"
}

# Pixels enter west and leave east in the spine
set spine_range [format %.3f $spine_bottom]-[format %.3f $spine_top]
set west_ports {}
foreach port [get_ports s_axis_*] {
    lappend west_ports [get_name $port]
}
set east_ports {}
foreach port [get_ports m_axis_*] {
    lappend east_ports [get_name $port]
}
set_io_pin_constraint -pin_names $west_ports -region left:$spine_range
set_io_pin_constraint -pin_names $east_ports -region right:$spine_range

# Each partition's scan ports stand together on its spine edge. Put the pins of the west column's
# chains on the west edge of the spine and the east column's on the east edge, where their port
# buffers and repeaters can stand. From pins on the south edge the nets rose about 140 um on M7 over a
# lower partition without a cell, and their far ends stood at up to 533 ps against the slew limit of
# 320 ps (top-signoff-4b)
set column_ports {}
foreach name $stripes {
    set inst [$block findInst $name]
    set column [expr {[[$inst getBBox] xMin] < $middle * $dbu ? "left" : "right"}]
    set names {}
    foreach iterm [$inst getITerms] {
        if {![string match scan_in* [[$iterm getMTerm] getName]] && ![string match scan_out* [[$iterm getMTerm] getName]]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
            error "floorplan: $name/[[$iterm getMTerm] getName] is not wired straight to a top port"
        }
        lappend names [[lindex [$net getBTerms] 0] getName]
    }
    set_io_pin_constraint -pin_names $names -region $column:$spine_range
    lappend column_ports {*}$names
    puts "floorplan: [llength $names] scan pins of $name on the $column edge of the spine"
}

# The top's own chains start and end on the spine's edges too, the first half of them on the west
# edge and the rest on the east, since stitching gives the chains to strips of flops from west to
# east in the order of their scan_in pins' x. On the south edge, scan_in[81] stood 12 um under
# u_stripe2, and its net rose 140 um on M7 to its buffer in the spine at 420 ps against the slew
# limit of 320 ps (top-signoff-5)
set own_chains {}
foreach port [get_ports scan_in*] {
    set name [get_name $port]
    if {$name ni $column_ports && [regexp {^scan_in\[([0-9]+)\]$} $name -> bit]} {
        lappend own_chains $bit
    }
}
set own_chains [lsort -integer $own_chains]
set half [expr {([llength $own_chains] + 1) / 2}]
foreach bit $own_chains index [lsearch -all $own_chains *] {
    set side [expr {$index < $half ? "left" : "right"}]
    set names [list scan_in\[$bit\] scan_out\[$bit\]]
    if {[$block findBTerm [lindex $names 1]] eq "NULL"} {
        error "floorplan: chain $bit has no scan_out port"
    }
    set_io_pin_constraint -pin_names $names -region $side:$spine_range
    lappend column_ports {*}$names
}
puts "floorplan: [llength $own_chains] chains of the top's own on the spine's edges, $half on the west"

# Registers, clocks and resets come up the channel between u_stripe2 and u_stripe3
set south_ports {}
foreach port [get_ports *] {
    set name [get_name $port]
    if {$name ni $west_ports && $name ni $east_ports && $name ni $column_ports} {
        lappend south_ports $name
    }
}

# About 100 pins remain, more than the 12 um channel holds on M7, so their region reaches 12 um under
# each lower partition. Every south pin stands on M7 alone: on M5 under a partition, whose grid and
# wires fill M2 to M6, pins ran along the die edge to the channel and overflowed it (top-grt-2).
set south_reach 12.0
set channel_range [format %.3f [expr {$core_margin + $partition_width - $south_reach}]]-[format %.3f [expr {$core_margin + $partition_width + $channel + $south_reach}]]
set_io_pin_constraint -pin_names $south_ports -region bottom:$channel_range
place_pins -hor_layers {M4 M6} -ver_layers {M7} -min_distance 0.128 -exclude top:*

write_db $out/2_floorplan.odb
