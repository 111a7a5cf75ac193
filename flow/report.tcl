# Slack at each corner

# Print the worst setup and hold slack of each corner in ps (OpenSTA gives seconds), and the setup TNS
proc report_corners {corners} {
    foreach view_corner $corners {
        set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $view_corner] max]}]
        set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $view_corner] min]}]
        puts [format "corner %s: setup %.1f ps, hold %.1f ps" $view_corner $setup $hold]
    }
    report_tns -digits 1
}
