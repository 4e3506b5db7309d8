# ==========================================================================
# eco.tcl : nhr_part_west changes to the routed database
# ==========================================================================

# The change stage sources this file before it mends the hold slack that
# routing left. The block has no change of its own.
