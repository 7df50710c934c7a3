source flow/setup.tcl
set ::clock_tree_built 1
read_db $::env(ECO_BASE)/6_final.odb
read_constraints
set_propagated_clock [all_clocks]

set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]
set db [ord::get_db]

# instances by their plain names, without the escapes of the bus brackets
set by_name [dict create]
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

proc register {name} {
    if {![dict exists $::by_name $name]} {
        error "no instance $name in the base layout"
    }
    return [dict get $::by_name $name]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is on no net"
    }
    return $net
}

proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|clkbuf)_} [[$inst getMaster] getName]]
}

# new cells and nets
set added {}
set touched {}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    lappend ::touched $net
    return $net
}

# a net kept out of repair (the scan enable tree) takes the new load all the same
proc attach {iterm net} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
}

proc detach {iterm} {
    set net [$iterm getNet]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $kept
}

proc new_cell {master name anchor connections} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "could not create $name"
    }
    foreach {pin net} $connections {
        attach [$inst findITerm $pin] $net
    }
    $inst setLocation {*}$anchor
    $inst setPlacementStatus PLACED
    lappend ::added $inst
    return $inst
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        detach $iterm
        lappend ::touched $old
    }
    attach $iterm $net
    lappend ::touched $net
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc beside {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [centre $inst] cx cy
        incr x $cx
        incr y $cy
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc distance {inst anchor} {
    lassign [centre $inst] x y
    return [expr {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])}]
}

proc is_delay {inst} {
    return [regexp {^sg13g2_dlygate} [[$inst getMaster] getName]]
}

# the input pins that a net reaches through buffers and delay cells
proc chain_pins {net} {
    set pins {}
    foreach far [loads $net] {
        set inst [$far getInst]
        if {[is_buffer $inst] || [is_delay $inst]} {
            lappend pins {*}[chain_pins [pin_net $inst X]]
        } else {
            lappend pins [[$far getMTerm] getName]
        }
    }
    return $pins
}

proc is_inverter {inst} {
    return [regexp {^sg13g2_inv_} [[$inst getMaster] getName]]
}

# the nets of the buffer and inverter tree that drives NET: each net, whether
# it is a leaf (drives no tree cell), and its polarity against NET
proc tree_nets {net} {
    set root $net
    set parity 0
    while {1} {
        set driver [$root getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[is_inverter $inst]} {
            set parity [expr {1 - $parity}]
        } elseif {![is_buffer $inst]} {
            break
        }
        set root [pin_net $inst A]
    }
    set found {}
    set queue [list $root $parity]
    while {[llength $queue] > 0} {
        lassign $queue current polarity
        set queue [lrange $queue 2 end]
        set leaf 1
        foreach iterm [loads $current] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] ne "A"} {
                continue
            }
            if {[is_buffer $inst]} {
                lappend queue [pin_net $inst X] $polarity
                set leaf 0
            } elseif {[is_inverter $inst]} {
                lappend queue [pin_net $inst Y] [expr {1 - $polarity}]
                set leaf 0
            }
        }
        lappend found $current $leaf $polarity
    }
    return $found
}

