# Synthesis at the slow corner

yosys -import

set level $::env(LEVEL)
set out $::env(FLOW_OUT)
set rtl_files $::env(FLOW_RTL)
set period_ps 943
set kit $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

# Unpack the SS libraries, since ABC reads no compressed Liberty
set lib_dir build/flow/lib
file mkdir $lib_dir
set libs {}
foreach vt {L R} {
    foreach name [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_2*.lib*]] {
        set plain $lib_dir/[file rootname [file tail $name]]
        if {[file extension $name] eq ".gz"} {
            if {![file exists $plain]} {
                exec zcat $name > $plain.[pid]
                file rename -force $plain.[pid] $plain
            }
        } else {
            set plain $name
        }
        lappend libs $plain
    }
}
set seq_lib [lsearch -inline -all $libs *SEQ_LVT*]

# Macros of this level
set macros {fakeram_256x64 fakeram7_64x256 fakeram7_256x256}

# Read cells and macros as black boxes
foreach lib $libs {
    read_liberty -lib $lib
}
foreach macro $macros {
    read_liberty -lib $kit/lib/NLDM/$macro.lib
}

# Read the RTL; the top keeps the hardened partition as a black box
set slang_args [list --threads 4 --top $level]
if {$level ne "stripe_denoiser"} {
    lappend slang_args --blackboxed-module stripe_denoiser
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $level

# Drop assertions, which are for simulation
chformal -remove

# Elaborate and optimise without mapping
synth -top $level -flatten -noabc
opt_clean -purge

# Keep enabled registers as multiplexers, without inferred clock gates: in the partition such gates
# put about half of the registers 100 to 175 ps behind the others after the tree, and at the top the
# tree builder balanced their branches with up to ten delay buffers, which put the top's registers
# at 650 to 740 ps. Clock gates stand only behind the clock gate wrapper.

# Name each flop after the signal it drives
splitnets
yosys rename -wire t:*DFF*

# Map flops; DFFHQx4 has no scan twin, so it stays out
set flop_dont_use {-dont_use DFFHQx4* -dont_use DFFLQ* -dont_use DFFASRHQNx1* -dont_use *xp*}
dfflibmap -liberty $seq_lib {*}$flop_dont_use
opt -undriven

# Map logic for delay at the clock period
set cell_dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DLL* DHL* FA* HA*} {
    lappend cell_dont_use -dont_use $pattern
}
set abc_constraints $out/abc.constr
set handle [open $abc_constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
set abc_libs {}
foreach lib $libs {
    lappend abc_libs -liberty $lib
}
abc {*}$abc_libs {*}$cell_dont_use -D $period_ps -constr $abc_constraints
opt_clean -purge

# Tie constants and split assignments into buffers
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
setundef -zero
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert -mapped

# Report cells and area
set stat_libs {}
foreach lib [concat $libs [lmap macro $macros {string cat $kit/lib/NLDM/$macro.lib}]] {
    lappend stat_libs -liberty $lib
}
tee -q -o $out/synth_stat.txt stat {*}$stat_libs
write_verilog -noexpr -noattr -nohex -nodec $out/1_synth.v

# Count cells as sign-off does, buffers and ties aside
set handle [open $out/synth_stat.txt]
set counts {}
foreach line [split [read $handle] \n] {
    if {[regexp {^\s+([0-9]+)\s+\S+\s+(\S+_ASAP7_75t_\S+|fakeram\S*|stripe_denoiser)$} $line -> count type]} {
        dict incr counts $type $count
    }
}
close $handle
set total 0
set buffers 0
set ties 0
set flops 0
set slvt 0
dict for {type count} $counts {
    incr total $count
    if {[string match BUF* $type] || [string match HB* $type]} {
        incr buffers $count
    }
    if {[string match TIE* $type]} {
        incr ties $count
    }
    if {[string match DFF* $type]} {
        incr flops $count
    }
    if {[string match *_SL $type]} {
        incr slvt $count
    }
}
puts "synth: $level cells $total, buffers $buffers, ties $ties, logic_cells [expr {$total - $buffers - $ties}], flops $flops, SLVT $slvt"

# Drop parameter values from the partition instances, because OpenROAD reads none and the partition is hardened at its defaults
if {$level ne "stripe_denoiser"} {
    set handle [open $out/1_synth.v]
    set netlist [read $handle]
    close $handle
    regsub -all {stripe_denoiser #\(\s*(\.[^()]+\([^()]*\),?\s*)+\)} $netlist stripe_denoiser netlist
    set handle [open $out/1_synth.v w]
    puts -nonewline $handle $netlist
    close $handle
}
