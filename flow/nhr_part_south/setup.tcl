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

# Share of each layer that the global router holds back. On the last clean
# layouts the detailed router filled up to 85% of the M2 tracks and 83 to
# 96% of those on M3 to M5 within a 2.16 um tile, and it closed layouts to
# no violation that the global router had counted 75 to 103 tracks over,
# so the stock 25% kept back tracks that it uses. M2 keeps the most for the
# cells' pin access. M4 keeps none, because its tracks beside the M5 strap
# columns, whose via stacks take M4 at every rail, are the scarcest.
set route_adjustment {M2 0.10 M3 0.05 M4 0.00 M5 0.05}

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

# The change stage gives a clock leaf driver the strongest buffer of the
# list where its routed output slew at the slow corner passes 80 ps. The
# typical corner reads about two thirds of the slow one, so this keeps the
# clock slew there under the 60 ps limit.
set clock_leaf_slew    80
set clock_leaf_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------

# Gaps between LVT cells take LVT fillers, so that the implant stays whole.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

# SRAM power at one read every cycle, in mW in place of Liberty's, for the
# drop estimate.
set sram_read_mw {
    fakeram_256x64   2.0
    fakeram7_256x34  2.0
    fakeram7_256x32  2.0
    fakeram7_128x64  1.2
}
