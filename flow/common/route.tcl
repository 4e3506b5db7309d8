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

set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $::env(REPORTS_DIR)/route_congestion.rpt -verbose
estimate_parasitics -global_routing

# --------------------------------------------------------------------------
# Repair on global routes
# --------------------------------------------------------------------------

repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt -verbose 1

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
write_db      $::env(RESULTS_DIR)/final.odb
write_def     $::env(RESULTS_DIR)/final.def
write_verilog $::env(RESULTS_DIR)/final.v

# --------------------------------------------------------------------------
# Reports on extracted wires
# --------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/final.spef
read_spef  $::env(RESULTS_DIR)/final.spef
source $::env(FLOW_COMMON)/report.tcl
flow::report_stage route
flow::report_tree route
