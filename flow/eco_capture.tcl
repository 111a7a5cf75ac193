# Routed design change at the top, before each of the functional ECO's first two rounds: slew of the
# long nets into the partitions, and hold of the retimed scan enables in capture
#
# Slew: nine BUFx3 placement buffers, each driving one weight data or address bit over about 60 fF
# of wire into two partitions' pins, and a BUFx2 of a pixel bit, stood at up to 352.5 ps against
# the slew limit of 320 ps at SS (place5164/Y, top-signoff-6). The second round's repair_design
# found its slew misses on the extraction and then judged its fixes on pin loads alone (EST-0027),
# so place4893/Y stood at 330.7 ps on the first round's extraction and at 330.3 ps after the second
# round; place5164/Y read 307.7 ps on the first round's extraction and 352.5 ps once the second round
# had routed every net again. This session sizes each driver whose slew on the extraction of the
# routing that stands is above 80% of its limit one buffer size up at a time, timing each step on
# that extraction, whose wires a resized cell keeps, until it is within 80%: the reroute of the
# ECO round that follows then has 20% to take.
#
# Hold in capture: the retimed scan enable of u_stripe0 reaches the SE pins of the register block's
# flops 6.0 ps short of hold at SS (stripe_scan_en[0] to u_csr.weight_data[97], top-signoff-6),
# since the functional ECO times func alone and flow/eco_shift.tcl times shift, where scan_en is
# held. Capture times the same functional D paths as func, under other clocks, so this session
# repairs hold only on the SE pins, with the functional ECO's top margin of 20 ps: every other
# register input and every output is taken from the hold check here, and no D path is buffered.
#
# make runs it at SS after flow/eco_shift.tcl, reading ECO_CAPTURE_FROM and ECO_CAPTURE_SPEF and
# writing ECO_CAPTURE_TO. One corner is loaded, since the phases are generated clocks, whose latency
# mixes corners in a session that loads several.

source flow/platform.tcl
read_db $out/$::env(ECO_CAPTURE_FROM)
apply_kit_rules
set block [ord::get_db_block]

set spef_from $out/$::env(ECO_CAPTURE_SPEF)
foreach view_corner $corners {
    if {[llength $corners] > 1} {
        read_spef -corner $view_corner $spef_from
    } else {
        read_spef $spef_from
    }
}
set ::clock_tree_built 1
read_sdc flow/constraints/${level}_capture.sdc
set_propagated_clock [all_clocks]

# Keep every port net as it stands (flow/eco_shift.tcl)
source flow/port_buffers.tcl
set port_nets {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend port_nets [get_nets [$net getName]]
    }
}
set_dont_touch $port_nets

# Record every cell that stands now and its master, so that only new and resized cells move
set cells_before [llength [$block getInsts]]
array set master_before {}
foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
}

# Drivers whose slew at this corner is above 80% of the limit: the library's limit of 320 ps is
# tightened to 256 ps for the report, and each violator line of the report names a pin and three
# figures; a line of another form stops the session
set slew_limit 320
set slew_share 0.8
proc slow_drivers {} {
    global slew_limit slew_share
    set_max_transition [expr {$slew_share * $slew_limit}] [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 1
    set text [sta::redirect_string_end]
    set_max_transition $slew_limit [current_design]
    set found {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match "max slew*" $line] || [string match "Pin *Limit*" $line]
            || [regexp {^-+$} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
            error "eco_capture: unparsed slew report line: $line"
        }
        lappend found [list $pin $slew]
    }
    return $found
}

# The buffer and inverter sizes, weakest first, through which a slow driver steps
set size_steps {
    BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f
    INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13
}
proc step_up {inst} {
    global size_steps
    if {![regexp {^((BUF|INV)x[0-9]+f?)_(ASAP7_75t_[LRS]+)$} [[$inst getMaster] getName] -> size kind flavor]} {
        return 0
    }
    set index [lsearch -exact $size_steps $size]
    set next [lindex $size_steps [expr {$index + 1}]]
    if {$index < 0 || ![string match ${kind}* $next]} {
        return 0
    }
    set stronger [[ord::get_db] findMaster ${next}_$flavor]
    if {$stronger eq "NULL"} {
        return 0
    }
    $inst swapMaster $stronger
    return 1
}

# Size slow buffers and inverters up one step a round until none is above 80% of the limit or none
# can grow; any other slow driver is left to the ECO round's repair, and named here
set resized {}
for {set step 0} {$step < 6} {incr step} {
    set grown 0
    set fixed_size 0
    foreach entry [slow_drivers] {
        lassign $entry pin_name slew
        # A top-level port can stand in the report too: an input port is driven from outside the
        # block and cannot be sized here, and an output port is a load
        set port [get_ports -quiet $pin_name]
        if {[llength $port] == 1} {
            if {[get_property $port direction] eq "input"} {
                incr fixed_size
                if {$step == 0} {
                    puts [format "eco_capture: input port %s at %.1f ps, driven from outside, left as it is" \
                        $pin_name $slew]
                }
            }
            continue
        }
        # The report lists load pins too, whose driver has a line of its own
        if {[get_property [get_pins $pin_name] direction] ne "output"} {
            continue
        }
        # Find the cell through the timer, since the database keeps a bus bit's brackets escaped
        set cells [get_cells -quiet -of_objects [get_pins $pin_name]]
        if {[llength $cells] != 1} {
            error "eco_capture: no cell for the slow driver $pin_name"
        }
        set inst [sta::sta_to_db_inst [lindex $cells 0]]
        if {[step_up $inst]} {
            incr grown
            dict set resized [$inst getName] [[$inst getMaster] getName]
        } else {
            incr fixed_size
            if {$step == 0} {
                puts [format "eco_capture: %s (%s) at %.1f ps, not a buffer or inverter that can grow" $pin_name \
                    [[$inst getMaster] getName] $slew]
            }
        }
    }
    puts "eco_capture: slew step $step, $grown cells sized up, $fixed_size slow drivers left as they are"
    if {$grown == 0} {
        break
    }
}
puts "eco_capture: [dict size $resized] cells sized up in all"
foreach name [dict keys $resized] {
    puts "eco_capture: $name now [dict get $resized $name]"
}

# Take every register input but the scan enables, and every output, from the hold check
set other_inputs {}
foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] ne "SE"} {
        lappend other_inputs $pin
    }
}
set_false_path -hold -to $other_inputs
set_false_path -hold -to [all_outputs]

proc report_capture {label} {
    global corner
    set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
    set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
    puts [format "eco_capture: %s, capture at %s: setup %.1f ps, hold at the scan enables %.1f ps" \
        $label $corner $setup $hold]
}
report_capture "before hold repair"

set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $resized [$inst getName]]} {
        lappend held $inst
    }
}
global_route -start_incremental
repair_timing -hold -hold_margin 20 -max_buffer_percent 1
foreach inst $held {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental -allow_congestion

set added [expr {[llength [$block getInsts]] - $cells_before}]
puts "eco_capture: $corner, $added hold buffers added"
report_capture "after repair, on the extraction and no wire for the new nets"
write_db $out/$::env(ECO_CAPTURE_TO)
