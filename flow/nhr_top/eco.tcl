# ==========================================================================
# eco.tcl : nhr_top change round on the routed database
# ==========================================================================
# The caller has read the routed database, the sign-off parasitics and
# the constraints, and has made the edits.

# --------------------------------------------------------------------------
# Placement of the changed cells
# --------------------------------------------------------------------------

# Unchanged cells are locked, so that only new and resized cells move.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
remove_fillers
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# --------------------------------------------------------------------------
# Routing of the changed nets
# --------------------------------------------------------------------------

global_route -start_incremental
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R \
    DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
global_connect
