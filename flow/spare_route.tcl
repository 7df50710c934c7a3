# the changed nets of the metal-only ECO, routed in a scratch layout where
# every other net is special wiring that the router leaves alone
set_thread_count $::env(PNR_THREADS)
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_2_scratch.def

set reports $::env(RESULTS_DIR)/reports
set_routing_layers -signal $::env(ECO_ROUTING_LAYERS) -clock $::env(ECO_ROUTING_LAYERS)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/eco_congestion.rpt
lassign [split $::env(ECO_ROUTING_LAYERS) -] bottom top
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
write_def $::env(RESULTS_DIR)/6_3_routed.def
