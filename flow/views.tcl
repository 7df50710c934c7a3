# hand-off views of the final layout, each in a session of its own: with
# both corners loaded, a fast view takes the slow corner's clock-to-output
set_thread_count $::env(PNR_THREADS)
# VIEW_CORNER: constraints (SDC and abstract, slow Liberty), slow or fast
set corner $::env(VIEW_CORNER)
set lib_corner [expr {$corner eq "fast" ? "FAST" : "SLOW"}]
foreach lib $::env(${lib_corner}_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(VIEW_SOURCE_DIR)/6_final.odb
set ::clock_tree_built 1
set views $::env(VIEWS_DIR)
file mkdir $views

if {$corner eq "constraints"} {
    # the constraints of one mode as they stand, and with those of func the abstract
    set mode $::env(VIEW_MODE)
    read_sdc constraints/$mode.sdc
    write_sdc $views/$::env(DESIGN_NAME)_$mode.sdc
    if {$mode eq "func"} {
        write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
    }
    exit
}

# the timing model holds the block alone: its constraints without the
# driving cells that they put in front of its inputs, which would count
# into every input arc
set in [open $::env(SDC_FILE)]
set text [read $in]
close $in
set kept {}
set dropped 0
foreach line [split $text "\n"] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
if {$dropped == 0} {
    puts "views: no set_driving_cell line found in $::env(SDC_FILE)"
    exit 1
}
set model_sdc $views/model_$corner.sdc
set out [open $model_sdc w]
puts $out [join $kept "\n"]
close $out
read_sdc $model_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
file delete $model_sdc
