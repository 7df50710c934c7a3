# spare cells for a later change of the metal and via masks alone

# contents of each island, as cell and count
set spare_contents [dict create \
    lag {
        sg13g2_mux2_1 40 sg13g2_or4_1 2 sg13g2_and2_1 2 sg13g2_xor2_1 2 sg13g2_nor2_1 2 sg13g2_nand2_1 2
        sg13g2_sdfrbpq_2 4 sg13g2_buf_16 2 sg13g2_buf_8 4
        sg13g2_dlygate4sd3_1 4 sg13g2_buf_2 2 sg13g2_inv_2 2 sg13g2_antennanp 10
    } \
    gain {
        sg13g2_or4_1 8
        sg13g2_dlygate4sd3_1 2 sg13g2_buf_2 2 sg13g2_inv_2 2 sg13g2_antennanp 2
    } \
    cordic {
        sg13g2_and2_1 2
        sg13g2_dlygate4sd3_1 2 sg13g2_buf_2 1 sg13g2_inv_2 1 sg13g2_antennanp 2
    } \
    unit {
        sg13g2_mux2_1 4 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_and2_1 2 sg13g2_or2_1 2 sg13g2_xor2_1 2
        sg13g2_sdfrbpq_2 2 sg13g2_buf_8 1
        sg13g2_dlygate4sd3_1 2 sg13g2_buf_2 2 sg13g2_inv_2 2 sg13g2_antennanp 2
    } \
    identity {
        sg13g2_nor4_1 4 sg13g2_nor2_1 4 sg13g2_and4_1 2 sg13g2_and2_1 2 sg13g2_nor2b_1 2 sg13g2_a21o_1 2
    }]

# instances by their plain names, without the escapes of the bus brackets
proc spare_instance {name} {
    if {![info exists ::spare_names]} {
        set ::spare_names [dict create]
        foreach inst [[ord::get_db_block] getInsts] {
            dict set ::spare_names [string map {\\ {}} [$inst getName]] $inst
        }
    }
    if {![dict exists $::spare_names $name]} {
        error "spare islands: no instance $name"
    }
    return [dict get $::spare_names $name]
}

proc spare_centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        set box [$inst getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc spare_unit_insts {prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "$prefix*" [string map {\\ {}} [$inst getName]]] && ![[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    if {[llength $found] == 0} {
        error "spare islands: no cell of $prefix"
    }
    return $found
}

# one island: cells in a square around its centre, each gate or flop with a
# tie cell of its own, flops on the clock, reset and scan enable nets of a
# register of the unit; detailed placement legalizes them later
proc add_spare_island {island centre contents reference} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set cells {}
    foreach {master count} $contents {
        lappend cells {*}[lrepeat $count $master]
    }
    set columns [expr {int(ceil(sqrt([llength $cells])))}]
    lassign $centre x0 y0
    set pitch_x [ord::microns_to_dbu 6.0]
    set pitch_y [ord::microns_to_dbu 3.78]
    set index 0
    set area 0.0
    foreach master $cells {
        set name "spare_${island}_$index"
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        set x [expr {$x0 + ($index % $columns - $columns / 2) * $pitch_x}]
        set y [expr {$y0 + ($index / $columns - $columns / 2) * $pitch_y}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set size [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$size getWidth]] * [ord::dbu_to_microns [$size getHeight]]}]

        if {$master ne "sg13g2_antennanp"} {
            set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] "${name}_tie"]
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            set tie_net [odb::dbNet_create $block "${name}_lo"]
            $tie_net setSigType SIGNAL
            [$tie findITerm L_LO] connect $tie_net
            $tie setDoNotTouch 1
            if {[string match sg13g2_sdf* $master]} {
                foreach pin {CLK RESET_B SCE} {
                    [$inst findITerm $pin] connect [[$reference findITerm $pin] getNet]
                }
                [$inst findITerm D] connect $tie_net
                [$inst findITerm SCD] connect $tie_net
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $tie_net
                    }
                }
                $inst setDoNotTouch 1
                $tie_net setDoNotTouch 1
            }
        } else {
            $inst setDoNotTouch 1
        }
        incr index
    }
    puts [format "spare island %s: %d cells, %.1f um2, at (%.1f, %.1f)" $island [llength $cells] $area \
        [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0]]
    return $area
}

