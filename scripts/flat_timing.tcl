# ==========================================================================
# flat_timing.tcl : timing across the top and its partitions
# ==========================================================================

proc flat_fail {text} {
    puts "FAIL: $text"
    exit 1
}

set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set summary $::env(FLAT_SUMMARY)

source $::env(FLAT_DESIGN)

# --------------------------------------------------------------------------
# Timing
# --------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    > [file rootname $summary]_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    > [file rootname $summary]_hold.rpt

set setup_wns [worst_slack -max]
set hold_wns  [worst_slack -min]
# The worst path of every group, sorted, so that the first is the worst of all
set setup_end [get_full_name [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] endpoint]]
set hold_end  [get_full_name [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] endpoint]]

set handle [open $summary w]
puts $handle [format "%-6s %-5s %9.1f %9.1f  %s  %s" $mode $corner $setup_wns $hold_wns $setup_end $hold_end]
close $handle
puts [format "flat: %s %s setup WNS %.1f ps at %s, worst hold %.1f ps at %s" \
    $mode $corner $setup_wns $setup_end $hold_wns $hold_end]
