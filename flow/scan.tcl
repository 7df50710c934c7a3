proc scan_twin {master} {
    if {[regexp {^sg13g2_dfrbp(q?)_(\d+)$} $master -> q drive]} {
        return "sg13g2_sdfrbp${q}_$drive"
    }
    return ""
}

proc is_scan_flop {inst} {
    return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

# first stage of a sync_cell or reset_sync
proc is_first_stage {inst} {
    return [regexp {[./]stage1(\$[^./]*|_reg)?$} [$inst getName]]
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [port_net scan_en]

    # scan data is tied low until the chains are stitched after placement
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] scan_data_tie_cell]
    set tie_net [odb::dbNet_create $block scan_data_tie]
    [$tie findITerm L_LO] connect $tie_net

    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set twin [scan_twin $master]
        if {$twin eq ""} {
            if {[string match sg13g2_df* $master]} {
                error "flop [$inst getName] ($master) has no scan twin"
            }
            continue
        }
        set name [$inst getName]
        set scan [odb::dbInst_create $block [$db findMaster $twin] "$name.scan"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                [$scan findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        [$scan findITerm SCE] connect $enable
        [$scan findITerm SCD] connect $tie_net
        odb::dbInst_destroy $inst
        $scan rename $name
        incr swapped
    }
    puts "scan flops swapped: $swapped"
}

# the port that clocks a pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[info exists ::clock_of($name)]} {
            return $::clock_of($name)
        }
        foreach bterm [$net getBTerms] {
            set ::clock_of($name) [$bterm getName]
            return [$bterm getName]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set next [$driver findITerm CLK]
        if {$next eq "NULL"} {
            set inputs {}
            foreach term [$driver getITerms] {
                if {[$term isInputSignal]} {
                    lappend inputs $term
                }
            }
            if {[llength $inputs] != 1} {
                return ""
            }
            set next [lindex $inputs 0]
        }
        set net [$next getNet]
    }
    return ""
}

# a serpentine over bands of the die, so that each cut of it is compact
proc serpentine {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        if {$row % 2} {
            set x [expr {-$x}]
        }
        lappend keyed [list $row $x $inst]
    }
    set result {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend result [lindex $item 2]
    }
    return $result
}

# drop what drove a net that now has no load, back to a gate with other loads
proc remove_dangling {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} {
                return
            }
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        odb::dbNet_destroy $net
        if {$driver eq ""} {
            return
        }
        set inputs {}
        foreach term [$driver getITerms] {
            if {[$term isInputSignal]} {
                lappend inputs $term
            }
        }
        if {[llength $inputs] > 1} {
            return
        }
        set net "NULL"
        if {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        }
        odb::dbInst_destroy $driver
    }
}

proc connect_chain {index flops} {
    set block [ord::get_db_block]
    set net [port_net "scan_in\[$index\]"]
    set tie_nets {}
    foreach inst $flops {
        set data [$inst findITerm SCD]
        set old [$data getNet]
        if {$old ne "NULL"} {
            $data disconnect
            lappend tie_nets [$old getName]
        }
        $data connect $net
        set q [$inst findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName].scan_q"]
            $q connect $net
        }
    }
    set out [$block findBTerm "scan_out\[$index\]"]
    set old [$out getNet]
    $out disconnect
    $out connect $net
    if {$old ne "NULL"} {
        remove_dangling [$old getName]
    }
    foreach tie_net [lsort -unique $tie_nets] {
        remove_dangling $tie_net
    }
}

