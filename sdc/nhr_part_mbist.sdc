# ==========================================================================
# nhr_part_mbist.sdc : partition constraints, memory BIST mode
# ==========================================================================
# BIST runs at the core clock with scan_en and scan_mode at 0, inside the
# partition exactly as the functional mode has them.

source [file join [file dirname [info script]] nhr_part_func.sdc]