# the nearest net of that tree, of the same polarity as NET, with room for
# COUNT more loads under the fanout limit; LEAVES_ONLY keeps to the nets that
# drive no tree cell
proc spare_branch {net count anchor leaves_only {reach 0} {skip ""}} {
    set best ""
    set best_distance 0
    foreach {current leaf polarity} [tree_nets $net] {
        if {$polarity != 0 || ($leaves_only && !$leaf) || $current eq $skip} {
            continue
        }
        if {[llength [loads $current]] + $count > $::env(ECO_MAX_FANOUT)} {
            continue
        }
        set driver [$current getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set gap [distance [$driver getInst] $anchor]
        if {$reach > 0 && $gap > [um $reach]} {
            continue
        }
        if {$best eq "" || $gap < $best_distance} {
            set best $current
            set best_distance $gap
        }
    }
    if {$best ne ""} {
        puts [format "branch %s for %d loads, %.1f um from the new cells" [$best getName] $count [to_um $best_distance]]
    }
    return $best
}

# a new buffer on the nearest net of a full tree, of the same polarity as
# NET, which takes over one of that net's loads and drives the new ones
proc new_branch {net anchor name} {
    set best ""
    set best_distance 0
    foreach {current leaf polarity} [tree_nets $net] {
        set driver [$current getFirstOutput]
        if {$polarity != 0 || $driver eq "NULL"} {
            continue
        }
        set gap [distance [$driver getInst] $anchor]
        if {$best eq "" || $gap < $best_distance} {
            set best $current
            set best_distance $gap
        }
    }
    set far ""
    set far_distance -1
    foreach iterm [loads $best] {
        set inst [$iterm getInst]
        set gap [distance $inst $anchor]
        if {![is_buffer $inst] && ![is_inverter $inst] && $gap > $far_distance} {
            set far $iterm
            set far_distance $gap
        }
    }
    if {$far eq ""} {
        error "[$best getName] drives only tree cells"
    }
    set branch [new_net $name]
    new_cell sg13g2_buf_2 "${name}_buffer" $anchor [list A $best X $branch]
    connect_pin [$far getInst] [[$far getMTerm] getName] $branch
    puts [format "branch %s: new buffer on %s" $name [$best getName]]
    return $branch
}

# filler out around each group of new cells, so that legalization finds free sites
proc clear_fill {anchor reach} {
    lassign $anchor x y
    set reach [um $reach]
    set removed 0
    foreach inst [$::block getInsts] {
        if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [centre $inst] cx cy
        if {abs($cx - $x) <= $reach && abs($cy - $y) <= $reach} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    return $removed
}

# base placement, to show that no cell of the base moves
set base_places [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        dict set base_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    }
}

# damping in each engine's lag update
set removed_fill 0
set engines 0
while {[dict exists $by_name "g_engine\[$engines\].u_engine.u_lag_update.step\[19\]\$_DFF_PN0_"]} {
    incr engines
}
if {$engines == 0} {
    error "no engine's step register found"
}

for {set engine 0} {$engine < $engines} {incr engine} {
    set prefix "g_engine\[$engine\].u_engine"
    set lag "$prefix.u_lag_update"
    set step {}
    for {set bit 0} {$bit < 20} {incr bit} {
        lappend step [register "$lag.step\[$bit\]\$_DFF_PN0_"]
    }
    set step_nets [lmap inst $step {pin_net $inst Q}]
    set top [lindex $step 19]
    set anchor [centre $top]

    # new registers and nets take the escaped form of the base's names
    if {![regsub {\.step\\\[19\\\]\$_DFF_PN0_$} [$top getName] {} escaped]} {
        error "unexpected name form [$top getName]"
    }
    incr removed_fill [clear_fill $anchor $::env(ECO_FILL_REACH)]

    set valid [pin_net [register "$lag.step_valid\$_DFF_PN0_"] Q]
    set pass_bits [lmap bit {0 1 2} {pin_net [register "$lag.step_pass\[$bit\]\$_DFF_PN0_"] D}]
    set phase_sign [pin_net [register "$prefix.u_cordic.pair\[5\].z_rotated\[15\]\$_DFF_PN0_"] Q]
    set gain {}
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend gain [pin_net [register "$prefix.u_search_control.pass_gain\[$bit\]\$_DFFE_PN0P_"] Q]
    }

    # the subtraction's loads on each step bit, before the multiplexers take them
    set moved_loads {}
    for {set bit 0} {$bit < 19} {incr bit} {
        set functional {}
        foreach iterm [loads [lindex $step_nets $bit]] {
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                continue
            }
            set inst [$iterm getInst]
            # a hold buffer of the scan path, or a chain of them, stays on
            # the register's output; one that also feeds logic would take the
            # scan path along
            if {[is_buffer $inst] || [is_delay $inst]} {
                set far_pins [chain_pins [pin_net $inst X]]
                if {[lsearch -exact -not $far_pins SCD] < 0} {
                    continue
                }
                if {"SCD" in $far_pins} {
                    error "step bit $bit reaches a scan input through [$inst getName]"
                }
            }
            lappend functional $iterm
        }
        if {[llength $functional] == 0} {
            error "step bit $bit of engine $engine has no load to move"
        }
        lappend moved_loads $functional
    }

    # flip: not the first pass, and the step's sign differs from the last one
    # the gain and phase bits also feed the multiplier, on its critical paths,
    # so the gates that read them sit beside their registers
    set name "eco_damping_$engine"
    set gain_any {}
    foreach group {0 1 2 3} {
        set net [new_net "${name}_gain_$group"]
        set bits [lrange $gain [expr {4 * $group}] [expr {4 * $group + 3}]]
        set beside [beside [lmap bit $bits {[$bit getFirstOutput] getInst}]]
        incr removed_fill [clear_fill $beside $::env(ECO_FILL_REACH)]
        new_cell sg13g2_or4_1 "${name}_gain_or_$group" $beside \
            [list A [lindex $bits 0] B [lindex $bits 1] C [lindex $bits 2] D [lindex $bits 3] X $net]
        lappend gain_any $net
    }
    set gain_nonzero [new_net "${name}_gain_nonzero"]
    new_cell sg13g2_or4_1 "${name}_gain_or" $anchor \
        [list A [lindex $gain_any 0] B [lindex $gain_any 1] C [lindex $gain_any 2] D [lindex $gain_any 3] X $gain_nonzero]
    set sign [new_net "${name}_sign"]
    set beside [centre [[$phase_sign getFirstOutput] getInst]]
    incr removed_fill [clear_fill $beside $::env(ECO_FILL_REACH)]
    new_cell sg13g2_and2_1 "${name}_sign_and" $beside [list A $phase_sign B $gain_nonzero X $sign]
    set last_sign [new_net "$escaped.last_sign"]
    set differs [new_net "${name}_differs"]
    new_cell sg13g2_xor2_1 "${name}_differs_xor" $anchor [list A $sign B $last_sign X $differs]
    set upper_zero [new_net "${name}_pass_upper_zero"]
    new_cell sg13g2_nor2_1 "${name}_pass_nor" $anchor [list A [lindex $pass_bits 1] B [lindex $pass_bits 2] Y $upper_zero]
    set later_pass [new_net "${name}_later_pass"]
    new_cell sg13g2_nand2_1 "${name}_pass_nand" $anchor [list A [lindex $pass_bits 0] B $upper_zero Y $later_pass]
    set flip_next [new_net "${name}_flip_next"]
    new_cell sg13g2_and2_1 "${name}_flip_and" $anchor [list A $differs B $later_pass X $flip_next]

    # last sign: loaded with step bit 19 by a valid step
    set last_next [new_net "${name}_last_next"]
    new_cell sg13g2_mux2_1 "${name}_last_mux" $anchor [list A0 $last_sign A1 [lindex $step_nets 19] S $valid X $last_next]

    # both flops on a clock leaf, reset and scan enable branch of the step registers' trees
    # the clock tree is frozen, so each flop takes a leaf with room as it is
    # the nearest reach at which one leaf takes both flops, or two leaves one each
    set clocks {}
    foreach reach $::env(ECO_CLOCK_REACH) {
        set both [spare_branch [pin_net $top CLK] 2 $anchor 1 $reach]
        if {$both ne ""} {
            set clocks [list $both $both]
            break
        }
        set first [spare_branch [pin_net $top CLK] 1 $anchor 1 $reach]
        set second [spare_branch [pin_net $top CLK] 1 $anchor 1 $reach $first]
        if {$first ne "" && $second ne ""} {
            set clocks [list $first $second]
            break
        }
    }
    if {$clocks eq ""} {
        error "no clock leaf of engine $engine within $reach um has room for the new flops"
    }
    set reset [spare_branch [pin_net $top RESET_B] 2 $anchor 0]
    if {$reset eq ""} {
        set reset [new_branch [pin_net $top RESET_B] $anchor "${name}_reset"]
    }
    set scan_enable [spare_branch [pin_net $top SCE] 2 $anchor 0]
    if {$scan_enable eq ""} {
        set scan_enable [new_branch [pin_net $top SCE] $anchor "${name}_scan_enable"]
    }
    lappend touched {*}$clocks $reset $scan_enable
    set flip [new_net "$escaped.step_flip"]
    set flip_flop [new_cell sg13g2_sdfrbpq_2 "$escaped.step_flip\$_DFF_PN0_" $anchor \
        [list D $flip_next CLK [lindex $clocks 0] RESET_B $reset SCE $scan_enable Q $flip]]
    set last_flop [new_cell sg13g2_sdfrbpq_1 "$escaped.last_sign\$_DFFE_PN0P_" $anchor \
        [list D $last_next CLK [lindex $clocks 1] RESET_B $reset SCE $scan_enable Q $last_sign]]

    # scan: both flops after the top step register, ahead of its successor
    set top_net [lindex $step_nets 19]
    set successor ""
    foreach iterm [loads $top_net] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            set successor [$iterm getInst]
        }
    }
    if {$successor eq ""} {
        error "[$top getName] ends its scan chain"
    }
    connect_pin $flip_flop SCD $top_net
    connect_pin $last_flop SCD $flip
    connect_pin $successor SCD $last_sign

    # halved step: bit i + 1 in place of bit i; the low bits start the
    # subtraction's carry, so their select buffer is the strongest, and each
    # multiplexer drives the wire back to the subtraction at twice the strength
    set selects {}
    foreach {group master count} {0 sg13g2_buf_8 7 1 sg13g2_buf_4 6 2 sg13g2_buf_4 6} {
        set net [new_net "${name}_select_$group"]
        new_cell $master "${name}_select_buffer_$group" $anchor [list A $flip X $net]
        lappend selects {*}[lrepeat $count $net]
    }
    for {set bit 0} {$bit < 19} {incr bit} {
        set used [new_net "${name}_used_$bit"]
        foreach iterm [lindex $moved_loads $bit] {
            connect_pin [$iterm getInst] [[$iterm getMTerm] getName] $used
        }
        new_cell sg13g2_mux2_2 "${name}_used_mux_$bit" $anchor \
            [list A0 [lindex $step_nets $bit] A1 [lindex $step_nets [expr {$bit + 1}]] \
                S [lindex $selects $bit] X $used]
        lappend touched [lindex $step_nets $bit]
    }
    puts "engine $engine: damping added beside [$top getName]"
}

