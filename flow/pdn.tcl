source flow/setup.tcl
read_stage 1_floorplan

set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and top straps; the straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRAP_WIDTH) \
    -pitch $::env(STRAP_PITCH) -offset $::env(STRAP_OFFSET)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps across each SRAM's Metal4 supply pins, close enough that every
# VDD! and VDDARRAY! segment is crossed in either orientation
set sram_masters {}
foreach inst [macros] {
    lappend sram_masters [[$inst getMaster] getName]
}
set sram_masters [lsort -unique $sram_masters]
define_pdn_grid -macro -name sram -cells $sram_masters -voltage_domains CORE
set pitch $::env(MACRO_STRAP_PITCH)
add_pdn_stripe -grid sram -layer Metal5 -width $::env(MACRO_STRAP_WIDTH) \
    -pitch $pitch -spacing [expr {$pitch / 2 - $::env(MACRO_STRAP_WIDTH)}] -offset 1.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# every Metal4 supply shape of every SRAM must meet a via of its own net
proc metal4_vias {net} {
    set vias {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
                set via [$sbox getBlockVia]
            }
            if {[[$via getBottomLayer] getName] eq "Metal4"} {
                lappend vias [$sbox getBox]
            }
        }
    }
    return $vias
}

set missed 0
set reached 0
foreach inst [macros] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr missed
            puts "unconnected: [$iterm getName]"
        }
    }
}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    set vias [metal4_vias $net]
    foreach inst [macros] {
        set bounds [$inst getBBox]
        set local {}
        foreach via $vias {
            if {[$via xMin] < [$bounds xMax] && [$via xMax] > [$bounds xMin] &&
                [$via yMin] < [$bounds yMax] && [$via yMax] > [$bounds yMin]} {
                lappend local $via
            }
        }
        set transform [$inst getTransform]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne $net} {
                continue
            }
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach shape [$mpin getGeometry] {
                    if {[[$shape getTechLayer] getName] ne "Metal4"} {
                        continue
                    }
                    set box [$shape getBox]
                    $transform apply $box
                    set hit 0
                    foreach via $local {
                        if {[$box overlaps $via]} {
                            set hit 1
                            break
                        }
                    }
                    if {$hit} {
                        incr reached
                    } else {
                        incr missed
                        puts "no via: [$iterm getName] at [to_um [$box xMin]] [to_um [$box yMin]]"
                    }
                }
            }
        }
    }
}
puts "SRAM supply shapes reached: $reached, missed: $missed"
if {$missed > 0 || $reached == 0} {
    error "$missed SRAM supply shapes are not on the grid"
}

check_power_grid -net VDD
check_power_grid -net VSS

write_stage 2_pdn
