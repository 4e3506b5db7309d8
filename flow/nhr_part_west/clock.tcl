# ==========================================================================
# clock.tcl : nhr_part_west clock tree settings
# ==========================================================================
# Read by the clock tree stage, which follows placement. It will hold the
# tree's buffer cells and skew bound, the wire rule of the trunk, and the
# step that takes the SRAM clock pins off the macro tree and hangs them on
# the register tree. The flow does not reach that stage yet, so no stage
# reads this file.
