# ==========================================================================
# report.tcl : timing, area and cell mix of a stage
# ==========================================================================

proc flow::report_stage {stage} {
    set reports $::env(REPORTS_DIR)
    set block [ord::get_db_block]

    # Timing
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout input_pin} \
        -scene slow > $reports/${stage}_setup.rpt
    report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout input_pin} \
        -scene fast > $reports/${stage}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt
    set setup_wns [worst_slack -max -scene slow]
    set setup_tns [total_negative_slack -max -scene slow]
    set setup_wns_fast [worst_slack -max -scene fast]
    set hold_wns_slow  [worst_slack -min -scene slow]
    set hold_wns  [worst_slack -min -scene fast]
    set hold_tns  [total_negative_slack -min]

    # Area
    report_design_area > $reports/${stage}_area.rpt
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / pow([$block getDbUnitsPerMicron], 2)}]
    set cell_area 0.0
    set macro_area 0.0
    set counts {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
            continue
        }
        regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
        dict incr counts $vt
    }
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]

    # Scan enable tree
    set scan_enable [[$block findBTerm scan_en] getNet]
    set scan_loads [llength [$scan_enable getITerms]]

    set summary [open $reports/${stage}_summary.rpt w]
    puts $summary [format "%-24s %s" stage $stage]
    puts $summary [format "%-24s %.1f ps" setup_wns_slow [expr {$setup_wns}]]
    puts $summary [format "%-24s %.1f ps" setup_tns_slow [expr {$setup_tns}]]
    puts $summary [format "%-24s %.1f ps" setup_wns_fast [expr {$setup_wns_fast}]]
    puts $summary [format "%-24s %.1f ps" hold_wns_slow [expr {$hold_wns_slow}]]
    puts $summary [format "%-24s %.1f ps" hold_wns_fast [expr {$hold_wns}]]
    puts $summary [format "%-24s %.1f ps" hold_tns [expr {$hold_tns}]]
    puts $summary [format "%-24s %.1f um2" core_area $core_area]
    puts $summary [format "%-24s %.1f um2" cell_area $cell_area]
    puts $summary [format "%-24s %.1f um2" macro_area $macro_area]
    puts $summary [format "%-24s %.1f %%" utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    puts $summary [format "%-24s %d" std_cells $cells]
    dict for {vt count} $counts {
        puts $summary [format "%-24s %d (%.1f %%)" cells_$vt $count [expr {100.0 * $count / $cells}]]
    }
    puts $summary [format "%-24s %.1f %%" slvt_share [expr {100.0 * $slvt / $cells}]]
    puts $summary [format "%-24s %d" scan_en_port_loads $scan_loads]
    close $summary

    set summary [open $reports/${stage}_summary.rpt]
    puts [read $summary]
    close $summary
}

# Skew and insertion delay of the clock tree at each corner.
proc flow::report_tree {stage} {
    set reports $::env(REPORTS_DIR)
    set text ""
    foreach scene {slow fast} {
        with_output_to_variable skew_setup { report_clock_skew -setup -scenes $scene -digits 1 }
        with_output_to_variable skew_hold  { report_clock_skew -hold -scenes $scene -digits 1 }
        with_output_to_variable latency    { report_clock_latency -scenes $scene -digits 1 }
        append text "==== $scene\n$skew_setup\n$skew_hold\n$latency\n"
    }
    set file [open $reports/${stage}_tree.rpt w]
    puts $file $text
    close $file
    puts $text
}