# islands beside each engine's lag update, gain register and last CORDIC
# stage, and smaller ones beside the ingest, the result merge and the
# control registers; spare flops of an engine take the clock of its step
# registers, the engine's gated clock that the lag update runs on
proc add_spare_islands {} {
    set contents $::spare_contents
    set total 0.0
    set engine 0
    while {![catch {spare_instance "g_engine\[$engine\].u_engine.u_lag_update.step\[19\]\$_DFF_PN0_"}]} {
        set prefix "g_engine\[$engine\].u_engine"
        set step [spare_instance "$prefix.u_lag_update.step\[19\]\$_DFF_PN0_"]
        set gain {}
        for {set bit 0} {$bit < 16} {incr bit} {
            lappend gain [spare_instance "$prefix.u_search_control.pass_gain\[$bit\]\$_DFFE_PN0P_"]
        }
        set cordic [spare_instance "$prefix.u_cordic.pair\[5\].z_rotated\[15\]\$_DFF_PN0_"]
        set total [expr {$total + [add_spare_island e${engine}_lag [spare_centre [list $step]] [dict get $contents lag] $step]}]
        set total [expr {$total + [add_spare_island e${engine}_gain [spare_centre $gain] [dict get $contents gain] $step]}]
        set total [expr {$total + [add_spare_island e${engine}_cordic [spare_centre [list $cordic]] [dict get $contents cordic] $step]}]
        incr engine
    }
    if {$engine == 0} {
        error "spare islands: no engine's step register"
    }

    set ingest [spare_instance "u_ingest.sample_tready\$_DFF_PP0_"]
    set merge [spare_instance "u_result_merge.res_clear\$_DFF_PP0_"]
    set control [spare_instance "u_control_registers.line_error_flag\$_DFF_PP0_"]
    set answer [list [spare_instance "u_control_registers.answer_data\[8\]\$_DFFE_PP_"] \
        [spare_instance "u_control_registers.answer_data\[9\]\$_DFFE_PP_"]]
    set total [expr {$total + [add_spare_island ingest [spare_centre [spare_unit_insts u_ingest.]] \
        [dict get $contents unit] $ingest]}]
    set total [expr {$total + [add_spare_island merge [spare_centre [spare_unit_insts u_result_merge.]] \
        [dict get $contents unit] $merge]}]
    set total [expr {$total + [add_spare_island control [spare_centre $answer] \
        [concat [dict get $contents unit] [dict get $contents identity]] $control]}]
    puts [format "spare cells: %.1f um2 in %d engines' and 3 units' islands" $total $engine]
}

# spare flops keep their size through repair
proc hold_spare_flops {held} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^spare_.*_\d+$} [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch $held
        }
    }
}

# every net that the damping's change of metal touches, by the registers
# whose pins it reads or takes, and the spares' tie nets and flop outputs:
# the ECO's router lays them out again on its own layers, so they keep to
# those layers from the start and the masks above stay as they are
proc eco_prone_nets {} {
    set found [dict create]
    set pins {}
    set engine 0
    while {![catch {spare_instance "g_engine\[$engine\].u_engine.u_lag_update.step\[19\]\$_DFF_PN0_"}]} {
        set prefix "g_engine\[$engine\].u_engine"
        for {set bit 0} {$bit < 20} {incr bit} {
            lappend pins "$prefix.u_lag_update.step\[$bit\]\$_DFF_PN0_" Q
        }
        lappend pins "$prefix.u_lag_update.step_valid\$_DFF_PN0_" Q
        foreach bit {0 1 2} {
            lappend pins "$prefix.u_lag_update.step_pass\[$bit\]\$_DFF_PN0_" D
        }
        for {set bit 0} {$bit < 16} {incr bit} {
            lappend pins "$prefix.u_search_control.pass_gain\[$bit\]\$_DFFE_PN0P_" Q
        }
        lappend pins "$prefix.u_cordic.pair\[5\].z_rotated\[15\]\$_DFF_PN0_" Q
        incr engine
    }
    foreach bit {8 9} {
        lappend pins "u_control_registers.answer_data\[$bit\]\$_DFFE_PP_" D
    }
    for {set bit 2} {$bit < 12} {incr bit} {
        lappend pins "u_control_registers.command_addr\[$bit\]\$_DFFE_PP0P_" Q
    }
    foreach bit {0 1 2} {
        lappend pins "u_control_registers.state\[$bit\]\$_DFFE_PP0P_" Q
    }
    foreach {name pin} $pins {
        set net [[[spare_instance $name] findITerm $pin] getNet]
        dict set found [$net getName] $net
    }
    # the buffer and inverter trees behind the step bits, where the patch may
    # split the scan path from the subtraction's loads
    set pending {}
    foreach {name pin} $pins {
        if {[regexp {u_lag_update\.step\[\d+\]} $name]} {
            lappend pending [[[spare_instance $name] findITerm $pin] getNet]
        }
    }
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                set next [$output getNet]
                if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $found [$next getName]]} {
                    dict set found [$next getName] $next
                    lappend pending $next
                }
            }
        }
    }
    # the spares' tie nets and their flops' outputs
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_.*_\d+$} [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {[$iterm isOutputSignal] || [regexp {^spare_.*_lo$} [$net getName]]} {
                dict set found [$net getName] $net
            }
        }
    }
    return [dict values $found]
}