# identity revision 2: answer bits 8 and 9 of an ID read
set control u_control_registers
set answer8 [register "$control.answer_data\[8\]\$_DFFE_PP_"]
set answer9 [register "$control.answer_data\[9\]\$_DFFE_PP_"]
set anchor [centre $answer8]
incr removed_fill [clear_fill $anchor $::env(ECO_FILL_REACH)]
set address {}
for {set bit 2} {$bit < 12} {incr bit} {
    lappend address [pin_net [register "$control.command_addr\[$bit\]\$_DFFE_PP0P_"] Q]
}
set name eco_identity

# each register of the decode is hundreds of micrometres from the new
# cells: a buffer beside it drives the wire to the decode, so that the
# register's own net keeps its wiring and its paths their delay; a register
# whose output is at the fanout limit hands its scan-chain load to that
# buffer as well
proc decode_net {net name} {
    set register [[$net getFirstOutput] getInst]
    set far [expr {[distance $register $::anchor] > [um $::env(ECO_DECODE_REACH)]}]
    set scan ""
    if {[llength [loads $net]] >= $::env(ECO_MAX_FANOUT)} {
        foreach iterm [loads $net] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                set scan $iterm
            }
        }
        if {$scan eq ""} {
            error "[$net getName] is at the fanout limit and feeds no scan input"
        }
    } elseif {!$far} {
        return $net
    }
    set branch [new_net $name]
    if {$far} {
        set place [centre $register]
        incr ::removed_fill [clear_fill $place $::env(ECO_DECODE_CLEAR)]
        new_cell sg13g2_buf_2 "${name}_buffer" $place [list A $net X $branch]
        puts [format "identity: %s buffered beside its register, %.1f um from the new cells" [$net getName] \
            [to_um [distance $register $::anchor]]]
    } else {
        new_cell sg13g2_buf_1 "${name}_buffer" [centre [$scan getInst]] [list A $net X $branch]
    }
    if {$scan ne ""} {
        connect_pin [$scan getInst] SCD $branch
        puts "identity: $name takes the scan load of [$net getName]"
    }
    return $branch
}
set decoded {}
foreach net $address bit {2 3 4 5 6 7 8 9 10 11} {
    lappend decoded [decode_net $net "${name}_address_$bit"]
}
set address $decoded
set state [lmap bit {0 1 2} {decode_net [pin_net [register "$control.state\[$bit\]\$_DFFE_PP0P_"] Q] "${name}_state_$bit"}]
set low [new_net "${name}_word_low"]
new_cell sg13g2_nor4_1 "${name}_word_nor_0" $anchor [list A [lindex $address 0] B [lindex $address 1] C [lindex $address 2] D [lindex $address 3] Y $low]
set middle [new_net "${name}_word_middle"]
new_cell sg13g2_nor4_1 "${name}_word_nor_1" $anchor [list A [lindex $address 4] B [lindex $address 5] C [lindex $address 6] D [lindex $address 7] Y $middle]
set high [new_net "${name}_word_high"]
new_cell sg13g2_nor2_1 "${name}_word_nor_2" $anchor [list A [lindex $address 8] B [lindex $address 9] Y $high]
set outer [new_net "${name}_state_outer_zero"]
new_cell sg13g2_nor2_1 "${name}_state_nor" $anchor [list A [lindex $state 0] B [lindex $state 2] Y $outer]
set word_decode [new_net "${name}_word_decode"]
new_cell sg13g2_and4_1 "${name}_word_and" $anchor [list A $low B $middle C $high D [lindex $state 1] X $word_decode]
set selected [new_net "${name}_selected"]
new_cell sg13g2_and2_1 "${name}_select_and" $anchor [list A $word_decode B $outer X $selected]
set next8 [pin_net $answer8 D]
set next9 [pin_net $answer9 D]
set revised8 [new_net "${name}_next_8"]
set revised9 [new_net "${name}_next_9"]
connect_pin $answer8 D $revised8
connect_pin $answer9 D $revised9
new_cell sg13g2_nor2b_1 "${name}_clear_8" $anchor [list A $selected B_N $next8 Y $revised8]
incr removed_fill [clear_fill [centre $answer9] $::env(ECO_FILL_REACH)]
new_cell sg13g2_a21o_1 "${name}_set_9" [centre $answer9] [list A1 $selected A2 $next8 B1 $next9 X $revised9]
puts "identity: revision bits beside [$answer8 getName]"

