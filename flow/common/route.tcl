# ==========================================================================
# route.tcl : routing stage, global and detailed, fill and final views
# ==========================================================================

# The constraints count the port budgets from the built tree.
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/setup.tcl
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

# A single share holds back that much of every signal layer, pairs of layer
# and share set each layer on its own.
if {[llength $route_adjustment] == 1} {
    set_global_routing_layer_adjustment $signal_layers $route_adjustment
} else {
    foreach {layer share} $route_adjustment {
        set_global_routing_layer_adjustment $layer $share
    }
}
# Any gcell edge over its adjusted capacity stops the stage, since the
# detailed router starts only from a global route without overflow.
set congestion $::env(REPORTS_DIR)/route_congestion.rpt
proc route_checked {report step args} {
    lassign [flow::global_route_checked $report $step {*}$args] blocking in_hand
    if {$blocking + $in_hand} {
        flow::fail "$step leaves [expr {$blocking + $in_hand}] gcell edges over capacity, see $report"
    }
    puts "flow: $step leaves no gcell edge over capacity"
}

# A block may add routing obstructions first (route_obstruction_script in
# its setup.tcl), which placement and the tree have not seen.
if {[info exists route_obstruction_script]} {
    source $route_obstruction_script
}

route_checked $congestion "global route" -verbose
estimate_parasitics -global_routing

# --------------------------------------------------------------------------
# Repair on global routes
# --------------------------------------------------------------------------

# A block may leave out the design repair here (repair_on_routes 0 in its
# setup.tcl), where the repair's buffers against switching neighbours on
# every net into or over its hardened blocks crowd it out.
if {![info exists repair_on_routes]} {
    set repair_on_routes 1
}
if {$repair_on_routes} {
    repair_design
    global_route -start_incremental
    detailed_placement
    route_checked $congestion "design repair" -end_incremental
}

estimate_parasitics -global_routing

# A block may adjust its clock tree on the global routes ahead of the
# repair (route_tree_script in its setup.tcl).
if {[info exists route_tree_script]} {
    source $route_tree_script
    estimate_parasitics -global_routing
}

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
global_route -start_incremental
detailed_placement
route_checked $congestion "timing repair" -end_incremental

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------

set violations $::env(REPORTS_DIR)/route_drc.rpt
file delete $violations
detailed_route -output_drc $violations -verbose 1
flow::check_markers $violations "detailed route"

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------

# Fillers only: decap cells put in after routing can break spacing to the
# wires.
filler_placement $fill_cells
global_connect
check_placement

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

flow::check_constrained
flow::check_macros
flow::check_supplies

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches.
write_db      $::env(RESULTS_DIR)/routed.odb
write_def     $::env(RESULTS_DIR)/routed.def
write_verilog $::env(RESULTS_DIR)/routed.v

# --------------------------------------------------------------------------
# Reports on extracted wires
# --------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/routed.spef
read_spef  $::env(RESULTS_DIR)/routed.spef
source $::env(FLOW_COMMON)/report.tcl
flow::report_stage route
flow::report_tree route
