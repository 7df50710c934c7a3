source flow/setup.tcl
read_stage 3_place

set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]
set db [ord::get_db]
set halo $::env(MACRO_HALO)

# sram output registers
# placement repair buffered some read data, partly because the tap banks'
# views give A_DOUT a load limit of 6.4e-14 pF, which no cell meets; each
# A_DOUT goes straight into its register again, and its net is kept from repair
proc chain_to_register {net} {
    set chain {}
    while 1 {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            error "[$net getName] has [llength $loads] loads, expected one register"
        }
        set load [lindex $loads 0]
        set inst [$load getInst]
        if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
            return [list $load $chain]
        }
        lappend chain $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
}

set dout_registers {}
set removed 0
foreach macro [macros] {
    set box [$macro getBBox]
    set pins_on_top [expr {[$macro getOrient] eq "MX"}]
    if {$pins_on_top} {
        set halo_edge [um [expr {[to_um [$box yMax]] + $halo}]]
    } else {
        set halo_edge [um [expr {[to_um [$box yMin]] - $halo}]]
    }
    set placements {}
    foreach pin [$macro getITerms] {
        if {![string match A_DOUT* [[$pin getMTerm] getName]]} {
            continue
        }
        set net [$pin getNet]
        lassign [chain_to_register $net] data chain
        set inverters 0
        foreach inst $chain {
            incr inverters [string match *_inv_* [[$inst getMaster] getName]]
        }
        if {$inverters % 2} {
            error "[$net getName] reaches its register inverted"
        }
        if {[llength $chain] > 0} {
            set chain_nets {}
            foreach inst $chain {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal]} {
                        lappend chain_nets [$iterm getNet]
                    }
                }
            }
            $data disconnect
            foreach inst $chain {
                odb::dbInst_destroy $inst
            }
            foreach chain_net $chain_nets {
                odb::dbNet_destroy $chain_net
            }
            $data connect $net
            incr removed [llength $chain]
        }
        set_dont_touch [get_nets [$net getName]]
        lassign [$pin getAvgXY] found pin_x pin_y
        lappend placements [list $pin_x $pin [$data getInst]]
    }

    # a scan flop is wider than the pin pitch, so the registers fill the
    # first rows outside the halo, each where it lands nearest its pin
    set row_end [dict create]
    foreach item [lsort -integer -index 0 $placements] {
        lassign $item pin_x pin register
        set width [[$register getMaster] getWidth]
        set rows {}
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {$pin_x < [$row_box xMin] || $pin_x > [$row_box xMax]} {
                continue
            }
            if {$pins_on_top} {
                set gap [expr {[$row_box yMin] - $halo_edge}]
            } else {
                set gap [expr {$halo_edge - [$row_box yMax]}]
            }
            if {$gap >= 0} {
                lappend rows [list $gap $row]
            }
        }
        set best ""
        foreach item [lrange [lsort -integer -index 0 $rows] 0 $::env(DOUT_REGISTER_ROWS)-1] {
            lassign $item gap row
            set row_box [$row getBBox]
            set site [[$row getSite] getWidth]
            set origin [$row_box xMin]
            set x [expr {$origin + round(($pin_x - $width / 2.0 - $origin) / double($site)) * $site}]
            set x [expr {min(max($x, $origin), [$row_box xMax] - $width)}]
            if {[dict exists $row_end $row]} {
                set x [expr {max($x, [dict get $row_end $row])}]
            }
            if {$x + $width > [$row_box xMax]} {
                continue
            }
            set cost [expr {abs($x + $width / 2 - $pin_x) + $gap}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $row $x]
            }
        }
        if {$best eq ""} {
            error "no row outside the halo under [$macro getName]/[[$pin getMTerm] getName]"
        }
        lassign $best cost row x
        dict set row_end $row [expr {$x + $width}]
        $register setOrient [$row getOrient]
        $register setLocation $x [[$row getBBox] yMin]
        $register setPlacementStatus PLACED
        lappend dout_registers [list $pin $register]
    }
}
puts "sram outputs: [llength $dout_registers] registers moved to their pins, $removed buffers and inverters removed"

detailed_placement

proc check_dout_registers {dout_registers} {
    set farthest {0 ""}
    foreach item $dout_registers {
        lassign $item pin register
        lassign [$pin getAvgXY] found pin_x pin_y
        set box [$register getBBox]
        set distance [to_um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]]
        if {$distance > [lindex $farthest 0]} {
            set farthest [list $distance [$register getName]]
        }
    }
    lassign $farthest distance name
    puts [format "sram output registers: farthest %.1f um from its pin (%s)" $distance $name]
    if {$distance > $::env(DOUT_REGISTER_REACH)} {
        error [format "%s is %.1f um from its sram pin, over %s um" $name $distance $::env(DOUT_REGISTER_REACH)]
    }
}
check_dout_registers $dout_registers

