# ==========================================================================
# eco.tcl : nhr_top own changes on the routed database
# ==========================================================================

# The top has no changes of its own, so the change stage only mends hold.

# Sign-off's extraction read one descriptor input of pipe 3 about 3.6 ps
# worse for hold at the fast corner than the flow's own (-0.016 ps against
# +3.6 ps), so the change stage asks for 2 ps of hold slack.
set eco_hold_margin 2
