set_thread_count $::env(PNR_THREADS)
suppress_message FIN 10

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# final layout
set input [setting FILL_INPUT $::env(RESULTS_DIR)/6_final.odb]
set input_gds [setting FILL_GDS [file rootname $input].gds]
set out_dir [setting FILL_DIR $::env(RESULTS_DIR)]
file mkdir $out_dir
if {[file extension $input] eq ".odb"} {
    read_db $input
} else {
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    read_def $input
}
set block [ord::get_db_block]
if {[llength [$block getFills]] > 0} {
    error "$input holds fill already"
}

# fill rules, one file a pass
# the distance of Metal1 to Metal5 fill from every drawn shape on its layer,
# signal wires among them, in um; MFil.c (0.42 um) at least
set signal_space [setting FILL_SIGNAL_SPACE 0.42]
exec python3 scripts/fill_rules.py $out_dir/fill_rules --signal-space $signal_space

# boxes are {x1 y1 x2 y2} in database units
proc grow {box margin} {
    lassign $box x1 y1 x2 y2
    return [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}

proc box_of {rect} {
    return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# the parts of area outside every keep-out, as boxes; boxes that meet along
# a band edge are drawn back by half the fill spacing, because each box is
# filled by a call of its own that does not see the fill of its neighbours
proc free_boxes {area keepouts spacing} {
    lassign $area ax1 ay1 ax2 ay2
    set cuts {}
    set edges [list $ay1 $ay2]
    foreach keepout $keepouts {
        lassign $keepout x1 y1 x2 y2
        set x1 [expr {max($x1, $ax1)}]
        set y1 [expr {max($y1, $ay1)}]
        set x2 [expr {min($x2, $ax2)}]
        set y2 [expr {min($y2, $ay2)}]
        if {$x1 < $x2 && $y1 < $y2} {
            lappend cuts [list $x1 $y1 $x2 $y2]
            lappend edges $y1 $y2
        }
    }
    set edges [lsort -integer -unique $edges]

    set boxes {}
    set open [dict create]
    foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
        set spans {}
        foreach cut $cuts {
            lassign $cut x1 y1 x2 y2
            if {$y1 < $top && $y2 > $bottom} {
                lappend spans [list $x1 $x2]
            }
        }
        set free {}
        set x $ax1
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span x1 x2
            if {$x1 > $x} {
                lappend free [list $x $x1]
            }
            set x [expr {max($x, $x2)}]
        }
        if {$x < $ax2} {
            lappend free [list $x $ax2]
        }
        set next [dict create]
        foreach span $free {
            dict set next $span [expr {[dict exists $open $span] ? [dict get $open $span] : $bottom}]
        }
        dict for {span start} $open {
            if {![dict exists $next $span]} {
                lappend boxes [list [lindex $span 0] $start [lindex $span 1] $bottom]
            }
        }
        set open $next
    }
    dict for {span start} $open {
        lappend boxes [list [lindex $span 0] $start [lindex $span 1] $ay2]
    }

    set half [expr {($spacing + 1) / 2}]
    set drawn {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$y1 > $ay1} {
            incr y1 $half
        }
        if {$y2 < $ay2} {
            incr y2 -$half
        }
        if {$y2 > $y1} {
            lappend drawn [list $x1 $y1 $x2 $y2]
        }
    }
    return $drawn
}

proc fill_boxes {rules boxes} {
    foreach box $boxes {
        density_fill -rules $rules -area [lmap value $box {ord::dbu_to_microns $value}]
    }
}

# signal pins on the given layers, grown by the reach; pins closer than the
# merge distance along one edge share a keep-out, to keep the boxes few
proc pin_keepouts {layers reach merge} {
    lassign [box_of [[ord::get_db_block] getDieArea]] left bottom right top
    set runs [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach rect [$bpin getBoxes] {
                if {[[$rect getTechLayer] getName] ni $layers} {
                    continue
                }
                lassign [box_of $rect] x1 y1 x2 y2
                set distances [list west [expr {$x1 - $left}] east [expr {$right - $x2}] \
                    south [expr {$y1 - $bottom}] north [expr {$top - $y2}]]
                set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
                dict lappend runs $side [grow [box_of $rect] $reach]
            }
        }
    }
    set keepouts {}
    dict for {side boxes} $runs {
        set along [expr {$side in {north south} ? 0 : 1}]
        set run {}
        foreach box [lsort -integer -index $along $boxes] {
            if {$run ne "" && [lindex $box $along] - [lindex $run [expr {$along + 2}]] <= $merge} {
                lassign $run x1 y1 x2 y2
                lassign $box bx1 by1 bx2 by2
                set run [list [expr {min($x1, $bx1)}] [expr {min($y1, $by1)}] [expr {max($x2, $bx2)}] [expr {max($y2, $by2)}]]
            } else {
                if {$run ne ""} {
                    lappend keepouts $run
                }
                set run $box
            }
        }
        lappend keepouts $run
    }
    return $keepouts
}

