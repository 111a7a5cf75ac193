# Scan flop replacement

set block [ord::get_db_block]
set db [ord::get_db]

# Find the cell that drives a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Trace a clock net back to its root: a port or a clock wrapper cell, through buffers
proc clock_root {net} {
    global clock_roots
    if {[info exists clock_roots($net)]} {
        return $clock_roots($net)
    }
    set root ""
    set driver [net_driver $net]
    if {$driver eq ""} {
        foreach bterm [$net getBTerms] {
            set root [$bterm getName]
        }
    } else {
        set inst [$driver getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match *.u_cell $name] || [string match *.u_mux $name]} {
            set root [join [lrange [split $name .] 0 end-1] .]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set root [clock_root [[$inst findITerm A] getNet]]
        } else {
            error "scan_replace: clock of [$net getName] comes from $master $name"
        }
    }
    set clock_roots($net) $root
    return $root
}

# Scan domains of each level: clock root -> domain
# At the top, the flops on the free clk are the clock control's phase counter, gate enables and
# scan_en retiming. They stay off the chains, because they make the phases and sample scan_en
# while the chains shift.
if {$level eq "stripe_denoiser"} {
    set domains {clk clk}
    set enable_net [[$block findBTerm scan_en] getNet]
} else {
    set domains {
        clk free
        u_clock_control.u_gate_top phase0
        u_clock_control.u_register_clock_mux phase0
    }
    set enable_net ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "stripe_denoiser" && [string match *u_stripe0 [$inst getName]]} {
            set enable_net [[$inst findITerm scan_en] getNet]
        }
    }
}
if {$enable_net eq "" || $enable_net eq "NULL"} {
    error "scan_replace: no scan enable net in $level"
}
puts "scan_replace: scan enable net [$enable_net getName]"

# Tie every scan input low until the chains are stitched
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie [odb::dbInst_create $block $tie_master scan_tie]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

# Classify every flop by its clock root
set replaced 0
set free 0
set report [open $out/scan_flops.txt w]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]

    if {![regexp {^DFF} $master]} {
        continue
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
        error "scan_replace: [$inst getName] is a $master, which has no scan twin"
    }
    set name [$inst getName]
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $root]} {
        error "scan_replace: $name is clocked from $root, which is no scan domain of $level"
    }
    set domain [dict get $domains $root]
    if {$domain eq "free"} {
        puts $report "free $name"
        incr free
        continue
    }

    # Swap the flop for the scan flop of the same drive and Vt, under the same name
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    [$scan findITerm SI] connect $tie_net
    if {$status ne "NONE"} {
        $scan setLocation {*}$location
        $scan setPlacementStatus $status
    }
    puts $report "scan $name $domain"
    incr replaced
}
close $report
puts "scan_replace: $level scan flops $replaced, non-scan $free"
