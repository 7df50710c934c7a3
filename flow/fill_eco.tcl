# fill of an ECO revision, made from its base layout's fill: every fill shape
# of the base is kept, and only those that the ECO's new wiring needs the
# room of are taken out, so that every mask that the ECO's wiring does not
# change keeps the base's fill; the densities are checked afterwards
# (make eco-density), and fill would be added again only where a rule calls
# for it
set_thread_count $::env(PNR_THREADS)

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set input $::env(FILL_INPUT)
set input_gds $::env(FILL_GDS)
set base_fill $::env(FILL_FROM)
set changed_file $::env(FILL_CHANGED_NETS)
set out_dir $::env(FILL_DIR)
file mkdir $out_dir
read_db $input
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
if {[llength [$block getFills]] > 0} {
    error "$input holds fill already"
}

# the base's fill, from the FILLS section of its filled DEF
set file [open $base_fill]
set inside 0
set count 0
while {[gets $file line] >= 0} {
    if {!$inside} {
        if {[string match "FILLS *" $line]} {
            set inside 1
        }
        continue
    }
    if {[string match "END FILLS*" $line]} {
        set inside 0
        break
    }
    if {![regexp {^\s*- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$} $line -> name x1 y1 x2 y2]} {
        error "unread line in the FILLS section of $base_fill: $line"
    }
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        error "fill on unknown layer $name in $base_fill"
    }
    odb::dbFill_create $block 0 0 $layer $x1 $y1 $x2 $y2
    incr count
}
close $file
if {$inside || $count == 0} {
    error "no complete FILLS section in $base_fill"
}
puts "fill: $count shapes from $base_fill"

proc box_of {rect} {
    return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# fill in bins of 20 um by layer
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

# the distance of fill from drawn shapes on each layer, as fill.tcl keeps
# it: MFil.c or the signal space on Metal1 to Metal5, TM1Fil.c on
# TopMetal1, and the wide space near clock nets and listed nets
set signal_space [setting FILL_SIGNAL_SPACE 0.42]
set space [dict create TopMetal1 [ord::microns_to_dbu 3.0]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    dict set space $layer [ord::microns_to_dbu $signal_space]
}
set wide_space [dict create]
foreach {layer distance} [setting FILL_WIDE_SPACE {Metal3 1.0 Metal4 3.0 Metal5 3.0}] {
    dict set wide_space $layer [expr {max([ord::microns_to_dbu $distance], [dict get $space $layer])}]
}
set wide [dict create]
set wide_nets_file [setting FILL_WIDE_NETS ""]
if {$wide_nets_file ne ""} {
    set file [open $wide_nets_file]
    foreach line [split [read $file] \n] {
        set name [string trim $line]
        if {$name ne "" && ![string match #* $name]} {
            dict set wide $name 1
        }
    }
    close $file
}
set wide_clocks [setting FILL_WIDE_CLOCKS 1]

# the nets whose wiring the ECO changed (scripts/def_net_changes.py --nets)
set file [open $changed_file]
set names {}
foreach line [split [read $file] \n] {
    set name [string trim $line]
    if {$name ne "" && ![string match #* $name]} {
        lappend names $name
    }
}
close $file
if {[llength $names] == 0} {
    error "$changed_file names no net"
}

set doomed [dict create]
set shapes 0
set shape [odb::dbShape]
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]]
    }
    if {$net eq "NULL"} {
        error "net $name of $changed_file is not in $input"
    }
    if {[$net getWire] eq "NULL"} {
        # a net that the ECO took every wire from leaves room, and needs none
        continue
    }
    set is_wide [expr {[dict exists $wide [$net getName]] || ($wide_clocks && [$net getSigType] eq "CLOCK")}]
    set itr [odb::dbWireShapeItr]
    $itr begin [$net getWire]
    while {[$itr next $shape]} {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
            # the via's outline on the metal layers below and above it
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        foreach layer $layers {
            if {![dict exists $space $layer]} {
                continue
            }
            incr shapes
            set reach [dict get $space $layer]
            if {$is_wide && [dict exists $wide_space $layer]} {
                set reach [dict get $wide_space $layer]
            }
            lassign $box x1 y1 x2 y2
            set grown [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]]
            lassign $grown gx1 gy1 gx2 gy2
            for {set ix [expr {$gx1 / $bin}]} {$ix <= $gx2 / $bin} {incr ix} {
                for {set iy [expr {$gy1 / $bin}]} {$iy <= $gy2 / $bin} {incr iy} {
                    if {![dict exists $bins $layer,$ix,$iy]} {
                        continue
                    }
                    foreach fill [dict get $bins $layer,$ix,$iy] {
                        if {[overlap $grown [box_of [$fill getRect]]]} {
                            dict set doomed $fill $layer
                        }
                    }
                }
            }
        }
    }
}
# the instances that the ECO added, moved or resized (scripts/def_net_changes.py
# --cells): fill on their layers within the fill spacing of their outline,
# since fill of the base may lie over a filler cell that the ECO replaced
set cells_file [setting FILL_CHANGED_CELLS ""]
set cell_count 0
if {$cells_file ne ""} {
    set file [open $cells_file]
    set cell_names {}
    foreach line [split [read $file] \n] {
        set name [string trim $line]
        if {$name ne "" && ![string match #* $name]} {
            lappend cell_names $name
        }
    }
    close $file
    foreach name $cell_names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "instance $name of $cells_file is not in $input"
        }
        incr cell_count
        set master [$inst getMaster]
        set layers [dict create]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach geometry [$mpin getGeometry] {
                    dict set layers [[$geometry getTechLayer] getName] 1
                }
            }
        }
        foreach obstruction [$master getObstructions] {
            dict set layers [[$obstruction getTechLayer] getName] 1
        }
        lassign [box_of [$inst getBBox]] x1 y1 x2 y2
        foreach layer [dict keys $layers] {
            if {![dict exists $space $layer]} {
                continue
            }
            set reach [dict get $space $layer]
            set grown [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]]
            lassign $grown gx1 gy1 gx2 gy2
            for {set ix [expr {$gx1 / $bin}]} {$ix <= $gx2 / $bin} {incr ix} {
                for {set iy [expr {$gy1 / $bin}]} {$iy <= $gy2 / $bin} {incr iy} {
                    if {![dict exists $bins $layer,$ix,$iy]} {
                        continue
                    }
                    foreach fill [dict get $bins $layer,$ix,$iy] {
                        if {[overlap $grown [box_of [$fill getRect]]]} {
                            dict set doomed $fill $layer
                        }
                    }
                }
            }
        }
    }
}
puts "fill: $cell_count new, moved or resized instances"

