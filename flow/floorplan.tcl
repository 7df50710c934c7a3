source flow/setup.tcl
source flow/scan.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]

# banks by engine
set banks [dict create]
foreach inst [macros] {
    set name [$inst getName]
    if {![regexp {g_engine\W*(\d+)\W.*u_(ref|frame|tap)_bank} $name -> engine kind]} {
        error "macro $name belongs to no engine bank"
    }
    dict set banks $engine $kind $inst
}
set engines [dict size $banks]
dict for {engine kinds} $banks {
    if {[dict size $kinds] != 3} {
        error "engine $engine has [dict size $kinds] banks, expected reference, frame and taps"
    }
}
if {$engines < 2 || $engines > 4} {
    error "$engines engines: the floorplan places two to four"
}
puts "engines: $engines"

# core size from the area at first placement, flops counted as their scan twins
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
# and each load of a tie cell with a tie cell of its own, as placed below
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni {sg13g2_tiehi sg13g2_tielo}} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$loads > 1} {
            set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
            set cell_area [expr {$cell_area + ($loads - 1) * $area}]
        }
    }
}
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]

# the die, not the core, is 1.3 times as wide as tall
set pitch_x 0.48
set pitch_y 0.42
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [to_um [$site getWidth]]
set row_height [to_um [$site getHeight]]
set ratio $::env(DIE_ASPECT_RATIO)
set margin_x [expr {round($::env(CORE_MARGIN) / $pitch_x) * $pitch_x}]
set margin_y [expr {round($::env(CORE_MARGIN) / $row_height) * $row_height}]
set offset [expr {2 * ($ratio * $margin_y - $margin_x)}]
set core_height [expr {(-$offset + sqrt($offset * $offset + 4 * $ratio * $core_area)) / (2 * $ratio)}]
set core_width [expr {$core_area / $core_height}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "derived: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]

# the outline is fixed: the settings' die and core, not the derivation above
lassign $::env(DIE_AREA) die_x1 die_y1 die_x2 die_y2
lassign $::env(CORE_AREA) core_x1 core_y1 core_x2 core_y2
set die_width [expr {$die_x2 - $die_x1}]
set die_height [expr {$die_y2 - $die_y1}]
set core_width [expr {$core_x2 - $core_x1}]
set core_height [expr {$core_y2 - $core_y1}]
puts [format "fixed: core %.2f x %.2f um (utilization %.2f%%), die %.2f x %.2f um" \
    $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    $die_width $die_height]
set pair_width [expr {2 * [to_um [[[dict get $banks 0 ref] getMaster] getWidth]] + $::env(MACRO_HALO)}]
if {2 * ($pair_width + 2 * $::env(MACRO_HALO)) > $core_width} {
    error [format "two bank pairs of %.2f um and their halos do not fit across a core %.2f um wide" \
        $pair_width $core_width]
}

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area $::env(DIE_AREA) \
    -core_area $::env(CORE_AREA)

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $pitch_x -y_offset 0 -y_pitch $pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# banks: reference outermost, frame beside it, taps further in with pins facing theirs
set core [$block getCoreArea]
set core_left [to_um [$core xMin]]
set core_bottom [to_um [$core yMin]]
set core_right [to_um [$core xMax]]
set core_top [to_um [$core yMax]]
set halo $::env(MACRO_HALO)
set channel $::env(TAP_CHANNEL)
set quadrants {{west north} {east north} {west south} {east south}}

proc place_bank {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    set box [$inst getBBox]
    if {abs([to_um [$box xMin]] - $x) > 0.001 || abs([to_um [$box yMin]] - $y) > 0.001} {
        error "[$inst getName] landed at [to_um [$box xMin]] [to_um [$box yMin]], not $x $y"
    }
    $inst setPlacementStatus FIRM
}

dict for {engine kinds} $banks {
    lassign [lindex $quadrants $engine] side edge
    set reference [dict get $kinds ref]
    set frame [dict get $kinds frame]
    set taps [dict get $kinds tap]
    set bank_width [to_um [[$reference getMaster] getWidth]]
    set bank_height [to_um [[$reference getMaster] getHeight]]
    set tap_width [to_um [[$taps getMaster] getWidth]]
    set tap_height [to_um [[$taps getMaster] getHeight]]

    if {$side eq "west"} {
        set reference_x $core_left
        set frame_x [expr {$core_left + $bank_width + $halo}]
        set tap_x [expr {$core_left + $::env(TAP_END_GAP)}]
    } else {
        set reference_x [expr {$core_right - $bank_width}]
        set frame_x [expr {$reference_x - $halo - $bank_width}]
        set tap_x [expr {$core_right - $tap_width - $::env(TAP_END_GAP)}]
    }
    # the east bank of a pair of engines sits one tap row nearer its pair, so
    # that the two tap rows, halos included, share no height; a route then
    # passes each wall beside the other, where a common row would leave it
    # only the opening between their inner ends
    set depth $channel
    if {$side eq "east" && $::env(TAP_STAGGER)} {
        set depth [expr {$channel - $tap_height - 2 * $halo}]
    }
    # the tap bank's pin edge lies just inside a global-route gcell, moved
    # toward its pair by less than a gcell: an edge across the middle of a
    # gcell left that gcell half blocked where its pins and the routes past
    # the bank's inner end meet, and global routing overflowed there
    set gcell $::env(GCELL_SIZE)
    set inset $::env(GCELL_INSET)
    if {$edge eq "north"} {
        set bank_y [expr {$core_top - $bank_height}]
        set tap_top [expr {$bank_y - $depth}]
        set tap_top [expr {ceil(($tap_top - $inset) / $gcell) * $gcell + $inset}]
        set tap_y [expr {round(($tap_top - $tap_height) * 200) / 200.0}]
        set bank_orient R0
        set tap_orient MX
    } else {
        set bank_y $core_bottom
        set tap_y [expr {$core_bottom + $bank_height + $depth}]
        set tap_y [expr {floor(($tap_y + $inset) / $gcell) * $gcell - $inset}]
        set bank_orient MX
        set tap_orient R0
    }
    place_bank $reference $reference_x $bank_y $bank_orient
    place_bank $frame $frame_x $bank_y $bank_orient
    place_bank $taps $tap_x $tap_y $tap_orient

    # channel rows, from the far side of the tap bank's halo to the pair's halo
    if {$edge eq "north"} {
        dict set channels $engine [list $side [expr {$tap_y + $tap_height + $halo}] [expr {$bank_y - $halo}]]
    } else {
        dict set channels $engine [list $side [expr {$bank_y + $bank_height + $halo}] [expr {$tap_y - $halo}]]
    }
}

# keep-outs: a placement halo on every side, routing obstructions below Metal5
# on the sides without pins, and half-filled rows along the pin edge that leave
# room for the hold delay cells of the SRAM inputs
# the half-filled rows are soft, so that global placement keeps to their density
# while the legalizer may still fill them; as hard blockages they stayed empty
set obstruction_layers {Metal1 Metal2 Metal3 Metal4}
set hold_depth [expr {$::env(HOLD_ROWS) * $row_height}]
foreach inst [macros] {
    set box [$inst getBBox]
    set x1 [to_um [$box xMin]]
    set y1 [to_um [$box yMin]]
    set x2 [to_um [$box xMax]]
    set y2 [to_um [$box yMax]]
    set pins_on_top [expr {[$inst getOrient] eq "MX"}]
    set hx1 [expr {max($core_left, $x1 - $halo)}]
    set hy1 [expr {max($core_bottom, $y1 - $halo)}]
    set hx2 [expr {min($core_right, $x2 + $halo)}]
    set hy2 [expr {min($core_top, $y2 + $halo)}]
    create_blockage -region [list $hx1 $hy1 $hx2 $hy2]

    # a tap bank's inner end faces the opening that every route between a
    # channel and the middle band passes; its keep-out there is narrower
    set left_keepout [expr {$x1 - $hx1}]
    set right_keepout [expr {$hx2 - $x2}]
    if {[string match *u_tap_bank* [$inst getName]]} {
        if {($x1 + $x2) / 2.0 < ($core_left + $core_right) / 2.0} {
            set right_keepout [expr {min($right_keepout, $::env(OPENING_KEEPOUT))}]
        } else {
            set left_keepout [expr {min($left_keepout, $::env(OPENING_KEEPOUT))}]
        }
    }
    # a bank flush with the core edge closes the margin beyond it too, which
    # the global router otherwise takes as a narrow way round the bank
    set side_left [expr {$x1 - $left_keepout}]
    set side_right [expr {$x2 + $right_keepout}]
    if {$x1 - $core_left < 0.01} {
        set side_left 0
    }
    if {$core_right - $x2 < 0.01} {
        set side_right [to_um [[$block getDieArea] xMax]]
    }
    set sides [list [list $side_left $y1 $x1 $y2] [list $x2 $y1 $side_right $y2]]
    if {$pins_on_top} {
        set strips [linsert $sides 0 [list $hx1 $hy1 $hx2 $y1]]
        set hold [list $hx1 $hy2 $hx2 [expr {$hy2 + $hold_depth}]]
    } else {
        set strips [linsert $sides 0 [list $hx1 $y2 $hx2 $hy2]]
        set hold [list $hx1 [expr {$hy1 - $hold_depth}] $hx2 $hy1]
    }
    foreach strip $strips {
        lassign $strip sx1 sy1 sx2 sy2
        if {$sx2 - $sx1 <= 0 || $sy2 - $sy1 <= 0} {
            continue
        }
        foreach layer $obstruction_layers {
            odb::dbObstruction_create $block [$tech findLayer $layer] \
                [um $sx1] [um $sy1] [um $sx2] [um $sy2]
        }
    }
    [create_blockage -region $hold -max_density $::env(HOLD_ROW_DENSITY)] setSoft
}

# openings beside the tap banks, from each inner end to the centre line;
# every route between a channel and the middle band passes there, so the
# cells are kept out (the legalizer leaves a hard partial blockage empty)
dict for {engine kinds} $banks {
    set box [[dict get $kinds tap] getBBox]
    set y1 [expr {[to_um [$box yMin]] - $halo}]
    set y2 [expr {[to_um [$box yMax]] + $halo}]
    # the routes fan out beyond the bank, into the middle band
    if {[lindex $quadrants $engine 1] eq "north"} {
        set y1 [expr {max($core_bottom, $y1 - $::env(OPENING_REACH))}]
    } else {
        set y2 [expr {min($core_top, $y2 + $::env(OPENING_REACH))}]
    }
    set centre_x [expr {($core_left + $core_right) / 2}]
    if {[lindex $quadrants $engine 0] eq "west"} {
        set opening [list [expr {[to_um [$box xMax]] + $halo}] $y1 $centre_x $y2]
    } else {
        set opening [list $centre_x $y1 [expr {[to_um [$box xMin]] - $halo}] $y2]
    }
    if {[lindex $opening 2] > [lindex $opening 0]} {
        create_blockage -region $opening -max_density $::env(OPENING_DENSITY)
    }
}

cut_rows -halo_width_x $halo -halo_width_y $halo

# pins by edge, in the spans left free by the banks
set spans [free_spans]
dict with spans {
    if {$band_top - $band_bottom < 100} {
        error "the middle band is [expr {$band_top - $band_bottom}] um high: the core is too small for $engines engines"
    }
    puts [format "middle band %.1f to %.1f um, north gap %.1f to %.1f um, south gap %.1f to %.1f um" \
        $band_bottom $band_top $north_left $north_right $south_left $south_right]
}
constrain_pins $spans
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)

