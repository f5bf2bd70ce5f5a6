foreach library $::env(MODE_LIBS) {
    read_liberty $library
}
foreach lef $::env(MODE_LEFS) {
    read_lef $lef
}
read_def $::env(MODE_DEF)
read_spef $::env(MODE_SPEF)

# CONSTRAINTS AGAINST THE TREE
# The port delays are written against the reference pins that the routed tree gives,
# so the file no longer needs the sign-off helper that the committed one sources.
set ::clock_tree_built 1
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(MODE_SDC_OUT)
