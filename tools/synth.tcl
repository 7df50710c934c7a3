set separator [lsearch -exact $argv --]
set settings [lrange $argv 0 [expr {$separator - 1}]]
set sources [lrange $argv [expr {$separator + 1}] end]
set top [dict get $settings top]
set out [dict get $settings out]
file mkdir $out

# slow corner libraries; the standard cells come first because the first library sets the units
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# the technology lef gives real wires in place of the library's wire load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

set_thread_count [dict get $settings threads]

# cells
# scan flops are swapped in after the floorplan, and delay cells are left to hold repair
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers keep their names and the value of the source, for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# modules are kept only to name their cells; logic is still optimised across them
set_keep_hierarchy -all -across

read_rtl -top $top -parameter ENGINES=[dict get $settings engines] $sources
read_sdc -read_dir /opt/signoff [dict get $settings sdc]

# an instantiated clock gate whose enable is constant would otherwise be dropped
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize -stages $out/stages

write_netlist -flat -paths $out/$top.v
write_register_record -flat $out/registers.tsv

# reports
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_checks -path_count 200 -format end > $out/endpoints.txt
report_check_types > $out/electrical.txt
report_cell_usage -flat > $out/cells.txt

# counts, in total and by top-level instance
set columns {instances buffers inverters ties logic flops clock_gates macros}
foreach column $columns {
    set total($column) 0
}
set modules {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set module [lindex [split $name ./] 0]
    if {$module eq $name} {
        set module (top)
    }
    if {[get_property $cell is_macro]} {
        set kind macros
    } elseif {[get_property $cell is_buffer]} {
        set kind buffers
    } elseif {[get_property $cell is_inverter]} {
        set kind inverters
    } elseif {[string match sg13g2_tie* $master]} {
        set kind ties
    } elseif {[string match sg13g2_slgcp* $master]} {
        set kind clock_gates
    } elseif {[string match sg13g2_*df* $master]} {
        set kind flops
    } else {
        set kind logic
    }
    if {$module ni $modules} {
        lappend modules $module
        foreach column $columns {
            set count($module,$column) 0
        }
    }
    foreach key [list $kind instances] {
        incr total($key)
        incr count($module,$key)
    }
}

set report [open $out/counts.txt w]
puts $report "engines [dict get $settings engines]"
puts $report "instances $total(instances)"
puts $report "without_buffers_and_ties [expr {$total(instances) - $total(buffers) - $total(ties)}]"
foreach column [lrange $columns 1 end] {
    puts $report "$column $total($column)"
}
puts $report ""
puts $report [format "%-20s%s" module [join [lmap column $columns {format %12s $column}] ""]]
foreach module [lsort -dictionary $modules] {
    puts $report [format "%-20s%s" $module [join [lmap column $columns {format %12d $count($module,$column)}] ""]]
}
close $report

set summary [open $out/timing.txt w]
puts $summary "worst_setup_slack_ns [format %.3f [worst_slack -max]]"
puts $summary "total_negative_slack_ns [format %.3f [total_negative_slack -max]]"
close $summary