# a tie cell beside each load: synthesis leaves one tie-high for all the
# registers without a reset, and the buffer tree that repair then grows from
# it crossed the tap-bank row some 220 times
foreach port {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO} {
    repair_tie_fanout -separation $::env(TIE_SEPARATION) $port
}
# the repair puts each tie at its load, over a macro for the SRAM pins: global
# placement places them all
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
        $inst setPlacementStatus NONE
    }
}

# scan flops in before the grid is built
swap_scan_flops

# pass-through: the first stage sits at the west pins and the second at the
# east pins, so that the long run between them takes the middle band
proc pass_stage {side pattern pin spans} {
    set band_bottom [dict get $spans band_bottom]
    set band_top [dict get $spans band_top]
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set keyed {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} {
            continue
        }
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq $pin && [is_scan_flop $inst]} {
                lappend keyed [list [[$bterm getBBox] yMin] $inst]
            }
        }
    }
    if {[llength $keyed] == 0} {
        error "no pass-through flop on the $side pins"
    }
    set width 0
    foreach item $keyed {
        set width [expr {max($width, [[[lindex $item 1] getMaster] getWidth])}]
    }
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[to_um [$box yMin]] >= $band_bottom && [to_um [$box yMax]] <= $band_top &&
            [$box xMin] <= [$core xMin] && [$box xMax] >= [$core xMax]} {
            lappend rows [list [$box yMin] [$row getOrient]]
        }
    }
    set rows [lsort -integer -index 0 $rows]
    set count [llength $keyed]
    set columns [expr {($count + [llength $rows] - 1) / [llength $rows]}]
    set used [expr {($count + $columns - 1) / $columns}]
    set index 0
    foreach item [lsort -integer -index 0 $keyed] {
        set inst [lindex $item 1]
        lassign [lindex $rows [expr {($index / $columns) * [llength $rows] / $used}]] y orient
        set column [expr {$index % $columns}]
        if {$side eq "west"} {
            set x [expr {[$core xMin] + $column * $width}]
        } else {
            set x [expr {[$core xMax] - ($column + 1) * $width}]
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr index
    }
    puts "pass-through $side stage: $count flops in $columns columns"
}
pass_stage west $::env(WEST_PINS) D $spans
pass_stage east $::env(EAST_PINS) Q $spans