set taken [dict create]
dict for {fill layer} $doomed {
    dict incr taken $layer
    odb::dbFill_destroy $fill
}
puts "fill: [llength $names] changed nets, $shapes of their shapes on filled layers"
foreach layer {GatPoly Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    puts [format "fill: %-9s %6d shapes of the base's taken out" $layer [expr {[dict exists $taken $layer] ? [dict get $taken $layer] : 0}]]
}

# no fill under an SRAM below Metal5, as in fill.tcl
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [box_of [$inst getBBox]]
    }
}
set crossing 0
foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] in {Metal5 TopMetal1}} {
        continue
    }
    foreach macro $macros {
        if {[overlap [box_of [$fill getRect]] $macro]} {
            incr crossing
        }
    }
}
if {$crossing > 0} {
    error "$crossing fill shapes lie on an SRAM below Metal5"
}

set counts [dict create]
foreach fill [$block getFills] {
    dict incr counts [[$fill getTechLayer] getName]
}
foreach layer {GatPoly Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    puts [format "fill: %-9s %8d shapes" $layer [expr {[dict exists $counts $layer] ? [dict get $counts $layer] : 0}]]
}

write_db $out_dir/6_fill.odb
write_def $out_dir/6_fill.def
set fill_layers {GatPoly 5/22 Metal1 8/22 Metal2 10/22 Metal3 30/22 Metal4 50/22 Metal5 67/22 TopMetal1 126/22}
exec [setting PYTHON_EXE python3] scripts/fill_gds.py $input_gds $out_dir/6_fill.def $out_dir/6_fill_metal.gds [$block getName] \
    {*}[lmap {layer number} $fill_layers {string cat $layer = $number}] >@stdout
