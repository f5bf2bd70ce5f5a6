foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)
source $::env(VIEW_TIMER_SETTINGS)

# CONSTRAINTS AGAINST THE TREE
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1

# TIMING MODEL
write_timing_model -library_name ade_$::env(VIEW_CORNER) -cell_name ade $::env(VIEW_LIBERTY)