# supplies of the new cells
global_connect

# legalize the new cells alone: the base cells are locked meanwhile
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
dict for {name place} $base_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "base cell $name was removed"
    }
    if {[list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]] ne $place} {
        incr moved
        puts "moved or changed: $name"
    }
}
if {$moved > 0} {
    error "$moved base cells moved or changed"
}
puts "ECO cells: [llength $added] added, 0 base cells moved, $removed_fill filler cells taken out"

# the clock tree is left as it was: no tree cell added, moved or resized
foreach inst $added {
    if {[regexp {^(clkbuf|clkload|cts)} [$inst getName]]} {
        error "a clock tree cell was added: [$inst getName]"
    }
}

# incremental routing of the changed nets
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set rerouted [dict create]
foreach net $touched {
    if {[dict exists $rerouted [$net getName]]} {
        continue
    }
    dict set rerouted [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
puts "nets rerouted: [dict size $rerouted]"
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

detailed_route -output_drc $reports/eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $reports/eco_antennas.rpt

# fill again where it was taken out
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set violations 0
if {[file exists $reports/eco_drc.rpt]} {
    set file [open $reports/eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
puts "router violations: $violations"
puts "unrouted nets: [llength $unrouted] [lrange $unrouted 0 9]"

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(RESULTS_DIR)/6_final.v

# timing on extracted parasitics, after the database is written
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner {slow fast} {
    foreach delay {max min} {
        set path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
        puts [format "extracted: worst slack %s %s %.3f" $corner $delay [get_property [lindex $path 0] slack]]
    }
    report_checks -corner $corner -path_delay max -group_path_count 10 -digits 3 -format full_clock_expanded \
        > $reports/eco_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -digits 3 -format full_clock_expanded \
        > $reports/eco_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits.rpt

source flow/route_checks.tcl
check_routed_layout $reports $violations [llength $unrouted]