# ingest at the north gap, the common units along the south gap; these
# regions hold for global placement only
proc unit_region {name units left right edge} {
    set block [ord::get_db_block]
    set members {}
    set area 0.0
    foreach inst [$block getInsts] {
        foreach unit $units {
            if {[string first "$unit." [$inst getName]] == 0 || [string first "$unit/" [$inst getName]] == 0} {
                lappend members $inst
                set master [$inst getMaster]
                set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
                break
            }
        }
    }
    if {[llength $members] == 0} {
        error "no cells of $units"
    }
    set core [$block getCoreArea]
    set row_height [to_um [[[lindex [$block getRows] 0] getSite] getHeight]]
    set height [expr {ceil($area / $::env(UNIT_REGION_DENSITY) / ($right - $left) / $row_height) * $row_height}]
    if {$edge eq "north"} {
        set top [to_um [$core yMax]]
        set bottom [expr {$top - $height}]
    } else {
        set bottom [to_um [$core yMin]]
        set top [expr {$bottom + $height}]
    }
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [um $left] [um $bottom] [um $right] [um $top]
    foreach inst $members {
        $region addInst $inst
    }
    puts [format "region %s: %d cells in %.1f x %.1f um" $name [llength $members] [expr {$right - $left}] $height]
}

dict with spans {
    unit_region ingest $::env(NORTH_UNITS) $north_left $north_right north
    unit_region common $::env(SOUTH_UNITS) $south_left $south_right south
}

