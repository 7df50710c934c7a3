# deliberate test bug: the routed layout read with the APB clock deleted and
# 3 ns of setup uncertainty on the core clock; the checks must refuse it
source flow/setup.tcl
set ::clock_tree_built 1
read_stage 5_route
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/5_route.spef
delete_clock [get_clocks pclk]
set_clock_uncertainty -setup 3.0 [get_clocks clk]

set reports $::env(RESULTS_DIR)/fault
file mkdir $reports
source flow/route_checks.tcl
if {![catch {check_routed_layout $reports 0 0} message]} {
    error "the route checks passed a layout with a clock deleted and a cut period"
}
puts "ROUTE CHECK FAIL $message"
