# ==========================================================================
# cts.tcl : clock tree stage, tree, timing repair and legal placement
# ==========================================================================

source $::env(FLOW_COMMON)/setup.tcl
source $::env(BLOCK_DIR)/clock.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# --------------------------------------------------------------------------
# SRAM clock pins
# --------------------------------------------------------------------------

# The tree builder puts the SRAMs on a tree of their own, which reaches them
# far ahead of the registers and costs hold buffers on every SRAM input.
# Their clock pins leave the clock net here and join the register tree
# after it is built. Hardened blocks whose masters a block names in
# tree_sink_masters (its clock.tcl) stay on the net, so that the tree is
# balanced against the clock latency of their timing views.
if {![info exists tree_sink_masters]} {
    set tree_sink_masters {}
}
set block [ord::get_db_block]
set sram_clock_pins {}
set register_clock_pins {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set iterm [$inst findITerm CLK]
        lappend register_clock_pins [list $iterm [[$iterm getNet] getName]]
    }
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[[$inst getMaster] getName] in $tree_sink_masters} {
        continue
    }
    set iterm [$inst findITerm $sram_clock_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        flow::fail "[$inst getName] has no clock on pin $sram_clock_pin"
    }
    lappend sram_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
}

# --------------------------------------------------------------------------
# Tree
# --------------------------------------------------------------------------

# A block may bound the leaf clusters (clock_leaf_options in its clock.tcl).
if {![info exists clock_leaf_options]} {
    set clock_leaf_options {}
}
clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers \
    -max_skew $clock_skew -apply_ndr $clock_ndr {*}$clock_leaf_options

# Each SRAM joins the leaf net of the nearest register that was on the same
# clock net before the tree, gated or not, and so takes the latency of the
# logic around it.
foreach pin $sram_clock_pins {
    lassign $pin iterm clock_net
    lassign [$iterm getAvgXY] found x y
    set nearest {}
    set best {}
    foreach entry $register_clock_pins {
        lassign $entry register register_net
        if {$register_net ne $clock_net} {
            continue
        }
        lassign [$register getAvgXY] found rx ry
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$best eq {} || $distance < $best} {
            set best $distance
            set nearest $register
        }
    }
    if {$nearest eq {}} {
        flow::fail "no register shares clock net $clock_net with [[$iterm getInst] getName]"
    }
    $iterm connect [$nearest getNet]
    puts [format "flow: %s clocked from %s, %.1f um away" [[$iterm getInst] getName] \
        [[$nearest getNet] getName] [expr {double($best) / [$block getDbUnitsPerMicron]}]]
}

# --------------------------------------------------------------------------
# Constraints on the built tree
# --------------------------------------------------------------------------

# The port budgets count from the mean arrival of the tree, which the
# constraints read only once the tree is marked as built.
set ::clock_tree_built 1
flow::read_sdc_checked $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A block may add to the built tree ahead of the repair (tree_script in its
# clock.tcl).
if {[info exists tree_script]} {
    source $tree_script
    estimate_parasitics -placement
}

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
optimize_mirroring
detailed_placement
check_placement

global_connect

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

estimate_parasitics -placement
flow::check_constrained
flow::check_macros
flow::check_supplies

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

source $::env(FLOW_COMMON)/report.tcl
flow::report_stage cts
flow::report_tree cts

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

write_db      $::env(RESULTS_DIR)/cts.odb
write_def     $::env(RESULTS_DIR)/cts.def
write_verilog $::env(RESULTS_DIR)/cts.v
