# ==========================================================================
# place.tcl : placement stage, global and detailed, with scan chains
# ==========================================================================

source $::env(FLOW_COMMON)/setup.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# --------------------------------------------------------------------------
# First global placement
# --------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

source $::env(FLOW_COMMON)/scan_stitch.tcl

# --------------------------------------------------------------------------
# Placement with the chains
# --------------------------------------------------------------------------

global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement

# Partial blockages from the floorplan steer only the global placer. The
# legality check counts the fixed taps under them as faults, so they go.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# A buffer at every port, then buffer trees for scan_en, reset and other
# wide nets, then timing.
buffer_ports
repair_design
repair_timing -setup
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
flow::report_stage place

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

write_db      $::env(RESULTS_DIR)/placed.odb
write_def     $::env(RESULTS_DIR)/placed.def
write_verilog $::env(RESULTS_DIR)/placed.v
