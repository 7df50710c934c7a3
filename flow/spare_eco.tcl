source flow/setup.tcl
set ::clock_tree_built 1
set ::env(ECO_PATH_MARGIN) ""
read_db $::env(ECO_BASE)/6_final.odb
read_constraints
set_propagated_clock [all_clocks]

set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]

# every cell as the derivative placed it, to show that none changes
set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# instances by their plain names, without the escapes of the bus brackets
set by_name [dict create]
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

proc register {name} {
    if {![dict exists $::by_name $name]} {
        error "no instance $name in the derivative's layout"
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

# whether a load, followed through buffers and inverters, reaches a scan
# data input or a port, and whether it reaches any other pin
proc scan_reach {iterm} {
    set scan 0
    set logic 0
    set pending [list $iterm]
    while {[llength $pending]} {
        set pending [lassign $pending load]
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[[$load getMTerm] getName] eq "SCD"} {
            set scan 1
            continue
        }
        if {![regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
            set logic 1
            continue
        }
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            if {[llength [[$output getNet] getBTerms]]} {
                set scan 1
            }
            lappend pending {*}[loads [$output getNet]]
        }
    }
    return [list $scan $logic]
}

# the loads to move from a step bit: where a buffer or inverter tree feeds
# both the scan path and logic, the roots of its branches that feed logic
# alone, each with whether it sees the bit inverted
proc logic_roots {iterm inverted} {
    lassign [scan_reach $iterm] scan logic
    if {!$scan} {
        return [list $iterm $inverted]
    }
    if {!$logic} {
        return {}
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
        set inverted [expr {!$inverted}]
    }
    set roots {}
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            foreach load [loads [$output getNet]] {
                lappend roots {*}[logic_roots $load $inverted]
            }
        }
    }
    return $roots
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

# spare pool by island and cell; an island may be emptied of one cell by
# ECO_EMPTY_ISLAND (island and cell), to show that the script stops
set pool [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_([a-z0-9]+(?:_[a-z]+)?)_\d+$} [$inst getName] -> island]} {
        dict lappend pool "$island [[$inst getMaster] getName]" $inst
    }
}
if {[dict size $pool] == 0} {
    error "the derivative's layout has no spare cells"
}
# spares whose output the held wires of other nets cover cannot be reached
# by a change of the lower metal, and stay out of the pool
if {[info exists ::env(ECO_COVERED_SPARES)] && $::env(ECO_COVERED_SPARES) ne ""} {
    set file [open $::env(ECO_COVERED_SPARES)]
    set covered [split [string trim [read $file]] "\n"]
    close $file
    set left_out [dict create]
    foreach key [dict keys $pool] {
        set kept {}
        foreach inst [dict get $pool $key] {
            if {[lsearch -exact $covered [$inst getName]] < 0} {
                lappend kept $inst
            } else {
                dict incr left_out [lindex $key 0]
            }
        }
        dict set pool $key $kept
    }
    dict for {island count} $left_out {
        puts "island $island: $count spares with a covered output left out"
    }
}
if {[info exists ::env(ECO_EMPTY_ISLAND)] && $::env(ECO_EMPTY_ISLAND) ne ""} {
    dict set pool $::env(ECO_EMPTY_ISLAND) {}
    puts "island emptied: $::env(ECO_EMPTY_ISLAND)"
}
# nets that lose a pin, and new ones, are routed again; nets that only gain
# a pin keep their wiring and get a branch to it
set used {}
set rewired {}
set grown {}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    lappend ::rewired $net
    return $net
}

# the free spare of that cell in the island nearest to the anchor; a patch
# never adds a cell, so an island without one stops the ECO
proc take_spare {island master anchor} {
    set key "$island $master"
    set free {}
    if {[dict exists $::pool $key]} {
        set free [dict get $::pool $key]
    }
    if {[llength $free] == 0} {
        error "island $island has no free $master"
    }
    set best ""
    set best_gap 0
    foreach inst $free {
        lassign [centre $inst] x y
        set gap [expr {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])}]
        if {$best eq "" || $gap < $best_gap} {
            set best $inst
            set best_gap $gap
        }
    }
    dict set ::pool $key [lsearch -all -inline -not -exact $free $best]
    lappend ::used $best
    $best setDoNotTouch 0
    return $best
}

