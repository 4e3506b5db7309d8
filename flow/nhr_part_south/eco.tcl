# ==========================================================================
# eco.tcl : nhr_part_south engineering change steps
# ==========================================================================
# Read after routing by the change stage. It will hold the block's changes
# to the routed database, each a plain sequence of commands with its reason.
# The flow does not reach routing yet, so no stage reads this file.