# memory side of each engine: the channel rows, from the outer edge toward
# the centre until the region holds the units at the set density, with the
# hold rows counted as half blocked; the region stops short of the tap bank
# row, so that the opening beside the bank is left to the routes that cross it
proc box_overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set width [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set height [expr {min($ay2, $by2) - max($ay1, $by1)}]
    return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

proc blocked_area {box} {
    set area 0.0
    foreach blockage [[ord::get_db_block] getBlockages] {
        set shape [$blockage getBBox]
        set rect [list [to_um [$shape xMin]] [to_um [$shape yMin]] [to_um [$shape xMax]] [to_um [$shape yMax]]]
        set share [expr {[$blockage getMaxDensity] > 0 ? 1.0 - [$blockage getMaxDensity] / 100.0 : 1.0}]
        set area [expr {$area + $share * [box_overlap $box $rect]}]
    }
    return $area
}

proc engine_members {engine units} {
    set members {}
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        if {![regexp {^g_engine\\?\[(\d+)\\?\]\.u_engine\.(.*)$} [$inst getName] -> owner rest]} {
            continue
        }
        # cells of the engine's own level, outside its units, count as unit "top"
        if {![regexp {^(u_\w+)[./]} $rest -> unit]} {
            set unit top
        }
        if {$owner == $engine && $unit in $units} {
            lappend members $inst
            set master [$inst getMaster]
            set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
        }
    }
    return [list $members $area]
}