proc move_pin {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $kept
        lappend ::rewired $old
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
    lappend ::grown $net
}

# a spare gate takes the given nets on its pins; the pins left out stay tied
proc use_gate {island master anchor connections} {
    set inst [take_spare $island $master $anchor]
    foreach {pin net} $connections {
        move_pin [$inst findITerm $pin] $net
    }
    return $inst
}

# a spare flop already sits on a clock leaf, reset branch, scan enable and
# chain of its engine: only its data input moves, and its output net gains
# loads; the list of spare flops and the patched RTL's registers that they
# stand for serves the equivalence check
set spare_registers {}
proc use_flop {island master anchor data register} {
    set inst [take_spare $island $master $anchor]
    lappend ::spare_registers "[$inst getName] $register"
    move_pin [$inst findITerm D] $data
    set output [pin_net $inst Q]
    lappend ::grown $output
    return $output
}

# damping in each engine's lag update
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
    set island "e$engine"
    set step {}
    for {set bit 0} {$bit < 20} {incr bit} {
        lappend step [register "$lag.step\[$bit\]\$_DFF_PN0_"]
    }
    set step_nets [lmap inst $step {pin_net $inst Q}]
    set anchor [centre [lindex $step 19]]

    set valid [pin_net [register "$lag.step_valid\$_DFF_PN0_"] Q]
    set pass_bits [lmap bit {0 1 2} {pin_net [register "$lag.step_pass\[$bit\]\$_DFF_PN0_"] D}]
    set cordic [register "$prefix.u_cordic.pair\[5\].z_rotated\[15\]\$_DFF_PN0_"]
    set phase_sign [pin_net $cordic Q]
    set gain_registers {}
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend gain_registers [register "$prefix.u_search_control.pass_gain\[$bit\]\$_DFFE_PN0P_"]
    }

    # the subtraction's loads on each step bit, before the multiplexers take
    # them; the scan path (a scan data input, or a buffer or inverter tree
    # that reaches one or a port, as at the end of a chain) stays on the bit
    set moved_loads {}
    for {set bit 0} {$bit < 19} {incr bit} {
        set functional {}
        foreach iterm [loads [lindex $step_nets $bit]] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                continue
            }
            foreach {root inverted} [logic_roots $iterm 0] {
                if {$inverted} {
                    error "step bit $bit of engine $engine reaches logic inverted behind its scan path at [[$root getInst] getName]"
                }
                lappend functional $root
            }
        }
        if {[llength $functional] == 0} {
            error "step bit $bit of engine $engine has no load to move"
        }
        lappend moved_loads $functional
    }

    # flip: not the first pass, and the step's sign differs from the last one;
    # the gain and phase readers sit beside their registers, off the
    # multiplier's critical paths
    set name "eco_damping_$engine"
    set gain_any {}
    foreach group {0 1 2 3} {
        set net [new_net "${name}_gain_$group"]
        set bits [lrange $gain_registers [expr {4 * $group}] [expr {4 * $group + 3}]]
        set nets [lmap inst $bits {pin_net $inst Q}]
        use_gate ${island}_gain sg13g2_or4_1 [beside $bits] \
            [list A [lindex $nets 0] B [lindex $nets 1] C [lindex $nets 2] D [lindex $nets 3] X $net]
        lappend gain_any $net
    }
    set gain_nonzero [new_net "${name}_gain_nonzero"]
    use_gate ${island}_lag sg13g2_or4_1 $anchor \
        [list A [lindex $gain_any 0] B [lindex $gain_any 1] C [lindex $gain_any 2] D [lindex $gain_any 3] X $gain_nonzero]
    set sign [new_net "${name}_sign"]
    use_gate ${island}_cordic sg13g2_and2_1 [centre $cordic] [list A $phase_sign B $gain_nonzero X $sign]

    # both registers from the island's spare flops; last sign is loaded with
    # step bit 19 by a valid step
    set differs [new_net "${name}_differs"]
    set upper_zero [new_net "${name}_pass_upper_zero"]
    set later_pass [new_net "${name}_later_pass"]
    set flip_next [new_net "${name}_flip_next"]
    set last_next [new_net "${name}_last_next"]
    set last_sign [use_flop ${island}_lag sg13g2_sdfrbpq_2 $anchor $last_next "$lag.last_sign\$_DFFE_PN0P_"]
    set flip [use_flop ${island}_lag sg13g2_sdfrbpq_2 $anchor $flip_next "$lag.step_flip\$_DFF_PN0_"]
    use_gate ${island}_lag sg13g2_xor2_1 $anchor [list A $sign B $last_sign X $differs]
    use_gate ${island}_lag sg13g2_nor2_1 $anchor [list A [lindex $pass_bits 1] B [lindex $pass_bits 2] Y $upper_zero]
    use_gate ${island}_lag sg13g2_nand2_1 $anchor [list A [lindex $pass_bits 0] B $upper_zero Y $later_pass]
    use_gate ${island}_lag sg13g2_and2_1 $anchor [list A $differs B $later_pass X $flip_next]
    use_gate ${island}_lag sg13g2_mux2_1 $anchor [list A0 $last_sign A1 [lindex $step_nets 19] S $valid X $last_next]

    # halved step: bit i + 1 in place of bit i; the low bits start the
    # subtraction's carry, so their select buffer is the strongest
    set selects {}
    foreach {group master count} {0 sg13g2_buf_16 7 1 sg13g2_buf_8 6 2 sg13g2_buf_8 6} {
        set net [new_net "${name}_select_$group"]
        use_gate ${island}_lag $master $anchor [list A $flip X $net]
        lappend selects {*}[lrepeat $count $net]
    }
    for {set bit 0} {$bit < 19} {incr bit} {
        set selected [new_net "${name}_used_$bit"]
        foreach iterm [lindex $moved_loads $bit] {
            move_pin $iterm $selected
        }
        use_gate ${island}_lag sg13g2_mux2_1 [centre [lindex $step $bit]] \
            [list A0 [lindex $step_nets $bit] A1 [lindex $step_nets [expr {$bit + 1}]] S [lindex $selects $bit] X $selected]
    }
    puts "engine $engine: damping from the spares of islands ${island}_lag, ${island}_gain and ${island}_cordic"
}

