source flow/setup.tcl
read_stage 3_place
estimate_parasitics -placement

set reports $::env(RESULTS_DIR)/reports
set sram_clocks [get_pins *u_macro/A_CLK]
set sram_inputs [get_pins {*u_macro/A_ADDR* *u_macro/A_DIN* *u_macro/A_MEN *u_macro/A_WEN *u_macro/A_REN}]
set bist_inputs [get_pins {*u_macro/A_BIST_ADDR* *u_macro/A_BIST_DIN* *u_macro/A_BIST_BM* *u_macro/A_BIST_MEN *u_macro/A_BIST_WEN *u_macro/A_BIST_REN}]

# sram read into its output register, at both corners
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -from $sram_clocks -group_path_count 3 -digits 3 \
        -format full_clock_expanded > $reports/3_place_sram_read_$corner.rpt
}

# sram input hold, functional and bist pins, at both corners
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay min -to $sram_inputs -group_path_count 3 -digits 3 \
        -format full_clock_expanded > $reports/3_place_sram_hold_$corner.rpt
    report_checks -corner $corner -path_delay min -to $bist_inputs -group_path_count 3 -digits 3 \
        -format full_clock_expanded > $reports/3_place_bist_hold_$corner.rpt
}

# the search loop: the cordic pairs and the lag update at the slow corner
report_checks -corner slow -path_delay max -from [get_pins *u_cordic.*/CLK] -group_path_count 3 \
    -digits 3 > $reports/3_place_cordic.rpt
report_checks -corner slow -path_delay max -from [get_pins *u_lag_update.*/CLK] -group_path_count 3 \
    -digits 3 > $reports/3_place_lag_update.rpt

# worst slack by corner and check
foreach corner {slow fast} {
    foreach delay {max min} {
        set path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
        puts "worst slack $corner $delay [format %.3f [get_property [lindex $path 0] slack]]"
    }
}
