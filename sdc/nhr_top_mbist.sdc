# ==========================================================================
# nhr_top_mbist.sdc : top constraints, memory BIST mode
# ==========================================================================
# BIST runs at the core clock with scan_en and scan_mode at 0, so the top
# is constrained exactly as in the functional mode.

source [file join [file dirname [info script]] nhr_top_func.sdc]
