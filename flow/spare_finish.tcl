source flow/setup.tcl
set ::clock_tree_built 1
set ::env(ECO_PATH_MARGIN) ""
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_4_spliced.def
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $::env(RESULTS_DIR)/reports

# antennas: a change of metal alone can add no diode, and the spare diodes
# are taken by hand where one is needed
set count [check_antennas -report_file $reports/eco_antennas.rpt]
if {![string is integer -strict $count]} {
    error "antenna check gave no count: '$count'"
}
puts "antenna check: $count nets over the rule"

# the router's own check of the spliced layout, every held wire included;
# its check of the scratch layout also counts the held wires' stand-ins
set_thread_count $::env(PNR_THREADS)
file delete $reports/eco_drc_spliced.rpt
drt::check_drc -output_file $reports/eco_drc_spliced.rpt
set file [open $reports/eco_drc_spliced.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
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

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(RESULTS_DIR)/6_final.v

# timing with the sign-off's extraction and capacitance at each corner
signoff_extraction $::env(RESULTS_DIR)/6_final.def $::env(RESULTS_DIR)/6_final.spef
foreach corner {slow fast} {
    foreach delay {max min} {
        set path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
        puts [format "extracted: worst slack %s %s %.3f" $corner $delay [get_property [lindex $path 0] slack]]
        set path [find_timing_paths -corner $corner -path_delay $delay -through [get_nets eco_*] \
            -group_path_count 1 -sort_by_slack]
        puts [format "new paths: worst slack %s %s %.3f" $corner $delay [get_property [lindex $path 0] slack]]
    }
    report_checks -corner $corner -path_delay max -through [get_nets eco_*] -group_path_count 10 -digits 3 \
        -format full_clock_expanded > $reports/eco_new_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -through [get_nets eco_*] -group_path_count 10 -digits 3 \
        -format full_clock_expanded > $reports/eco_new_hold_$corner.rpt
    report_checks -corner $corner -path_delay max -group_path_count 10 -digits 3 -format full_clock_expanded \
        > $reports/eco_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -digits 3 -format full_clock_expanded \
        > $reports/eco_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits.rpt

source flow/route_checks.tcl
check_routed_layout $reports $violations [llength $unrouted]
if {$count > 0} {
    error "$count nets break the antenna rule after the metal-only ECO"
}
