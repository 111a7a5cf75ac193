# Both levels read flat at one corner

set corner SS
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
if {$corner ni {SS FF}} {
    error "flat_design: CORNER is SS or FF, not $corner"
}
set kit $::env(FLOW_HOME)/platforms/asap7
set timing_dir build/timing
set lib_dir $timing_dir/lib
file mkdir $lib_dir $timing_dir/log
set partitions {u_stripe0 u_stripe1 u_stripe2 u_stripe3}

# Name the final views of both levels, as the sign-off run writes them or as the flow does
set final_views signoff
if {[info exists ::env(FINAL_VIEWS)]} {
    set final_views $::env(FINAL_VIEWS)
}
set views [dict create]
foreach level {melodica_nr stripe_denoiser} {
    switch $final_views {
        signoff {
            dict set views $level netlist build/signoff/$level/layout/final.v
            dict set views $level spef build/signoff/$level/parasitics/$corner.spef
        }
        flow {
            dict set views $level netlist build/$level/6_final.v
            dict set views $level spef build/$level/6_final_$corner.spef
        }
        default {
            error "flat_design: FINAL_VIEWS is signoff or flow, not $final_views"
        }
    }
}
foreach {variable level key} {TOP_NETLIST melodica_nr netlist TOP_SPEF melodica_nr spef \
        PARTITION_NETLIST stripe_denoiser netlist PARTITION_SPEF stripe_denoiser spef} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        dict set views $level $key $::env($variable)
    }
}

# Estimate a placed level's wires in an OpenROAD session of its own, since it holds one database
proc estimate_wires {level database} {
    global timing_dir
    set netlist $timing_dir/estimate/$level.v
    set spef $timing_dir/estimate/$level.spef
    set source $timing_dir/estimate/$level.source
    if {[file exists $source] && [file exists $spef] && [file mtime $spef] > [file mtime $database]} {
        set file [open $source]
        set previous [string trim [read $file]]
        close $file
        if {$previous eq $database} {
            puts "flat_design: $level estimate from $database is current"
            return [list $netlist $spef]
        }
    }
    puts "flat_design: estimating the wires of $level from $database"
    file mkdir $timing_dir/estimate
    file delete $spef
    set commands [join [list \
        "source flow/platform.tcl" \
        "set_thread_count 3" \
        "read_db $database" \
        "apply_kit_rules" \
        "write_verilog $netlist" \
        "estimate_parasitics -placement -spef_file $spef"] "\n"]
    exec env LEVEL=$level openroad -no_init -no_splash -exit << $commands > $timing_dir/log/estimate_$level.log 2>@1
    set file [open $source w]
    puts $file $database
    close $file
    return [list $netlist $spef]
}

# Swap in the placement estimate only when asked, and say so on every run
set estimate 0
set tree_built 1
if {[info exists ::env(WIRE_ESTIMATE)] && $::env(WIRE_ESTIMATE) eq "1"} {
    set estimate 1
    puts "flat_design: DEVELOPMENT RUN with wires estimated from placement; no figure here signs anything off"
    foreach {level variable} {melodica_nr TOP_ODB stripe_denoiser PARTITION_ODB} {
        set database build/$level/5_cts.odb
        if {![file exists $database]} {
            set database build/$level/4_place.odb
            set tree_built 0
        }
        if {[info exists ::env($variable)] && $::env($variable) ne ""} {
            set database $::env($variable)
        }
        lassign [estimate_wires $level $database] netlist spef
        dict set views $level netlist $netlist
        dict set views $level spef $spef
    }
}

# Refuse a missing view before the long reads, and an estimate outside a development run
foreach level {melodica_nr stripe_denoiser} {
    foreach key {netlist spef} {
        set path [dict get $views $level $key]
        if {![file readable $path]} {
            error "flat_design: no $key for $level at $path"
        }
        if {!$estimate && [string match $timing_dir/estimate/* $path]} {
            error "flat_design: $path is a placement estimate, read only with WIRE_ESTIMATE=1"
        }
        puts "flat_design: $level $key $path"
    }
}

# Unpack the kit's cells at the corner
set cell_libs {}
foreach packed [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_${corner}_nldm_2*.lib*]] {
    set plain $lib_dir/[file tail [string map {.gz {}} $packed]]
    if {![file exists $plain]} {
        if {[file extension $packed] eq ".gz"} {
            exec zcat $packed > $plain.[pid]
        } else {
            file copy $packed $plain.[pid]
        }
        file rename -force $plain.[pid] $plain
    }
    lappend cell_libs $plain
}

# Drop the condition on the clock gate's falling arc, which otherwise disables its default arc, so
# that a gate whose enable is held at 1 passes the rising edge and its registers are timed
foreach plain $cell_libs {
    if {![string match *_SEQ_* $plain]} {
        continue
    }
    set file [open $plain]
    set text [read $file]
    close $file
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count > 0} {
        set file [open $plain w]
        puts -nonewline $file $text
        close $file
        puts "flat_design: freed the clock gate's rising arc in [file tail $plain] ($count)"
    }
}

# Read cells, then the SRAMs, whose typical view serves every corner; the kit's timing groups on
# output pins are ignored, and the warning about each of them is silenced
suppress_msg 1212
foreach plain $cell_libs {
    read_liberty $plain
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeram7_256x256} {
    read_liberty $kit/lib/NLDM/$macro.lib
}

# Link the top over the partition's own netlist
read_verilog [dict get $views stripe_denoiser netlist]
read_verilog [dict get $views melodica_nr netlist]
link_design melodica_nr
puts "flat_design: linked [llength [get_cells -hierarchical *]] cells"

# Annotate each level's wires, the partition's once for each instance
read_spef [dict get $views melodica_nr spef]
foreach instance $partitions {
    read_spef -path $instance [dict get $views stripe_denoiser spef]
}

# Fail on a driver with loads that no SPEF annotates, since a read only warns about names it can't place
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $annotation "\n"] {
    if {[regexp {^Found} $line] || [string trim $line] eq ""} {
        continue
    }
    set name [string trim $line]
    set driver [get_ports -quiet $name]
    if {[llength $driver] == 0} {
        set driver [get_pins -quiet $name]
    }
    if {[llength $driver] == 0 || [llength [get_fanout -from $driver -pin_levels 1 -flat]] > 1} {
        lappend bare $name
    }
}
if {[llength $bare] > 0} {
    error "flat_design: [llength $bare] drivers with loads have no parasitics, such as [lrange $bare 0 4]"
}
puts "flat_design: every driver with loads has parasitics"
