set_thread_count $::env(PNR_THREADS)

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}

proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
}

proc read_stage {name} {
    read_db $::env(RESULTS_DIR)/$name.odb
    read_constraints
}

proc write_stage {name} {
    write_db $::env(RESULTS_DIR)/$name.odb
    write_def $::env(RESULTS_DIR)/$name.def
}

proc um {value} {
    return [ord::microns_to_dbu $value]
}

proc to_um {value} {
    return [ord::dbu_to_microns $value]
}

proc macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# spans left free by the banks: the middle band between the tap banks, and
# the gaps between the inner ends of the bank pairs along the north and south
proc free_spans {} {
    set core [[ord::get_db_block] getCoreArea]
    set halo $::env(MACRO_HALO)
    set centre_x [to_um [expr {([$core xMin] + [$core xMax]) / 2}]]
    set centre_y [to_um [expr {([$core yMin] + [$core yMax]) / 2}]]
    set spans [dict create \
        band_bottom [to_um [$core yMin]] band_top [to_um [$core yMax]] \
        north_left [to_um [$core xMin]] north_right [to_um [$core xMax]] \
        south_left [to_um [$core xMin]] south_right [to_um [$core xMax]]]
    foreach inst [macros] {
        set box [$inst getBBox]
        set x1 [to_um [$box xMin]]
        set y1 [to_um [$box yMin]]
        set x2 [to_um [$box xMax]]
        set y2 [to_um [$box yMax]]
        set edge [expr {($y1 + $y2) / 2 > $centre_y ? "north" : "south"}]
        if {[string match *u_tap_bank* [$inst getName]]} {
            if {$edge eq "north"} {
                dict set spans band_top [expr {min([dict get $spans band_top], $y1 - $halo)}]
            } else {
                dict set spans band_bottom [expr {max([dict get $spans band_bottom], $y2 + $halo)}]
            }
        } elseif {($x1 + $x2) / 2 < $centre_x} {
            dict set spans ${edge}_left [expr {max([dict get $spans ${edge}_left], $x2 + $halo)}]
        } else {
            dict set spans ${edge}_right [expr {min([dict get $spans ${edge}_right], $x1 - $halo)}]
        }
    }
    return $spans
}

proc constrain_pins {spans} {
    set west {}
    set east {}
    set north {}
    set south {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        if {[string match $::env(WEST_PINS) $name]} {
            lappend west $name
        } elseif {[string match $::env(EAST_PINS) $name]} {
            lappend east $name
        } elseif {[string match $::env(NORTH_PINS) $name]} {
            lappend north $name
        } else {
            lappend south $name
        }
    }
    dict with spans {
        set_io_pin_constraint -pin_names $west -region left:$band_bottom-$band_top
        set_io_pin_constraint -pin_names $east -region right:$band_bottom-$band_top
        set_io_pin_constraint -pin_names $north -region top:$north_left-$north_right
        set_io_pin_constraint -pin_names $south -region bottom:$south_left-$south_right
    }
}