# the output registers are fixed from here on, since repair moves cells along
# late paths and would pull them off their pins
foreach item $dout_registers {
    [lindex $item 1] setPlacementStatus FIRM
}

# sram clock pins
set clock_net [[$block findBTerm clk] getNet]
set sram_clock_pins {}
foreach macro [macros] {
    foreach name {A_CLK A_BIST_CLK} {
        set iterm [$macro findITerm $name]
        if {[$iterm getNet] ne $clock_net} {
            error "[$macro getName]/$name is not on clk"
        }
        lappend sram_clock_pins $iterm
    }
}

# clock tree
# IHP's libraries allow a fanout of 8 on every pin, clock nets included
# spare flops are free while the tree builder hangs them on leaves, and held
# at their size before and after
if {$::env(SPARE_CELLS)} {
    source flow/spares.tcl
    hold_spare_flops 0
}
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE)
if {$::env(SPARE_CELLS)} {
    hold_spare_flops 1
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# early sram clocks
# the tree builder ignores latency set on pins and lays a branch of its own to
# the banks, which arrives at no set time; each bank gets a buffer at its pins,
# hung on the ungated tree net that brings them the set advance ahead of the
# registers' mean, and the branch left without loads is taken out

# midway between early and late, as the registers' mean is taken
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clk arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set ::clock_tree_built 1
set target [expr {[mean_clock_arrival clk slow] - $::env(SRAM_CLOCK_ADVANCE)}]

# the tree builder may use inverters as well as buffers, so the walk passes
# both and counts inversions, and only a net that carries clk uninverted is a tap
set tree_nets {}
set true_nets {}
set pending [list $clock_net 0]
while {[llength $pending] > 0} {
    set pending [lassign $pending net inverted]
    lappend tree_nets $net
    if {!$inverted} {
        lappend true_nets $net
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] -> kind]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend pending [$output getNet] [expr {$inverted ^ ($kind eq "inv")}]
                }
            }
        }
    }
}

set taps {}
foreach net $true_nets {
    set driver [driver_of $net]
    if {$driver ne ""} {
        set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        lassign [$driver getAvgXY] found x y
        lappend taps [list $net [clock_arrival $pin slow] $x $y]
    }
}

set buffer_master [$db findMaster $::env(SRAM_CLOCK_BUFFER)]
set row_height [to_um [[[lindex [$block getRows] 0] getSite] getHeight]]
set branch_nets {}
set sram_buffers {}
foreach macro [macros] {
    set pins {}
    set pin_x 0
    set pin_y 0
    foreach iterm $sram_clock_pins {
        if {[$iterm getInst] eq $macro} {
            lappend pins $iterm
            lappend branch_nets [$iterm getNet]
            lassign [$iterm getAvgXY] found x y
            set pin_x [expr {$pin_x + $x / 2}]
            set pin_y [expr {$pin_y + $y / 2}]
            $iterm disconnect
        }
    }
    set box [$macro getBBox]
    if {[$macro getOrient] eq "MX"} {
        set y [expr {[to_um [$box yMax]] + $halo}]
    } else {
        set y [expr {[to_um [$box yMin]] - $halo - $row_height}]
    }
    set name sram_clock_[llength $sram_buffers]
    set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
    set buffer_net [odb::dbNet_create $block $name]
    $buffer_net setSigType CLOCK
    [$buffer findITerm X] connect $buffer_net
    foreach iterm $pins {
        $iterm connect $buffer_net
    }
    $buffer setLocation [um [to_um $pin_x]] [um $y]
    $buffer setPlacementStatus PLACED
    lappend sram_buffers [list $buffer [lindex $pins 0] $pin_x $pin_y $::env(SRAM_CLOCK_BUFFER_DELAY)]
}

# taps by estimate, then again with each bank's measured delay from its tap,
# counting 0.2 ps a micron of wire; an arrival late by some time costs twice
# one early by as much, and each bank keeps the best tap measured
# a net takes one bank a round, because the tap arrivals are read before any
# bank hangs on them. Two long wires on one net made its subtree 0.3 ns late
proc tap_cost {error} {
    return [expr {$error > 0 ? 2 * $error : -$error}]
}

proc hang {buffer net} {
    set input [$buffer findITerm A]
    if {[$input getNet] ne $net} {
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $net
    }
}

