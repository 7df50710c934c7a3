source flow/setup.tcl
set ::clock_tree_built 1
read_stage 5_route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# timing ECO by cell sizing on the routed database, timed as the sign-off
# times the slow corner, with the extraction's capacitance scaled by
# ROUTED_SIZING_CAP_SCALE; only the resized cells move and only their nets are
# routed again
if {$::env(ROUTED_SIZING_MARGIN) ne ""} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set nominal $::env(RESULTS_DIR)/6_sizing_nominal.spef
    set scaled $::env(RESULTS_DIR)/6_sizing_scaled.spef
    write_spef $nominal
    exec python3 flow/scale_spef.py $nominal $scaled $::env(ROUTED_SIZING_CAP_SCALE)
    read_spef -corner slow $scaled
    read_spef -corner fast $nominal
    report_worst_slack -max -digits 3
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    repair_timing -setup -setup_margin $::env(ROUTED_SIZING_MARGIN) -sequence size \
        -skip_pin_swap -skip_gate_cloning -skip_size_down

    set resized {}
    foreach inst [$block getInsts] {
        if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
            lappend resized $inst
        }
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
    set touched [dict create]
    foreach inst $resized {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} {
                continue
            }
            dict set touched [$net getName] 1
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(RESULTS_DIR)/reports/6_sizing_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
    puts "sizing on the routed database: [llength $resized] cells resized, [dict size $touched] nets routed again"
}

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

if {$::env(ROUTED_SIZING_MARGIN) ne ""} {
    set reports $::env(RESULTS_DIR)/reports
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/6_final.spef
    read_spef $::env(RESULTS_DIR)/6_final.spef
    foreach corner {slow fast} {
        foreach delay {max min} {
            set path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
            puts [format "sized: worst slack %s %s %.3f" $corner $delay [get_property [lindex $path 0] slack]]
        }
    }
    set violations 0
    if {[file exists $reports/6_sizing_drc.rpt]} {
        set file [open $reports/6_sizing_drc.rpt]
        set violations [regexp -all -line {^\s*violation type:} [read $file]]
        close $file
    }
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
            incr unrouted
        }
    }
    source flow/route_checks.tcl
    check_routed_layout $reports $violations $unrouted
}
