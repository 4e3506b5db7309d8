# ==========================================================================
# flat_timing.tcl : timing across the top and its partitions
# ==========================================================================

proc fail {text} {
    puts "FAIL: $text"
    exit 1
}

set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set summary $::env(FLAT_SUMMARY)

# The first SPEF is the top's. Pairs of master and SPEF follow, and each
# partition's SPEF goes to every instance of its master.
set block_spefs [lassign $::env(FLAT_SPEFS) top_spef]
set files [concat $::env(FLAT_NETLISTS) $top_spef $::env(FLAT_SDC)]
foreach {master spef} $block_spefs {
    lappend files $spef
}
foreach file $files {
    if {![file exists $file]} {
        fail "$file does not exist"
    }
}

# --------------------------------------------------------------------------
# Libraries and netlists
# --------------------------------------------------------------------------

# One corner a session, as sign-off times it. The partitions come in as
# their netlists, not as their abstracts, and the hierarchy stays, so that
# each partition's SPEF can be read onto its instances.
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(DESIGN)

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

read_spef $top_spef
foreach {master spef} $block_spefs {
    set instances [get_cells -quiet -hierarchical -filter "ref_name == $master"]
    if {[llength $instances] == 0} {
        fail "no instance of $master in $::env(DESIGN)"
    }
    foreach instance $instances {
        read_spef -path [get_full_name $instance] $spef
    }
    puts "flat: $spef on [llength $instances] instances of $master"
}

# --------------------------------------------------------------------------
# Constraints of the mode
# --------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Timing
# --------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    > [file rootname $summary]_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    > [file rootname $summary]_hold.rpt

set setup_wns [worst_slack -max]
set hold_wns  [worst_slack -min]
set setup_end [get_full_name [get_property [lindex [find_timing_paths -path_delay max] 0] endpoint]]
set hold_end  [get_full_name [get_property [lindex [find_timing_paths -path_delay min] 0] endpoint]]

set handle [open $summary w]
puts $handle [format "%-6s %-5s %9.1f %9.1f  %s  %s" $mode $corner $setup_wns $hold_wns $setup_end $hold_end]
close $handle
puts [format "flat: %s %s setup WNS %.1f ps at %s, worst hold %.1f ps at %s" \
    $mode $corner $setup_wns $setup_end $hold_wns $hold_end]
