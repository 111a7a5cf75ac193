# The top's global placement: flow/place.tcl without its detailed placement improvement step
#
# On the partition views with input slew limits, that step raised the top's wire length from
# 289,509 to 323,836 um (+11.9%) and global route then read SS setup -38.3 ps; without it, the same
# views reached global route at +10.3 ps (top-signoff-seventh record). flow/place.tcl serves the
# partition too, whose built results this wrapper leaves as they are: it replaces the command for
# this session only, and flow/place.tcl runs unchanged.

rename improve_placement improve_placement_skipped
proc improve_placement {args} {
    puts "place: improve_placement left out at the top"
}
source flow/place.tcl