set die [box_of [$block getDieArea]]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [box_of [$inst getBBox]]
    }
}

# pins and their access: no fill within the reach (um) of a signal pin on
# the layers that the pin's access uses, its own and those next to it
set pin_reach [ord::microns_to_dbu [setting FILL_PIN_REACH 2.0]]
set pin_merge [ord::microns_to_dbu 10.0]
set lower_pins [pin_keepouts {Metal1 Metal2 Metal3 Metal4 Metal5} $pin_reach $pin_merge]
set upper_pins [pin_keepouts {Metal4} $pin_reach $pin_merge]

# GatPoly, only where no cell or macro stands, since the views hold no front
# end: the cells' NWell reaches 0.39 um past their outline, and GFil.e keeps
# fill 1.1 um from NWell
set front_end_reach [ord::microns_to_dbu 1.5]
set cells {}
foreach row [$block getRows] {
    lappend cells [grow [box_of [$row getBBox]] $front_end_reach]
}
foreach macro $macros {
    lappend cells [grow $macro $front_end_reach]
}
# GFil.d: 1.1 um from the die's edge
set boxes [free_boxes [grow $die [ord::microns_to_dbu -1.1]] $cells [ord::microns_to_dbu 0.8]]
fill_boxes $out_dir/fill_rules/fill_front_end.json $boxes
puts "fill: GatPoly in [llength $boxes] boxes"

# Metal1 to Metal4, the SRAMs cut out
# MFil.c: 0.42 um from the die's edge and from each SRAM's outline
set keepouts $lower_pins
foreach macro $macros {
    lappend keepouts [grow $macro [ord::microns_to_dbu 0.42]]
}
set boxes [free_boxes [grow $die [ord::microns_to_dbu -0.42]] $keepouts [ord::microns_to_dbu 0.42]]
fill_boxes $out_dir/fill_rules/fill_lower_metal.json $boxes
puts "fill: Metal1 to Metal4 in [llength $boxes] boxes"

# Metal5, over the SRAMs too
# MFil.c: 0.42 um from the die's edge
set boxes [free_boxes [grow $die [ord::microns_to_dbu -0.42]] $upper_pins [ord::microns_to_dbu 0.42]]
fill_boxes $out_dir/fill_rules/fill_metal5.json $boxes
puts "fill: Metal5 in [llength $boxes] boxes"

# TopMetal1, over the SRAMs too
# TM1Fil.c: 3.0 um from the supply straps, by the rules, and from the die's edge
fill_boxes $out_dir/fill_rules/fill_top_metal.json [list [grow $die [ord::microns_to_dbu -3.0]]]

