foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
}
read_def $::env(VIEW_DEF)

# PARASITICS
# The technology LEF holds no resistance, so the platform's layer and via values are set
# before extraction. Without them the vias of a DEF read are given resistances of their own.
source $::env(VIEW_SET_RC)
extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
foreach spef $::env(VIEW_SPEFS) {
    write_spef $spef
}
