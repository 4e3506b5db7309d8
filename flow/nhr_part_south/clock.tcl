# ==========================================================================
# clock.tcl : nhr_part_south clock tree settings
# ==========================================================================

# --------------------------------------------------------------------------
# Tree
# --------------------------------------------------------------------------

# LVT buffers keep the insertion delay, and with it the spread between the
# corners, short.
set clock_root      BUFx12f_ASAP7_75t_L
set clock_buffers   {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_skew      30
set clock_ndr       root_only
set sram_clock_pin  clk