# identity revision 2: answer bits 8 and 9 of an ID read
set control u_control_registers
set answer8 [register "$control.answer_data\[8\]\$_DFFE_PP_"]
set answer9 [register "$control.answer_data\[9\]\$_DFFE_PP_"]
set anchor [centre $answer8]
set address {}
for {set bit 2} {$bit < 12} {incr bit} {
    lappend address [pin_net [register "$control.command_addr\[$bit\]\$_DFFE_PP0P_"] Q]
}
set name eco_identity

# a register of the decode whose output is at the fanout limit hands its
# scan-chain load to a spare buffer of the island, which drives the decode
# as well
proc decode_net {net name} {
    if {[llength [loads $net]] < $::env(ECO_MAX_FANOUT)} {
        return $net
    }
    foreach iterm [loads $net] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            set branch [new_net $name]
            use_gate control sg13g2_buf_2 $::anchor [list A $net X $branch]
            move_pin $iterm $branch
            puts "identity: $name takes the scan load of [$net getName]"
            return $branch
        }
    }
    error "[$net getName] is at the fanout limit and feeds no scan input"
}
set decoded {}
foreach net $address bit {2 3 4 5 6 7 8 9 10 11} {
    lappend decoded [decode_net $net "${name}_address_$bit"]
}
set address $decoded
set state [lmap bit {0 1 2} {decode_net [pin_net [register "$control.state\[$bit\]\$_DFFE_PP0P_"] Q] "${name}_state_$bit"}]
set low [new_net "${name}_word_low"]
use_gate control sg13g2_nor4_1 $anchor [list A [lindex $address 0] B [lindex $address 1] C [lindex $address 2] D [lindex $address 3] Y $low]
set middle [new_net "${name}_word_middle"]
use_gate control sg13g2_nor4_1 $anchor [list A [lindex $address 4] B [lindex $address 5] C [lindex $address 6] D [lindex $address 7] Y $middle]
set high [new_net "${name}_word_high"]
use_gate control sg13g2_nor2_1 $anchor [list A [lindex $address 8] B [lindex $address 9] Y $high]
set outer [new_net "${name}_state_outer_zero"]
use_gate control sg13g2_nor2_1 $anchor [list A [lindex $state 0] B [lindex $state 2] Y $outer]
set word_decode [new_net "${name}_word_decode"]
use_gate control sg13g2_and4_1 $anchor [list A $low B $middle C $high D [lindex $state 1] X $word_decode]
set selected [new_net "${name}_selected"]
use_gate control sg13g2_and2_1 $anchor [list A $word_decode B $outer X $selected]
set next8 [pin_net $answer8 D]
set next9 [pin_net $answer9 D]
set revised8 [new_net "${name}_next_8"]
set revised9 [new_net "${name}_next_9"]
move_pin [$answer8 findITerm D] $revised8
move_pin [$answer9 findITerm D] $revised9
use_gate control sg13g2_nor2b_1 $anchor [list A $selected B_N $next8 Y $revised8]
# where routing covers both of the island's a21o outputs, an and2 and an
# or2 of the same island form it
if {[dict exists $pool "control sg13g2_a21o_1"] && [llength [dict get $pool "control sg13g2_a21o_1"]] > 0} {
    use_gate control sg13g2_a21o_1 $anchor [list A1 $selected A2 $next8 B1 $next9 X $revised9]
} else {
    set carried [new_net "${name}_carry_9"]
    use_gate control sg13g2_and2_1 $anchor [list A $selected B $next8 X $carried]
    use_gate control sg13g2_or2_1 $anchor [list A $carried B $next9 X $revised9]
}
puts "identity: revision bits from the spares of island control"

