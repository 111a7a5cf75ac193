# Standard-cell power of one activity window

set kit $::env(FLOW_HOME)/platforms/asap7

# Cells at the typical corner, in every flavour, and the SRAM views
foreach name [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_TT_nldm_2*.lib*]] {
    set plain build/power/lib/[file rootname [file tail $name]]
    if {[file extension $name] ne ".gz"} {
        set plain $name
    } elseif {![file exists $plain]} {
        file mkdir build/power/lib
        exec zcat $name > $plain.[pid]
        file rename -force $plain.[pid] $plain
    }
    read_liberty $plain
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeram7_256x256} {
    read_liberty $kit/lib/NLDM/$macro.lib
}

# Both levels as one hierarchy
read_verilog $::env(IDLE_PARTITION_NETLIST)
read_verilog $::env(IDLE_TOP_NETLIST)
link_design melodica_nr

# Read wires of each partition copy and of the top, where there are any
if {$::env(IDLE_PARTITION_SPEF) ne ""} {
    foreach partition [get_cells u_stripe*] {
        read_spef -path [get_full_name $partition] $::env(IDLE_PARTITION_SPEF)
    }
}
if {$::env(IDLE_TOP_SPEF) ne ""} {
    read_spef $::env(IDLE_TOP_SPEF)
}

# Drive and load the ports as most port budgets do
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# Read the activity of each pin from the simulation
set activity [dict create]
set handle [open $::env(IDLE_ACTIVITY)]
while {[gets $handle line] >= 0} {
    dict set activity [lindex $line 0] [lrange $line 1 2]
}
close $handle

# Set it on every cell pin. No clock is defined, because OpenSTA would run a clock at its own rate
# on every pin of its network, through stopped gates too.
set pins 0
set annotated 0
set missing {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical] || [$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
        continue
    }
    incr pins
    set name [string map {\\ {}} [get_full_name $pin]]
    if {[dict exists $activity $name]} {
        sta::set_power_pin_activity $pin {*}[dict get $activity $name]
        incr annotated
    } elseif {[llength $missing] < 5} {
        lappend missing $name
    }
}
puts "idle: annotated $annotated of $pins pins"
puts "idle: not annotated, for example: $missing"

# Read the clock network that the netlists give
set network [dict create]
set handle [open $::env(IDLE_CLOCK_CELLS)]
foreach name [split [string trim [read $handle]] "\n"] {
    dict set network $name 1
}
close $handle

# Sum the power by group, SRAMs apart
set scene [sta::cmd_scene]
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set sums [dict create macro 0.0 clock 0.0 sequential 0.0 combinational 0.0]
set levels [dict create top 0.0]
foreach cell [sta::network_leaf_instances] {
    set master [get_property $cell ref_name]
    set watts [lindex [sta::instance_power $cell $scene] 3]
    set level [lindex [split [get_full_name $cell] /] 0]
    if {![string match u_stripe* $level]} {
        set level top
    }
    if {![string match fakeram* $master]} {
        if {![dict exists $levels $level]} {
            dict set levels $level 0.0
        }
        dict set levels $level [expr {[dict get $levels $level] + $watts}]
    }
    if {[string match fakeram* $master]} {
        set group macro
    } elseif {[dict exists $network [string map {\\ {}} [get_full_name $cell]]]} {
        set group clock
    } elseif {[dict exists $registers [get_full_name $cell]]} {
        set group sequential
    } else {
        set group combinational
    }
    dict set sums $group [expr {[dict get $sums $group] + $watts}]
}
dict for {group watts} $sums {
    puts [format "idle: power %s %.6e" $group $watts]
}
dict for {level watts} $levels {
    puts [format "idle: standard cells of %s %.3f mW" $level [expr {$watts * 1e3}]]
}
puts "idle: clock network of [dict size $network] cells, [dict size $registers] registers"
