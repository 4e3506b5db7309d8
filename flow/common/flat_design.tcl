# ==========================================================================
# flat_design.tcl : routed levels read flat at one mode and corner
# ==========================================================================

# The first SPEF is the top's. Pairs of master and SPEF follow, and each
# partition's SPEF goes to every instance of its master.
set block_spefs [lassign $::env(FLAT_SPEFS) top_spef]
set files [concat $::env(FLAT_NETLISTS) $top_spef $::env(FLAT_SDC)]
foreach {master spef} $block_spefs {
    lappend files $spef
}
foreach file $files {
    if {![file exists $file]} {
        flat_fail "$file does not exist"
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
        flat_fail "no instance of $master in $::env(DESIGN)"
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
