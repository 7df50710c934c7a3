source flow/setup.tcl
set ::clock_tree_built 1
set ::env(ECO_PATH_MARGIN) ""
read_stage 5_route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# fill
# filler cells only: decap cells next to the routed Metal1 break rule M1.b
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# every supply pin on its net
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open] > 0} {
    error "[llength $open] supply pins are on no net, such as [lrange $open 0 4]"
}

# final database, layout and netlist
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(RESULTS_DIR)/6_final.v
report_design_area

# timing of the final layout as the sign-off extracts it
if {[signoff_scales] ne ""} {
    signoff_extraction $::env(RESULTS_DIR)/6_final.def $::env(RESULTS_DIR)/6_final.spef
    foreach corner {slow fast} {
        foreach delay {max min} {
            set path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
            puts [format "final: worst slack %s %s %.3f" $corner $delay [get_property [lindex $path 0] slack]]
        }
    }
    source flow/route_checks.tcl
    check_routed_layout $::env(RESULTS_DIR)/reports 0 0
}
