# ==========================================================================
# eco.tcl : nhr_part_south changes to the routed database
# ==========================================================================

# The change stage sources this file before it mends the hold slack that
# routing left. The block has no change of its own.

# Sign-off times the input ports' hold from the mean clock arrival at the
# port registers, and read cfg_reply_data[127] 4.6 ps below the flow's
# figure (r39), so every end keeps 5 ps of hold slack.
set end_hold_margin 5.0
