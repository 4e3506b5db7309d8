# ==========================================================================
# floorplan.tcl : floorplan stage, from the netlist to a gridded die
# ==========================================================================

source $::env(FLOW_COMMON)/setup.tcl

flow::check_constrained

# --------------------------------------------------------------------------
# Block floorplan
# --------------------------------------------------------------------------

source $::env(BLOCK_DIR)/floorplan.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# --------------------------------------------------------------------------
# Scan flops
# --------------------------------------------------------------------------

source $::env(FLOW_COMMON)/scan_swap.tcl

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

flow::check_macros
flow::check_supplies -floorplanning

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

report_design_area > $::env(REPORTS_DIR)/floorplan_area.rpt
write_db  $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