set kept [dict create]
for {set round 1} {$round <= 3} {incr round} {
    set taken {}
    foreach item $sram_buffers {
        lassign $item buffer pin pin_x pin_y delay
        set best ""
        foreach tap $taps {
            lassign $tap net arrival x y
            if {[lsearch -exact $branch_nets $net] >= 0 || [lsearch -exact $taken $net] >= 0} {
                continue
            }
            set distance [to_um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
            set estimate [expr {$arrival + $delay + $distance * 0.0002}]
            set cost [expr {[tap_cost [expr {$estimate - $target}]] + $distance * 0.0002}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $net $arrival $distance]
            }
        }
        if {$best eq ""} {
            error "no net of the ungated clk tree to hang [$buffer getName] on"
        }
        lassign $best cost net arrival distance
        lappend taken $net
        hang $buffer $net
        dict set chosen $buffer [list $net $arrival $distance]
    }
    estimate_parasitics -placement
    set worst 0
    set updated {}
    foreach item $sram_buffers {
        lassign $item buffer pin pin_x pin_y delay
        lassign [dict get $chosen $buffer] net arrival distance
        set reached [clock_arrival [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] slow]
        set cost [tap_cost [expr {$reached - $target}]]
        if {![dict exists $kept $buffer] || $cost < [lindex [dict get $kept $buffer] 0]} {
            dict set kept $buffer [list $cost $net]
        }
        set worst [expr {max($worst, abs($reached - $target))}]
        lappend updated [list $buffer $pin $pin_x $pin_y [expr {$reached - $arrival - $distance * 0.0002}]]
    }
    set sram_buffers $updated
    puts [format "sram clock taps, round %d: farthest %.3f ns from the target %.3f ns" $round $worst $target]
    if {$worst < 0.05} {
        break
    }
}
dict for {buffer item} $kept {
    hang $buffer [lindex $item 1]
}

# the old branch, as far up as it fed nothing else
set removed 0
set pending $branch_nets
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[lsearch -exact $tree_nets $net] < 0 || [llength [$net getITerms]] != 1} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        continue
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set tree_nets [lsearch -all -inline -not -exact $tree_nets $net]
    lappend pending $input
    incr removed
}
puts "sram clock branch: $removed buffers removed"
global_connect
detailed_placement
foreach item $sram_buffers {
    set buffer [lindex $item 0]
    set_dont_touch [get_cells [$buffer getName]]
    set_dont_touch [get_nets [[[$buffer findITerm X] getNet] getName]]
}

# port registers' clocks
# the sign-off holds every register at a port within a set time of the
# registers' mean clock arrival; on a wide die the tree reaches the far
# edge's pass-through stage late, so each leaf that clocks a late port
# register is hung on the net of the ungated tree whose arrival brings it
# nearest the mean, where that net has room under the fanout limit
proc port_registers {} {
    set block [ord::get_db_block]
    set registers [dict create]
    foreach bterm [$block getBTerms] {
        set nets [list [$bterm getNet] 0]
        while {[llength $nets] > 0} {
            set nets [lassign $nets net depth]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] in {D Q}} {
                    dict set registers [$inst getName] $inst
                } elseif {$depth < 2 && [regexp {^sg13g2_buf_\d+$} $master]} {
                    foreach other [$inst getITerms] {
                        if {$other ne $iterm && [[$other getMTerm] getName] in {A X}} {
                            lappend nets [$other getNet] [expr {$depth + 1}]
                        }
                    }
                }
            }
        }
    }
    return [dict values $registers]
}

# the nets of the ungated tree that carry clk uninverted, with their arrivals
proc clock_taps {clock_net} {
    set taps {}
    set pending [list $clock_net 0]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net inverted]
        set driver [driver_of $net]
        if {!$inverted && $driver ne ""} {
            set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
            lassign [$driver getAvgXY] found x y
            lappend taps [list $net [clock_arrival $pin slow] $x $y]
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] -> kind]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [$output getNet] [expr {$inverted ^ ($kind eq "inv")}]
                    }
                }
            }
        }
    }
    return $taps
}

# the cell to hang for a late register: the clock gate that its clock passes,
# else its leaf buffer; with the input pin and the register's delay from it
proc clock_anchor {register} {
    set net [[$register findITerm CLK] getNet]
    set leaf ""
    while 1 {
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp* $master]} {
            return [list $inst [$inst findITerm CLK]]
        }
        if {![regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind]} {
            break
        }
        if {$leaf eq ""} {
            set leaf [list $inst $kind]
        }
        set net [[$inst findITerm A] getNet]
    }
    lassign $leaf inst kind
    if {$leaf eq "" || $kind ne "buf"} {
        return ""
    }
    return [list $inst [$inst findITerm A]]
}

