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

# Cells at one corner, slow unless named; OpenSTA reads the Liberty unpacked
set corner SS
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
file mkdir $lib_dir
foreach name [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_\[LR\]VT_${corner}_nldm_2*.lib*]] {
    set plain $name
    if {[file extension $name] eq ".gz"} {
        set plain $lib_dir/[file rootname [file tail $name]]
        if {![file exists $plain]} {
            exec zcat $name > $plain.[pid]
            file rename -force $plain.[pid] $plain
        }
    }
    read_liberty $plain
}

# SRAMs have a typical view only, which serves every corner
foreach macro $macros {
    read_liberty $kit/lib/NLDM/$macro.lib
}

# Read the hardened partition at the top
if {$level eq "melodica_nr"} {
    read_lef build/stripe_denoiser/stripe_denoiser.lef
    set role [dict get {SS slow TT typical FF fast} $corner]
    read_liberty build/stripe_denoiser/stripe_denoiser_$role.lib
}

# Apply the kit's wire parasitics and cell bars once a design is loaded
proc apply_kit_rules {} {
    global kit
    source $kit/setRC.tcl

    # Bar the cells that the platform bars, and the flops without a scan twin
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*}
}
