foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_SCRATCH_DEF)
set_thread_count $::env(ECO_THREADS)

# ROUTING BELOW THE HELD LAYERS
# Every net but the patch's is special here, so only the patch's nets are routed,
# and on M2 to M5 alone, which leaves M6, M7, V5 and V6 as they were.
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -allow_congestion -verbose
detailed_route -bottom_routing_layer [lindex [split $::env(ECO_LAYERS) -] 0] \
    -top_routing_layer [lindex [split $::env(ECO_LAYERS) -] 1] \
    -output_drc $::env(ECO_ROUTE_DRC) -verbose 1

write_def $::env(ECO_ROUTED_DEF)