if {$::env(PORT_CLOCK_REACH) ne ""} {
    estimate_parasitics -placement
    set port_taps [clock_taps $clock_net]
    set mean [mean_clock_arrival clk slow]
    set anchors [dict create]
    foreach register [port_registers] {
        if {[catch {clock_arrival [get_pins "[$register getName]/CLK"] slow} arrival] ||
            $arrival - $mean <= $::env(PORT_CLOCK_REACH)} {
            continue
        }
        set anchor [clock_anchor $register]
        if {$anchor eq ""} {
            continue
        }
        lassign $anchor inst input
        set name [$inst getName]
        if {![dict exists $anchors $name] || $arrival > [lindex [dict get $anchors $name] 2]} {
            dict set anchors $name [list $inst $input $arrival]
        }
    }
    set moved 0
    dict for {name item} $anchors {
        lassign $item inst input latest
        set input_pin [get_pins "$name/[[$input getMTerm] getName]"]
        set own_delay [expr {$latest - [clock_arrival $input_pin slow]}]
        lassign [$input getAvgXY] found anchor_x anchor_y
        set best ""
        foreach tap $port_taps {
            lassign $tap net arrival x y
            if {$net eq [$input getNet] || [llength [$net getITerms]] >= 8} {
                continue
            }
            set distance [to_um [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]]
            set estimate [expr {$arrival + $own_delay + $distance * 0.0002}]
            set cost [expr {abs($estimate - $mean - $::env(PORT_CLOCK_REACH) / 2) + $distance * 0.0002}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $net]
            }
        }
        if {$best ne ""} {
            $input disconnect
            $input connect [lindex $best 1]
            incr moved
        }
    }
    estimate_parasitics -placement
    set latest 0
    foreach register [port_registers] {
        if {![catch {clock_arrival [get_pins "[$register getName]/CLK"] slow} arrival]} {
            set latest [expr {max($latest, $arrival - $mean)}]
        }
    }
    puts [format "port register clocks: %d clock gates or leaves hung earlier, latest register %.3f ns after the mean %.3f ns" \
        $moved $latest $mean]
    detailed_placement
}

# port budgets follow the tree
read_constraints
estimate_parasitics -placement

# sram clock arrivals against the registers' mean
proc report_sram_clocks {title} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend flops "[$inst getName]/CLK"
        }
    }
    set lines [list $title]
    foreach corner {slow fast} {
        set mean [mean_clock_arrival clk $corner]
        set arrivals {}
        foreach name $flops {
            if {![catch {clock_arrival [get_pins $name] $corner} arrival]} {
                lappend arrivals $arrival
            }
        }
        lappend lines [format "%-6s registers on clk: %d, mean %.3f ns, from %.3f to %.3f ns" $corner \
            [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
        foreach pin [get_pins {*u_macro/A_CLK *u_macro/A_BIST_CLK}] {
            set arrival [clock_arrival $pin $corner]
            lappend lines [format "%-6s %-70s %.3f  %+.3f" $corner [get_full_name $pin] $arrival [expr {$arrival - $mean}]]
        }
    }
    return [join $lines \n]
}
set arrivals [report_sram_clocks "sram clock arrivals after the tree (ns, and ahead of the mean)"]
puts $arrivals

# setup, then hold at both corners
# the sram clock pins get extra hold uncertainty, since the sram inputs need
# more hold margin than the registers at sign-off
set_clock_uncertainty -hold [expr {0.05 + $::env(SRAM_HOLD_MARGIN)}] [get_pins {*u_macro/A_CLK *u_macro/A_BIST_CLK}]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

# output registers stay at their pins
check_dout_registers $dout_registers

# reports
estimate_parasitics -placement
set arrivals [report_sram_clocks "sram clock arrivals after repair (ns, and ahead of the mean)"]
puts $arrivals
set file [open $reports/4_cts_sram_clocks.txt w]
puts $file $arrivals
close $file
report_clock_skew -digits 3
set sram_clocks [get_pins {*u_macro/A_CLK *u_macro/A_BIST_CLK}]
set sram_inputs [get_pins {*u_macro/A_ADDR* *u_macro/A_DIN* *u_macro/A_BM* *u_macro/A_MEN *u_macro/A_WEN *u_macro/A_REN
    *u_macro/A_BIST_ADDR* *u_macro/A_BIST_DIN* *u_macro/A_BIST_BM* *u_macro/A_BIST_MEN *u_macro/A_BIST_WEN *u_macro/A_BIST_REN}]
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -digits 3 -format full_clock_expanded \
        > $reports/4_cts_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -digits 3 -format full_clock_expanded \
        > $reports/4_cts_hold_$corner.rpt
    report_checks -corner $corner -path_delay max -from $sram_clocks -group_path_count 3 -digits 3 \
        -format full_clock_expanded > $reports/4_cts_sram_read_$corner.rpt
    report_checks -corner $corner -path_delay min -to $sram_inputs -group_path_count 3 -digits 3 \
        -format full_clock_expanded > $reports/4_cts_sram_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_limits.rpt
foreach corner {slow fast} {
    foreach delay {max min} {
        set path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
        puts "worst slack $corner $delay [format %.3f [get_property [lindex $path 0] slack]]"
    }
}
report_tns -digits 3
report_design_area

write_stage 4_cts
