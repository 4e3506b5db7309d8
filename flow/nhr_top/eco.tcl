# ==========================================================================
# eco.tcl : nhr_top own changes on the routed database
# ==========================================================================

# The top has no changes of its own, so the change stage only mends hold.
