# Partition floorplan

source flow/platform.tcl

read_verilog $out/1_synth.v
link_design $level
apply_kit_rules

# Swap the flops for scan flops before the area is summed
source flow/scan_replace.tcl
read_sdc flow/constraints/stripe_denoiser_func.sdc

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width 0.054
set row_height 0.270

# Sum cell and macro area of the netlist
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts "floorplan: cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2"

# Find the macros by master and by the unit that holds them
proc macro_names {macros master pattern} {
    set names {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}
set weight [macro_names $macros fakeram7_64x256 *]
set delay [macro_names $macros fakeram_256x64 *detail_delay*]
set window [macro_names $macros fakeram_256x64 *window*]
set row_buffers {}
foreach name [macro_names $macros fakeram_256x64 *] {
    if {$name ni $delay && $name ni $window} {
        lappend row_buffers $name
    }
}
puts "floorplan: macros weight [llength $weight], detail delay [llength $delay], window [llength $window], row buffers [llength $row_buffers]"
if {[llength $weight] != 1 || [llength $delay] != 9 || [llength $window] != 3 || [llength $row_buffers] != 4} {
    error "floorplan: expected 1 weight, 9 detail delay, 3 window and 4 row buffer macros"
}

# Fix the core at 2:1 from the first synthesis with its flops swapped for scan flops, which gave
# 6,498 um2 of cells and 12,792 um2 of macros: (6,498 + 12,792) / 0.54 = 35,722 um2, so
# 267.30 x 133.65 um on the site and row grid
set core_width 267.30
set core_height 133.65
set small_width 16.72
set small_height 42.0
set weight_width 33.25
set weight_height 46.8
set channel_min 14.0
set edge_margin 2.16
set macro_row [expr {8 * $small_width + $weight_width + 5 * $channel_min + 2 * $edge_margin}]
if {$core_width < $macro_row} {
    error "floorplan: the core is narrower than the macro row of [format %.2f $macro_row] um"
}
set utilisation [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts "floorplan: cells and macros fill [format %.1f $utilisation]% of the core"

# Leave four rows between core and die for the pins
set core_margin 1.08
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, core [format %.3f $core_width] x [format %.3f $core_height] um"

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit/openRoad/make_tracks.tcl

# Lay out the macro row along the far (north) edge
set core_left $core_margin
set core_top [expr {$core_margin + $core_height}]
set channel [expr {floor(($core_width - 8 * $small_width - $weight_width - 2 * $edge_margin) / 5.0 / $site_width) * $site_width}]
puts "floorplan: macro channels [format %.3f $channel] um"

# Round a position up to the site grid
proc snap_up {value pitch} {
    return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

# Place a column of two from x, and return its right edge. Leave two rows between the two: abutted,
# the far macro's lowest pin lay within M4 spacing of the near one, and eight such nets kept a
# spacing violation through twelve router iterations (stripe-route-4)
proc place_column {names x orientation} {
    global core_top small_width small_height site_width row_height
    set x [snap_up $x $site_width]
    set far_y [expr {floor(($core_top - $small_height) / $row_height) * $row_height}]
    set near_y [expr {$far_y - $small_height - 2 * $row_height}]
    foreach name $names y [list $far_y $near_y] {
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    }
    return [expr {$x + $small_width}]
}

# Assign columns: row buffers at the ends, window rows beside the weight macro, detail delay between
set columns [list \
    [lrange $row_buffers 0 1] \
    [lrange $delay 0 1] \
    [lrange $delay 2 3] \
    [lrange $window 0 1] \
    [list [lindex $window 2] [lindex $delay 4]] \
    [lrange $delay 5 6] \
    [lrange $delay 7 8] \
    [lrange $row_buffers 2 3]]

# Mirror each pair so that its pin edges face the channel inside it
set x [expr {$core_left + $edge_margin}]
foreach pair {0 1} {
    set x [place_column [lindex $columns [expr {2 * $pair}]] $x MY]
    set x [place_column [lindex $columns [expr {2 * $pair + 1}]] [expr {$x + $channel}] R0]
}

# Face the weight macro's pins to a channel of its own, its top level with the near row
set x [snap_up [expr {$x + $channel}] $site_width]
set weight_y [expr {floor(($core_top - $small_height) / $row_height) * $row_height - 2 * $row_height - $weight_height}]
set weight_y [expr {floor($weight_y / $row_height) * $row_height}]
place_macro -macro_name [lindex $weight 0] -location [list $x $weight_y] -orientation R0
set x [expr {$x + $weight_width}]
foreach pair {2 3} {
    set x [place_column [lindex $columns [expr {2 * $pair}]] $x MY]
    set x [place_column [lindex $columns [expr {2 * $pair + 1}]] [expr {$x + $channel}] R0]
}

# Fix the macros
foreach inst $macros {
    $inst setPlacementStatus FIRM
}

# Cut rows 2 um around macros and add taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2

# Ports on the south edge, which faces the spine; pixel ports and the clock near its middle
set middle [expr {$die_width / 2.0}]
set middle_ports {}
foreach pattern {clk in_valid in_data* out_valid out_data* out_row_start out_frame_first out_frame_last out_tag*} {
    foreach port [get_ports $pattern] {
        lappend middle_ports [get_name $port]
    }
}
set_io_pin_constraint -pin_names $middle_ports \
    -region bottom:[format %.3f [expr {$middle - 20}]]-[format %.3f [expr {$middle + 20}]]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192 \
    -exclude left:* -exclude right:* -exclude top:*

write_db $out/2_floorplan.odb