proc stitch_scan_chains {} {
    set block [ord::get_db_block]
    set clocks $::env(SCAN_CLOCKS)
    foreach clock $clocks {
        set flops($clock) {}
    }
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} {
            continue
        }
        set clock [clock_source [$inst findITerm CLK]]
        if {$clock ni $clocks} {
            error "scan flop [$inst getName] is clocked by '$clock', not by one of $clocks"
        }
        lappend flops($clock) $inst
    }

    set core [$block getCoreArea]
    set chain 0
    foreach clock $clocks count $::env(SCAN_CLOCK_CHAINS) {
        set total [llength $flops($clock)]
        if {$total < $count} {
            error "$total $clock flops for $count chains"
        }
        # bands about three flops apart on average
        set band [expr {max(1, int(3 * sqrt(double([$core dx]) * [$core dy] / $total)))}]
        set ordered [serpentine $flops($clock) $band]
        for {set part 0} {$part < $count} {incr part} {
            set first [expr {$part * $total / $count}]
            set last [expr {($part + 1) * $total / $count - 1}]
            set members [lrange $ordered $first $last]
            set tail [llength $members]
            while {[is_first_stage [lindex $members [incr tail -1]]]} {
                if {$tail == 0} {
                    error "chain $chain holds only synchronizer first stages"
                }
            }
            set members [concat [lreplace $members $tail $tail] [list [lindex $members $tail]]]
            connect_chain $chain $members
            puts "scan chain $chain: $clock, [llength $members] flops, ends on [[lindex $members end] getName]"
            incr chain
        }
    }
    if {$chain != $::env(SCAN_CHAINS)} {
        error "$chain chains stitched, $::env(SCAN_CHAINS) planned"
    }
}

# the scan enable of each placement region from a buffer of its own inside the
# region, so that one wire of the enable crosses into a channel and the tree
# below each buffer stays local; the regions' scan flops move to it
proc split_scan_enable {master} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [port_net scan_en]
    foreach region [$block getRegions] {
        set flops {}
        foreach inst [$region getRegionInsts] {
            if {[is_scan_flop $inst]} {
                lappend flops $inst
            }
        }
        if {[llength $flops] == 0} {
            continue
        }
        set name "scan_en_[$region getName]"
        set buffer [odb::dbInst_create $block [$db findMaster $master] "${name}_buffer"]
        set net [odb::dbNet_create $block $name]
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $enable
            } elseif {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        foreach inst $flops {
            set pin [$inst findITerm SCE]
            $pin disconnect
            $pin connect $net
        }
        $region addInst $buffer
        $buffer setDoNotTouch 1
        puts "scan enable of region [$region getName]: ${name}_buffer drives [llength $flops] flops"
    }
}

# with a trunk buffer set, the port drives one trunk buffer, which drives the
# buffers of the middle regions and one side buffer for each of the west and
# east halves: on a wide die the port's single net to every region buffer,
# untouched by repair under case analysis, broke the slew limit
proc move_input {iterm net} {
    set inst [$iterm getInst]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch 1
}

proc scan_enable_trunk {master} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [port_net scan_en]
    set core [$block getCoreArea]
    set third [expr {[$core dx] / 3}]
    set groups [dict create west {} east {} middle {}]
    foreach iterm [$enable getITerms] {
        set inst [$iterm getInst]
        if {![string match scan_en_*_buffer [$inst getName]]} {
            continue
        }
        set region [$inst getRegion]
        set box [lindex [$region getBoundaries] 0]
        set centre [expr {([$box xMin] + [$box xMax]) / 2 - [$core xMin]}]
        if {$centre < $third} {
            dict lappend groups west $iterm
        } elseif {$centre > 2 * $third} {
            dict lappend groups east $iterm
        } else {
            dict lappend groups middle $iterm
        }
    }
    set trunk [odb::dbNet_create $block scan_en_trunk]
    set buffer [odb::dbInst_create $block [$db findMaster $master] scan_en_trunk_buffer]
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $enable
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $trunk
        }
    }
    $buffer setDoNotTouch 1
    foreach iterm [dict get $groups middle] {
        move_input $iterm $trunk
    }
    foreach side {west east} {
        if {[llength [dict get $groups $side]] == 0} {
            continue
        }
        set net [odb::dbNet_create $block scan_en_$side]
        set buffer [odb::dbInst_create $block [$db findMaster $master] scan_en_${side}_buffer]
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $trunk
            } elseif {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        $buffer setDoNotTouch 1
        foreach iterm [dict get $groups $side] {
            move_input $iterm $net
        }
    }
    puts "scan enable trunk: [llength [dict get $groups middle]] middle, [llength [dict get $groups west]] west,\
        [llength [dict get $groups east]] east region buffers"
}

# the scan enable tree, from the port through buffers and inverters, kept as
# repair_design built it: timing repair would otherwise take it apart and
# rebuild it around the most critical enable pins, across the macro rows
proc keep_scan_enable_tree {} {
    set nets [list [port_net scan_en]]
    set count 0
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        $net setDoNotTouch 1
        incr count
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                continue
            }
            $inst setDoNotTouch 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    puts "scan enable tree: $count nets kept"
}
