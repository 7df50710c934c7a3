source flow/setup.tcl
set ::clock_tree_built 1
read_stage 4_cts
set_propagated_clock [all_clocks]

set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]
set sram_clock_pins [get_pins {*u_macro/A_CLK *u_macro/A_BIST_CLK}]
set_clock_uncertainty -hold [expr {0.05 + $::env(SRAM_HOLD_MARGIN)}] $sram_clock_pins

proc report_slack {title} {
    foreach corner {slow fast} {
        foreach delay {max min} {
            set path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
            puts [format "%s: worst slack %s %s %.3f" $title $corner $delay [get_property [lindex $path 0] slack]]
        }
    }
    report_tns -digits 3
}

# congested gcell edges, one marker each in the report of the global route
proc overflow {report} {
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

proc worst_slack {delay} {
    set path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    return [get_property [lindex $path 0] slack]
}

# layers and capacity
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# the nets that the spares' change of metal will rewire keep to its layers
if {$::env(SPARE_CELLS) && $::env(ECO_NET_LAYERS) ne ""} {
    source flow/spares.tcl
    set nets [eco_prone_nets]
    source $::env(ECO_ROUTE_TCL)
    puts "nets kept on $::env(ECO_NET_LAYERS) for the ECO: [llength $nets]"
}

# global route
# a few edges over here are left to the repair's placement and the full
# route after it, whose overflow stops the stage before detailed routing
file delete $reports/5_route_congestion.rpt $reports/5_route_congestion_repair.rpt
global_route -congestion_report_file $reports/5_route_congestion.rpt -critical_nets_percentage $::env(GR_CRITICAL_NETS) -allow_congestion -verbose
estimate_parasitics -global_routing
report_slack "global route"
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 3 \
    -format full_clock_expanded -fields {cap slew fanout} > $reports/5_route_global_setup.rpt
write_db $::env(RESULTS_DIR)/5_1_global.odb
puts "global route: [overflow $reports/5_route_congestion.rpt] gcell edges over"

# repair on global-route parasitics: slew and load with a margin for the
# sign-off's maximum RC, timing only where the routes broke it
repair_design -slew_margin $::env(LIMIT_MARGIN) -cap_margin $::env(LIMIT_MARGIN)
if {[worst_slack max] < 0} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
}
if {[worst_slack min] < 0} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
}
detailed_placement

# routed again in full: an incremental update left a few edges over
global_route -congestion_report_file $reports/5_route_congestion_repair.rpt \
    -critical_nets_percentage $::env(GR_CRITICAL_NETS)
estimate_parasitics -global_routing
report_slack "global route, repaired"
set congested [overflow $reports/5_route_congestion_repair.rpt]
if {$congested > 0} {
    error "global route overflows on $congested gcell edges after repair"
}

# antennas
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file $reports/5_route_antennas_global.rpt

# detailed route
detailed_route -output_drc $reports/5_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# the room kept for the damping has served placement, the clock tree and
# global routing; the routed repair and every later timing take the real
# constraints, so that the repair works on the paths that fail them
if {[info exists ::env(ECO_PATH_MARGIN)] && $::env(ECO_PATH_MARGIN) ne ""} {
    unset_path_exceptions -setup -from [step_registers]
}

# the router's own repair on extracted parasitics, where the tools name one
if {[info exists ::env(POST_ROUTE_TCL)] && $::env(POST_ROUTE_TCL) ne ""} {
    source $::env(POST_ROUTE_TCL)
}
check_antennas -report_file $reports/5_route_antennas.rpt

# router violations and unrouted nets
set violations 0
if {[file exists $reports/5_route_drc.rpt]} {
    set file [open $reports/5_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
puts "router violations: $violations"
puts "unrouted nets: [llength $unrouted] [lrange $unrouted 0 9]"

write_stage 5_route

# timing on extracted parasitics, as the sign-off times it; the database is
# written first, since extraction drops the router's patches
if {[signoff_scales] ne ""} {
    signoff_extraction $::env(RESULTS_DIR)/5_route.def $::env(RESULTS_DIR)/5_route.spef
} else {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/5_route.spef
    read_spef $::env(RESULTS_DIR)/5_route.spef
}
report_slack "extracted"
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -digits 3 -format full_clock_expanded \
        > $reports/5_route_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -digits 3 -format full_clock_expanded \
        > $reports/5_route_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_route_limits.rpt

# the stage fails on an untimed endpoint or clock pin, a router violation, an
# unrouted net, or negative slack that signoff/pending does not list
source flow/route_checks.tcl
check_routed_layout $reports $violations [llength $unrouted]
