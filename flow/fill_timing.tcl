set_thread_count $::env(PNR_THREADS)
set out $::env(TIMING_OUT)
file mkdir $out

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(TIMING_DEF)
set block [ord::get_db_block]

set fills [$block getFills]
puts "fill shapes in the DEF: [llength $fills]"
# fill as shapes of a grounded special net, which the extraction reads,
# where it reads no fill of the FILLS section
if {$::env(TIMING_FILL_NET)} {
    set net [odb::dbNet_create $block fill_ground]
    $net setSpecial
    $net setSigType GROUND
    set swire [odb::dbSWire_create $net ROUTED]
    # the extractor crashes on special-net shapes of a masterslice layer, so
    # GatPoly fill, which the rules give no capacitance, is left out
    foreach fill $fills {
        if {[[$fill getTechLayer] getType] ne "ROUTING"} {
            continue
        }
        set rect [$fill getRect]
        odb::dbSBox_create $swire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] FILLWIRE
    }
    foreach fill $fills { odb::dbFill_destroy $fill }
    puts "fill moved to net fill_ground: [llength [$swire getWires]] shapes, fills left [llength [$block getFills]]"
    if {[info exists ::env(TIMING_WRITE_DEF)]} { write_def $::env(TIMING_WRITE_DEF) }
}

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

set t0 [clock seconds]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/raw.spef
puts "extraction [expr {[clock seconds] - $t0}] s"

foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $out/raw.spef > $out/$corner.spef
    exec grep -q -x "\\*C_UNIT $scale PF" $out/$corner.spef
    read_spef -corner $corner $out/$corner.spef
}
# with a floor (ns), a worst slack under it is a miss and fails the bound
set floor [expr {[info exists ::env(TIMING_MIN_SLACK)] ? $::env(TIMING_MIN_SLACK) : ""}]
set misses {}
foreach corner {slow fast} {
    foreach delay {max min} {
        set path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
        if {[llength $path] == 0} {
            error "no timing path at $corner $delay"
        }
        set slack [get_property [lindex $path 0] slack]
        puts [format "worst slack %s %s %.4f" $corner $delay $slack]
        if {$floor ne "" && $slack < $floor} {
            lappend misses "$corner $delay [format %.4f $slack]"
        }
    }
}
report_checks -path_delay max -corner slow -group_path_count 1 -fields {cap slew net} -digits 4 > $out/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 1 -fields {cap slew net} -digits 4 > $out/hold_fast.rpt
if {[info exists ::env(TIMING_NETS)]} {
    foreach name $::env(TIMING_NETS) {
        report_net -corner slow -digits 5 $name
    }
}

if {[llength $misses] > 0} {
    puts "FILL TIMING FAIL worst slack under $floor ns: [join $misses {, }]"
}

# nets of the setup paths at slow whose slack falls under the margin
if {[info exists ::env(TIMING_MARGIN)] && $::env(TIMING_MARGIN) ne ""} {
    set nets {}
    set paths [find_timing_paths -corner slow -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
        -slack_max $::env(TIMING_MARGIN) -sort_by_slack]
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} {
                lappend nets [get_full_name $net]
            }
        }
    }
    set nets [lsort -unique $nets]
    set file [open $out/nets.txt w]
    puts $file [join $nets \n]
    close $file
    puts "paths under the margin: [llength $paths], their nets: [llength $nets]"
}

if {[llength $misses] > 0} {
    exit 1
}
