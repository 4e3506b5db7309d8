# ==========================================================================
# setup.tcl : nhr_part_south layout settings
# ==========================================================================

# --------------------------------------------------------------------------
# Cells
# --------------------------------------------------------------------------

set_dont_use $::env(DONT_USE)

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# Signals up to M5; M6 carries the supply straps and pins only.
set signal_layers    M2-M5
set clock_layers     M4-M5
set route_adjustment 0.25

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

set place_density 0.62

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------

# The hold margin covers the few ps that flat timing across the top reads
# worse than the partition alone.
set setup_margin 0
set hold_margin  10

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------

# Gaps between LVT cells take LVT fillers, so that the implant stays whole.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
