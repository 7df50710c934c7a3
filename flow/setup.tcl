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
    if {[signoff_scales] ne ""} {
        corner_wire_rc
    }
    if {[info exists ::env(ECO_PATH_MARGIN)] && $::env(ECO_PATH_MARGIN) ne ""} {
        eco_path_margin $::env(ECO_PATH_MARGIN)
    }
}

# paths from the step registers of each lag update end sooner by the margin,
# in the layout's own timing only: the damping later puts a spare flop, a
# select buffer and a multiplexer ahead of the same subtraction, and a
# change of metal alone can size no cell; the bound counts the launching
# register's clock latency but not the capturing one's, so it asks for about
# that latency (2.1 ns on the engines' gated clocks) more than the margin
proc eco_path_margin {margin} {
    set period [get_property [get_clocks clk] period]
    set_max_delay [expr {$period - $margin}] -from [step_registers]
}

proc step_registers {} {
    set steps {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {u_lag_update\.step\\?\[\d+\\?\]\$_DFF_PN0_$} [$inst getName]]} {
            lappend steps [$inst getName]
        }
    }
    if {[llength $steps] == 0} {
        error "no step register for the ECO's path margin"
    }
    return [get_cells $steps]
}

# capacitance of each corner as the sign-off takes it from the extraction
# rules, or empty for the rules' own at every corner
proc signoff_scales {} {
    if {[info exists ::env(SIGNOFF_CAP_SCALE)]} {
        return $::env(SIGNOFF_CAP_SCALE)
    }
    return ""
}

# estimates at each corner with the platform's wire values, capacitance
# scaled as the sign-off scales it, and the technology's via resistance,
# which the sign-off's extraction takes
proc corner_wire_rc {} {
    set file [open $::env(PLATFORM_DIR)/setRC.tcl]
    set lines [split [read $file] "\n"]
    close $file
    set tech [ord::get_db_tech]
    foreach {corner scale} [signoff_scales] {
        foreach line $lines {
            if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
                set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
            } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
                set_wire_rc -corner $corner $kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
            } elseif {[regexp {^set_layer_rc -via (\S+) } $line -> via]} {
                set_layer_rc -corner $corner -via $via -resistance [expr {[[$tech findLayer $via] getResistance] / 1000.0}]
            }
        }
    }
}

# the routed layout in DEF extracted by the sign-off's extractor, for the timer
proc signoff_extraction {def spef} {
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef
    exec openroad -no_splash -no_init -threads $::env(PNR_THREADS) -exit flow/extract.tcl \
        > [file rootname $spef]_extract.log 2>@1
    read_extracted $spef
}

# extracted parasitics for the timer, each corner's capacitance scaled as the
# sign-off scales it
proc read_extracted {spef} {
    if {[signoff_scales] eq ""} {
        read_spef $spef
        return
    }
    foreach {corner scale} [signoff_scales] {
        set scaled [file rootname $spef]_$corner.spef
        exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $scaled
        exec grep -q -x "\\*C_UNIT $scale PF" $scaled
        read_spef -corner $corner $scaled
    }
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