# spares used and left by island
set counts [dict create]
foreach inst $used {
    regexp {^spare_(.+)_\d+$} [$inst getName] -> island
    dict incr counts $island
}
foreach key [lsort [dict keys $pool]] {
    lassign $key island master
    dict lappend left $island "[llength [dict get $pool $key]] [string map {sg13g2_ {}} $master]"
}
foreach island [lsort [dict keys $left]] {
    set taken [expr {[dict exists $counts $island] ? [dict get $counts $island] : 0}]
    puts "island $island: $taken used, left [join [dict get $left $island] {, }]"
}
puts "spares used: [llength $used]"

# the changed nets lose their wiring, which the router lays again below the
# held masks while every other net keeps its own
set routed [dict create]
foreach net $rewired {
    dict set routed [$net getName] $net
}
foreach net [dict values $routed] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set branched 0
foreach net $grown {
    if {![dict exists $routed [$net getName]]} {
        dict set routed [$net getName] $net
        incr branched
    }
}

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name] || [dict get $base_cells $name] ne \
            [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
        incr moved
        puts "changed cell: $name"
    }
}
if {$moved > 0 || [llength [$block getInsts]] != [dict size $base_cells]} {
    error "$moved cells changed: the ECO must leave every cell as it was"
}
puts "ECO cells: 0 added, 0 moved, 0 resized; [llength $used] spares used"
puts "nets rerouted: [expr {[dict size $routed] - $branched}], nets with a new branch: $branched"

set file [open $::env(RESULTS_DIR)/6_1_changed.txt w]
puts $file [join [dict keys $routed] "\n"]
close $file
set file [open $::env(RESULTS_DIR)/spare_registers.txt w]
puts $file [join $spare_registers "\n"]
close $file
write_def $::env(RESULTS_DIR)/6_1_patched.def