# east engines first, since their channels are the shallower; a west engine
# then stops short of the region of the east one on its edge
set centre_x [expr {($core_left + $core_right) / 2}]
set east_start [dict create]
foreach engine [lsort -command {apply {{a b} {
        expr {[lindex $::quadrants $a 0] eq "east" ? -1 : ([lindex $::quadrants $b 0] eq "east" ? 1 : $a - $b)}
    }}} [dict keys $channels]] {
    lassign [dict get $channels $engine] side bottom top
    set edge [lindex $quadrants $engine 1]
    lassign [engine_members $engine $::env(MEMORY_UNITS)] members area
    if {[llength $members] == 0} {
        error "engine $engine has no cells of $::env(MEMORY_UNITS)"
    }
    set need [expr {$area / $::env(ENGINE_REGION_DENSITY)}]
    # the south gap also carries the BIST and APB nets from the common units
    # up to the north engines
    set gap [expr {$edge eq "south" ? $::env(SOUTH_REGION_GAP) : $::env(ENGINE_REGION_GAP)}]
    if {$side eq "west"} {
        set limit [expr {$centre_x - $gap / 2.0}]
        if {[dict exists $east_start $edge]} {
            set limit [expr {[dict get $east_start $edge] - $gap}]
        }
        set reach [expr {$limit - $core_left}]
    } else {
        # an east engine leaves a west engine on the same edge room for its
        # cells at the highest region density, so that the west one is not
        # packed beyond what the rows hold once the tree and repairs are in
        set limit [expr {$core_left + $gap}]
        set partner [lsearch -exact $quadrants [list west $edge]]
        if {[dict exists $channels $partner]} {
            set partner_need [expr {[lindex [engine_members $partner $::env(MEMORY_UNITS)] 1] / $::env(ENGINE_REGION_DENSITY_MAX)}]
            for {set low 0.0; set high [expr {$core_right - $limit}]} {$high - $low > 1} {} {
                set partner_width [expr {($low + $high) / 2}]
                set box [list $core_left $bottom [expr {$core_left + $partner_width}] $top]
                if {$partner_width * ($top - $bottom) - [blocked_area $box] >= $partner_need} {
                    set high $partner_width
                } else {
                    set low $partner_width
                }
            }
            set limit [expr {max($limit, $core_left + $high + $gap)}]
        }
        set reach [expr {$core_right - $limit}]
    }
    set width $reach
    for {set low 0.0; set high $reach} {$high - $low > 1} {} {
        set width [expr {($low + $high) / 2}]
        if {$side eq "west"} {
            set box [list $core_left $bottom [expr {$core_left + $width}] $top]
        } else {
            set box [list [expr {$core_right - $width}] $bottom $core_right $top]
        }
        set free [expr {$width * ($top - $bottom) - [blocked_area $box]}]
        if {$free >= $need} {
            set high $width
        } else {
            set low $width
        }
    }
    set width [expr {ceil($high / $site_width) * $site_width}]
    if {$side eq "west"} {
        set box [list $core_left $bottom [expr {min($core_left + $width, $limit)}] $top]
    } else {
        set box [list [expr {max($core_right - $width, $limit)}] $bottom $core_right $top]
    }
    lassign $box x1 y1 x2 y2
    set free [expr {($x2 - $x1) * ($y2 - $y1) - [blocked_area $box]}]
    if {$free < $need} {
        puts [format "engine %d memory side: %.0f um2 free for %.0f um2 at density %s, held at the centre" \
            $engine $free $area $::env(ENGINE_REGION_DENSITY)]
    }
    if {$side eq "east"} {
        dict set east_start $edge $x1
    }
    set region [odb::dbRegion_create $block memory_$engine]
    odb::dbBox_create $region [um $x1] [um $y1] [um $x2] [um $y2]
    foreach inst $members {
        $region addInst $inst
    }
    puts [format "region memory_%d: %d cells, %.0f um2 in %.1f to %.1f x %.1f to %.1f um, %.0f um2 free" \
        $engine [llength $members] $area $x1 $x2 $y1 $y2 $free]
}

# a scan enable buffer inside each region
split_scan_enable $::env(SCAN_ENABLE_BUFFER)
if {$::env(SCAN_ENABLE_TRUNK) ne ""} {
    scan_enable_trunk $::env(SCAN_ENABLE_TRUNK)
}

read_constraints
report_design_area
write_stage 1_floorplan
