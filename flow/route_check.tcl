# Routing check of the top's routed design, after its ECO's last reroute
#
# The detailed router's own count ended at zero violations on top-eco-12, while a rule check of the
# same database found an M4 spacing and end-of-line fault between VDD and net _09622_ at
# (398.42, 215.17) um, which the router's post-processing had left after its last count
# (top-signoff-9 failed routing and drc on it). This session checks the routed design again with the
# router's rule engine and writes each marker and the nets that it names to a report, which
# flow/eco_drc.tcl then reads. It changes no database.
#
# The router's own grid of gcells (0.57 um) takes about an hour over the whole top, so the check
# lays a coarser grid of ROUTE_CHECK_STEP um (10 by default: six minutes on eight threads).

source flow/platform.tcl
read_db $out/$::env(ROUTE_CHECK_FROM)
set block [ord::get_db_block]
set report $out/$::env(ROUTE_CHECK_REPORT)
set step_um 10
if {[info exists ::env(ROUTE_CHECK_STEP)]} {
    set step_um $::env(ROUTE_CHECK_STEP)
}

# A database without routing has nothing to check: refuse it, so that a wrong input never reads as
# clean
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed == 0} {
    error "route_check: $::env(ROUTE_CHECK_FROM) has no routed signal net"
}

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    set grid [odb::dbGCellGrid_create $block]
}
set die [$block getDieArea]
set step [expr {int($step_um * [$block getDbUnitsPerMicron])}]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step

set_thread_count 8
file delete -force $report
drt::check_drc -output_file $report -marker_name route_check
set category [$block findMarkerCategory route_check]
if {$category eq "NULL"} {
    error "route_check: the rule check made no marker category"
}
if {![file exists $report]} {
    error "route_check: the rule check wrote no report $report"
}
puts "route_check: $routed routed nets, [$category getMarkerCount] markers on a grid of $step_um um, report $report"
