# ASAP7 views at the slow corner

set_thread_count 4

set level $::env(LEVEL)
set out build/$level
if {[info exists ::env(FLOW_OUT)]} {
    set out $::env(FLOW_OUT)
}
set kit $::env(FLOW_HOME)/platforms/asap7
set lib_dir build/flow/lib

# Technology and cells
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Macros of both levels
set macros {fakeram_256x64 fakeram7_64x256 fakeram7_256x256}
foreach macro $macros {
    read_lef $kit/lef/$macro.lef
}

# Cells at one corner, slow unless named; CORNERS names several for the stages after placement
set corner SS
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
set corners [list $corner]
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
    set corner [lindex $corners 0]
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}

# Read a view for one corner, or for the only one
proc read_view {file view_corner} {
    global corners
    if {[llength $corners] > 1} {
        read_liberty -corner $view_corner $file
    } else {
        read_liberty $file
    }
}

# Read the hardened partition's abstract at the top
if {$level eq "melodica_nr"} {
    read_lef build/stripe_denoiser/stripe_denoiser.lef
}

# OpenSTA reads the Liberty unpacked; SRAMs have a typical view only, which serves every corner.
# The kit holds a second, 2025 fast view of the RVT simple cells, which the platform doesn't use.
file mkdir $lib_dir
foreach view_corner $corners {
    foreach name [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_\[LR\]VT_${view_corner}_nldm_2\[12\]*.lib*]] {
        set plain $name
        if {[file extension $name] eq ".gz"} {
            set plain $lib_dir/[file rootname [file tail $name]]
            if {![file exists $plain]} {
                exec zcat $name > $plain.[pid]
                file rename -force $plain.[pid] $plain
            }
        }
        read_view $plain $view_corner
    }
    foreach macro $macros {
        read_view $kit/lib/NLDM/$macro.lib $view_corner
    }
    if {$level eq "melodica_nr"} {
        set role [dict get {SS slow TT typical FF fast} $view_corner]
        read_view build/stripe_denoiser/stripe_denoiser_$role.lib $view_corner
    }
}

# Apply the kit's wire parasitics and cell bars once a design is loaded
proc apply_kit_rules {} {
    global kit
    source $kit/setRC.tcl

    # Bar the cells that the platform bars, and the flops without a scan twin
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*}
}
