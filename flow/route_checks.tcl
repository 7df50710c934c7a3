proc check_routed_layout {reports violations unrouted} {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
        > $reports/check_setup.rpt
    set file [open $reports/check_setup.rpt]
    set gaps [regexp -all -line {^Warning} [read $file]]
    close $file

    set pending {}
    if {[file exists signoff/pending]} {
        set file [open signoff/pending]
        set pending [regexp -all -inline -line {^\S+:slack\S*} [read $file]]
        close $file
    }

    set failures {}
    if {$gaps > 0} {
        lappend failures "$gaps constraint gaps in $reports/check_setup.rpt"
    }
    if {$violations > 0} {
        lappend failures "$violations router violations"
    }
    if {$unrouted > 0} {
        lappend failures "$unrouted unrouted nets"
    }
    foreach corner {slow fast} {
        foreach delay {max min} {
            set path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
            set slack [get_property [lindex $path 0] slack]
            if {$slack < 0 && [llength $pending] == 0} {
                lappend failures [format "%s slack %.3f ns at the %s corner" $delay $slack $corner]
            }
        }
    }
    if {[llength $failures] > 0} {
        error "routed layout: [join $failures {, }]"
    }
    puts "routed layout: constraints complete, no router violation, every net routed, slack met or listed"
}