# nets that the timing with fill needs kept further from it, the clock
# tree's among them, so that fill moves no latency: fill within the wide
# space of their wires on the same layer is taken out again, since the fill
# command keeps one distance from every drawn shape
set wide_nets_file [setting FILL_WIDE_NETS ""]
set wide_clocks [setting FILL_WIDE_CLOCKS 1]
if {$wide_nets_file ne "" || $wide_clocks} {
    # layer and space (um) pairs
    set wide_spaces [dict create]
    foreach {layer space} [setting FILL_WIDE_SPACE {Metal3 1.0 Metal4 3.0 Metal5 3.0}] {
        dict set wide_spaces $layer [ord::microns_to_dbu $space]
    }
    set bin [ord::microns_to_dbu 20.0]
    set bins [dict create]
    foreach fill [$block getFills] {
        lassign [box_of [$fill getRect]] x1 y1 x2 y2
        set layer [[$fill getTechLayer] getName]
        for {set ix [expr {$x1 / $bin}]} {$ix <= $x2 / $bin} {incr ix} {
            for {set iy [expr {$y1 / $bin}]} {$iy <= $y2 / $bin} {incr iy} {
                dict lappend bins $layer,$ix,$iy $fill
            }
        }
    }
    set wide {}
    set listed {}
    if {$wide_nets_file ne ""} {
        set file [open $wide_nets_file]
        foreach line [split [read $file] \n] {
            set name [string trim $line]
            if {$name eq "" || [string match #* $name]} {
                continue
            }
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {[ \\[ ] \\]} $name]]
            }
            if {$net eq "NULL" || [$net getWire] eq "NULL"} {
                error "net $name of $wide_nets_file is not a routed net of the layout"
            }
            dict set wide $net 1
            dict set listed $net 1
        }
        close $file
    }
    if {$wide_clocks} {
        foreach net [$block getNets] {
            if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
                dict set wide $net 1
            }
        }
    }
    set names [dict keys $wide]
    set doomed [dict create]
    set shape [odb::dbShape]
    foreach net $names {
        set itr [odb::dbWireShapeItr]
        $itr begin [$net getWire]
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                continue
            }
            set layer [[$shape getTechLayer] getName]
            if {![dict exists $wide_spaces $layer]} {
                continue
            }
            set box [grow [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] [dict get $wide_spaces $layer]]
            lassign $box x1 y1 x2 y2
            for {set ix [expr {$x1 / $bin}]} {$ix <= $x2 / $bin} {incr ix} {
                for {set iy [expr {$y1 / $bin}]} {$iy <= $y2 / $bin} {incr iy} {
                    if {![dict exists $bins $layer,$ix,$iy]} {
                        continue
                    }
                    foreach fill [dict get $bins $layer,$ix,$iy] {
                        if {[overlap $box [box_of [$fill getRect]]]} {
                            dict set doomed $fill 1
                        }
                    }
                }
            }
        }
    }
    set same_layer [dict size $doomed]
    # the listed nets (not the clock tree) also lose the fill of the metal
    # layers just below and above each wire, within the reach of its
    # outline, since that fill lies in the wire's plate capacitance
    set adjacent_reach [setting FILL_ADJACENT_REACH ""]
    if {$adjacent_reach ne "" && [dict size $listed] > 0} {
        set reach [ord::microns_to_dbu $adjacent_reach]
        set stack {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
        foreach net [dict keys $listed] {
            set itr [odb::dbWireShapeItr]
            $itr begin [$net getWire]
            while {[$itr next $shape]} {
                if {[$shape isVia]} {
                    continue
                }
                set index [lsearch -exact $stack [[$shape getTechLayer] getName]]
                if {$index < 0} {
                    continue
                }
                set box [grow [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $reach]
                lassign $box x1 y1 x2 y2
                foreach layer [list [lindex $stack [expr {$index - 1}]] [lindex $stack [expr {$index + 1}]]] {
                    if {$layer eq ""} {
                        continue
                    }
                    for {set ix [expr {$x1 / $bin}]} {$ix <= $x2 / $bin} {incr ix} {
                        for {set iy [expr {$y1 / $bin}]} {$iy <= $y2 / $bin} {incr iy} {
                            if {![dict exists $bins $layer,$ix,$iy]} {
                                continue
                            }
                            foreach fill [dict get $bins $layer,$ix,$iy] {
                                if {[overlap $box [box_of [$fill getRect]]]} {
                                    dict set doomed $fill 1
                                }
                            }
                        }
                    }
                }
            }
        }
    }
    foreach fill [dict keys $doomed] {
        odb::dbFill_destroy $fill
    }
    puts "fill: [dict size $doomed] shapes taken out near [llength $names] nets ([setting FILL_WIDE_SPACE {Metal3 1.0 Metal4 3.0 Metal5 3.0}])"
    if {$adjacent_reach ne ""} {
        puts "fill: [expr {[dict size $doomed] - $same_layer}] of them below or above the [dict size $listed] listed nets, within $adjacent_reach um"
    }
}

# no fill under an SRAM below Metal5
set crossing 0
foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] in {Metal5 TopMetal1}} {
        continue
    }
    set box [box_of [$fill getRect]]
    foreach macro $macros {
        if {[overlap $box $macro]} {
            incr crossing
        }
    }
}
if {$crossing > 0} {
    error "$crossing fill shapes lie on an SRAM below Metal5"
}

# fill by layer
set counts [dict create]
set areas [dict create]
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set rect [$fill getRect]
    dict incr counts $layer
    dict set areas $layer [expr {([dict exists $areas $layer] ? [dict get $areas $layer] : 0.0) \
        + [ord::dbu_to_microns [$rect dx]] * [ord::dbu_to_microns [$rect dy]]}]
}
set die_area [expr {[ord::dbu_to_microns [expr {[lindex $die 2] - [lindex $die 0]}]] * [ord::dbu_to_microns [expr {[lindex $die 3] - [lindex $die 1]}]]}]
foreach layer {GatPoly Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {![dict exists $counts $layer]} {
        error "no fill on $layer"
    }
    set area [dict get $areas $layer]
    puts [format "fill: %-9s %8d shapes %10.0f um2 %6.2f%% of the die" $layer [dict get $counts $layer] $area [expr {100 * $area / $die_area}]]
}

# filled database and layout
write_db $out_dir/6_fill.odb
write_def $out_dir/6_fill.def

# the project's streamer refuses the fill cell that the DEF reader makes, so
# the fill is added to the top cell of the final layout as streamed, where
# the sign-off takes it; the filler datatype is 22 on every layer
set fill_layers {GatPoly 5/22 Metal1 8/22 Metal2 10/22 Metal3 30/22 Metal4 50/22 Metal5 67/22 TopMetal1 126/22}
exec [setting PYTHON_EXE python3] scripts/fill_gds.py $input_gds $out_dir/6_fill.def $out_dir/6_fill_metal.gds [$block getName] \
    {*}[lmap {layer number} $fill_layers {string cat $layer = $number}] >@stdout
