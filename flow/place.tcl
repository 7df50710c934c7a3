source flow/setup.tcl
source flow/scan.tcl
read_stage 2_pdn

set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# global placement, once without the pins to place them by their logic
global_placement -skip_io -density $::env(PLACE_DENSITY)
constrain_pins [free_spans]
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# unit regions and the pass-through stages hold for global placement only
set block [ord::get_db_block]
foreach region [$block getRegions] {
    foreach inst [$region getRegionInsts] {
        $region removeInst $inst
    }
    odb::dbRegion_destroy $region
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# spare islands, their flops stitched with the rest
if {$::env(SPARE_CELLS)} {
    source flow/spares.tcl
    add_spare_islands
}

# scan chains by location
stitch_scan_chains
if {$::env(SPARE_CELLS)} {
    hold_spare_flops 1
}

# ports and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design
keep_scan_enable_tree

# legal placement
detailed_placement

# setup repair with ideal clocks, before the clock tree
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$::env(PLACE_REPAIR_ARGS)
detailed_placement
optimize_mirroring
check_placement -verbose

# timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/3_place_setup.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -corner slow -path_delay max -format end > $reports/3_place_setup_ends.rpt
report_design_area

# the soft hold rows have served global placement; the open tools' DEF reader
# refuses a blockage that is both soft and partial
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
    }
}

write_stage 3_place
write_verilog $::env(RESULTS_DIR)/3_place.v
