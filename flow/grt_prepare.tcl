# REPAIR SETTINGS
# The repair after global routing aims at the same setup margin and takes the same
# hold arguments as the one after the tree.
set ::env(SETUP_SLACK_MARGIN) $::env(CLOSURE_SETUP_MARGIN)
if {[info procs ::flow_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::flow_repair_timing_helper
    proc ::repair_timing_helper {args} {
        ::flow_repair_timing_helper {*}$args {*}$::env(REPAIR_HOLD_ARGS)
    }
}
