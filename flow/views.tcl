# hand-off views of the final layout; each corner's Liberty in a session of
# its own, since with both corners loaded the fast view took the slow
# corner's clock-to-output
set_thread_count $::env(PNR_THREADS)
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/5_route.spef

set views $::env(VIEWS_DIR)
file mkdir $views
if {$corner eq "slow"} {
    write_sdc $views/$::env(DESIGN_NAME).sdc
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}

# the model holds the block alone, without the drivers that the
# constraints put in front of its inputs
set_drive 0 [all_inputs]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
