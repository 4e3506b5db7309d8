# ==========================================================================
# views.tcl : partition abstract and timing view of one corner
# ==========================================================================

source $::env(FLOW_COMMON)/checks.tcl

set corner  $::env(VIEW_CORNER)
set views   $::env(VIEWS_DIR)
set design  $::env(DESIGN)

# --------------------------------------------------------------------------
# Design at one corner
# --------------------------------------------------------------------------

# One corner a session: with several loaded, the model of the fast corner
# takes the clock-to-output times of the slow one.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_INPUT)

# The view's constraints have no port drivers or loads, which would be
# counted into every arc and again by the top.
if {$::env(CLOCK_TREE_BUILT)} {
    set ::clock_tree_built 1
}
flow::read_sdc_checked $::env(SDC_VIEWS)
if {$::env(CLOCK_TREE_BUILT)} {
    set_propagated_clock [all_clocks]
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

if {$::env(VIEW_PARASITICS) eq "extracted"} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $views/${design}_${corner}.spef
    read_spef  $views/${design}_${corner}.spef
} else {
    estimate_parasitics -placement
}

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

write_timing_model -library_name ${design}_${corner} $views/${design}_${corner}.lib

# The top crosses the partition on M7 only, so every layer in use is
# blocked over the whole die.
if {$::env(VIEW_LEF)} {
    write_abstract_lef -bloat_occupied_layers $views/${design}.lef
}
